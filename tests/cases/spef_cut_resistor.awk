# Drops the first resistor of the first net that has two pins or more, which leaves that net in pieces.
$1 == "*D_NET" { pins = 0; in_res = 0 }
$1 == "*I" || $1 == "*P" { pins++ }
$1 == "*RES" { in_res = 1 }
$1 == "*END" { in_res = 0 }
in_res && !done && pins > 1 && NF == 4 { done = 1; next }
{ print }
