# Flops that stay off the scan chains. First, those of the TAP unit whose asynchronous reset comes
# from the TAP's reset port: the controller state, both instruction register stages, the BIST start
# bit and the tdo flop. Shifting through any of them would walk the TAP out of SCAN_MODE and drop
# test_mode. The TAP's other flops have their reset pin tied off. Second, the two stages of the
# scan-exit hold's test_mode synchroniser: they read 1 after any shift, so that the hold restarts
# from the synchronised fall of test_mode whatever the last unload left in its counter (plan,
# Release 3.0, Scan).
proc unscanned_flop {inst} {
  foreach pattern $::env(BSM_UNSCANNED_SYNC) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set unit $::env(BSM_UNSCANNED_UNIT)
  if {![string match "$unit/*" [$inst getName]]} {
    return 0
  }
  foreach pin {RESET_B SET_B} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [reset_port [$term getNet]] eq $::env(BSM_UNSCANNED_RESET)} {
      return 1
    }
  }
  return 0
}

# The port that drives a net, through buffers and inverters, or "" if it starts elsewhere.
proc reset_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
