# Copy of a DEF in which the first spare flop drives its group's first inverter, as an ECO that
# used it would leave it, without being added to a chain.
/^COMPONENTS / { section = "components" }
/^NETS / { section = "nets" }
/^END (COMPONENTS|NETS)/ { section = "" }

section == "components" && $1 == "-" && $2 ~ /^spare_/ && $3 == "sg13g2_sdfrbpq_1" && flop == "" {
  flop = $2
  load = $2
  sub(/_sdfrbpq_1_0$/, "_inv_1_0", load)
}

section == "nets" && load != "" { gsub("\\( " load " A \\)", "") }

/^END NETS/ { print "    - spare_flop_used ( " flop " Q ) ( " load " A ) + USE SIGNAL ;" }

{ print }
