# A copy of the workload's simulation in which ilk_active never changes after its first value, as if
# the monitor were never armed. The power script must find no window in it.
/^\$var/ && $5 == "ilk_active" { code[$4] = 1 }
/^\$enddefinitions/ { body = 1 }
body && /^[01xz]/ && (substr($0, 2) in code) {
  if (seen[substr($0, 2)]++) next
}
{ print }
