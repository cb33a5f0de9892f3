# Copy of a DEF without its spare flops, so that neither ECO finds the flops it took.
/^COMPONENTS / { section = "components" }
/^NETS / { section = "nets" }
/^END (COMPONENTS|NETS)/ { section = "" }

section == "components" && $1 == "-" && $2 ~ /^spare_[0-9]+_[0-9]+_sdfrbpq_1_[0-9]+$/ { skip = 1 }
skip {
  if ($NF == ";")
    skip = 0
  next
}

section == "nets" && /\( spare_[0-9]+_[0-9]+_sdfrbpq_1_[0-9]+ / {
  line = $0
  kept = ""
  while (match(line, /\( spare_[0-9]+_[0-9]+_sdfrbpq_1_[0-9]+ [^ ]+ \)/)) {
    kept = kept substr(line, 1, RSTART - 1)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = kept line
}

{ print }
