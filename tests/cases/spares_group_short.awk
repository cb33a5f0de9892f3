# Copy of a DEF without the first spare XOR, so that its group lacks a cell.
/^COMPONENTS / { section = "components" }
/^NETS / { section = "nets" }
/^END (COMPONENTS|NETS)/ { section = "" }

section == "components" && $1 == "-" && $2 ~ /^spare_/ && $3 == "sg13g2_xor2_1" && removed == "" {
  removed = $2
  next
}

section == "nets" && removed != "" { gsub("\\( " removed " [^ ]+ \\)", "") }

{ print }
