# Copy of the ECO's list of used spares without its first flop, which the layout still uses.
$2 == "sg13g2_sdfrbpq_1" && dropped == "" {
  dropped = $1
  next
}

{ print }
