# Copy of a routed netlist in which one register takes the inverse of its D through an added
# inverter. The default register drives res_tdata[0] with no logic between, so the difference
# reaches a port without passing another register.
BEGIN {
  if (register == "")
    register = "u_result/res_tdata[0]$_SDFFE_PP0P_"
}

/^ *wire / && !declared {
  print " wire planted_d;"
  declared = 1
}

$2 == "\\" register { inside = 1 }

inside && match($0, /\.D\([^)]*\)/) {
  net = substr($0, RSTART + 3, RLENGTH - 4)
  $0 = substr($0, 1, RSTART - 1) ".D(planted_d)" substr($0, RSTART + RLENGTH)
}

inside && /;$/ { inside = 0 }

/^endmodule/ && net != "" {
  print " sg13g2_inv_1 planted_inverter (.A(" net "),"
  print "    .Y(planted_d));"
}

{ print }

END {
  if (net == "") {
    print "equivalence_inverted_d.awk: no D pin of " register > "/dev/stderr"
    exit 1
  }
}
