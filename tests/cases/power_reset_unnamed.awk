# Copy of a DEF in which the reset synchroniser's second stage bears a name that the simulation
# lacks, as a spare flop that an ECO put on the reset root would. The power script must refuse it the
# mean activity, whose duty of 0.5 holds the block in reset half the time.
/^COMPONENTS / { section = "components" }
/^END COMPONENTS/ { section = "" }

section == "components" && $1 == "-" && index($2, "u_reset_sync/second_stage$") == 1 { renamed++ }

{
  gsub(/u_reset_sync\/second_stage\$/, "u_reset_sync/second_stage_eco$")
  print
}

END { if (renamed != 1) exit 1 }
