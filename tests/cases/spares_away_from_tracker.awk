# Copy of a DEF without the spare groups whose point lies in the tracker's box (um), and without
# their pins on the nets.
BEGIN {
  left = 1525
  bottom = 622
  right = 2504
  top = 1425
}

function in_box(name,    part) {
  split(name, part, "_")
  return part[1] == "spare" && part[2] + 0 >= left && part[2] + 0 <= right && part[3] + 0 >= bottom && part[3] + 0 <= top
}

/^COMPONENTS / { section = "components" }
/^NETS / { section = "nets" }
/^END (COMPONENTS|NETS)/ { section = "" }

section == "components" && $1 == "-" && in_box($2) { skip = 1 }
skip {
  if ($NF == ";")
    skip = 0
  next
}

section == "nets" && /\( spare_/ {
  line = $0
  kept = ""
  while (match(line, /\( spare_[0-9]+_[0-9]+_[^ ]+ [^ ]+ \)/)) {
    terminal = substr(line, RSTART, RLENGTH)
    split(terminal, word, " ")
    kept = kept substr(line, 1, RSTART - 1) (in_box(word[2]) ? "" : terminal)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = kept line
}

{ print }
