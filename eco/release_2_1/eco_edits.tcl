# Release 2.1's edits on release 2.0's routed database, sourced by eco.tcl. Net and cell names are
# those of release 2.0's routed netlist, which the flow rebuilds exactly.

# LOAD TAIL
# loading && limit_update (u_tracker/_02911_, inverted) two cycles on, and the load ends with it.
# net36666 and net25499 are reset tree nets of rst's polarity beside the tracker's arming logic.
spare tail0 sdfrbpq_1 u_tracker/_07659_
spare tail0_next nor2_1 u_tracker/_07659_
wire tail0_next A u_tracker/_02911_
wire tail0_next B net36666
wire tail0_next Y eco_load_tail0_next
wire tail0 D eco_load_tail0_next
wire tail0 Q eco_load_tail0
clock tail0 {} 2

spare tail0_inverse inv_1 tail0
wire tail0_inverse A eco_load_tail0
wire tail0_inverse Y eco_load_tail0_n
spare tail1_next nor2_1 tail0
wire tail1_next A eco_load_tail0_n
wire tail1_next B net36666
wire tail1_next Y eco_load_tail1_next
spare tail1 sdfrbpq_1 tail0
wire tail1 D eco_load_tail1_next
wire tail1 Q eco_load_tail1
clock tail1 tail0

spare load_end nand2_1 u_tracker/_07659_
wire load_end A u_tracker/loading
wire load_end B eco_load_tail1
wire load_end Y eco_load_end_n
move u_tracker/_09065_ A eco_load_end_n
move u_tracker/_09392_ A2 eco_load_end_n

spare load_clear_n nor2_1 u_tracker/_08139_
wire load_clear_n A eco_load_tail1
wire load_clear_n B net25499
wire load_clear_n Y eco_load_clear_n
spare load_clear inv_1 u_tracker/_08139_
wire load_clear A eco_load_clear_n
wire load_clear Y eco_load_clear
move u_tracker/_08139_ A_N eco_load_clear

# SCAN EXIT
# test_mode from the IR decode to the synchroniser and the block's reset root.
spare test_mode buf_4 u_tap/_345_
wire test_mode A _1180_
wire test_mode X eco_test_mode

# The synchroniser's second stage, the done flag and the gate between them and the reset root stand
# in the groups nearest the root, since the hold's release is a single-cycle path into every register.
spare test_seen sdfrbpq_1 rebuffer25931
wire test_seen Q eco_test_seen
clock test_seen {} 2
spare done sdfrbpq_1 rebuffer25931
wire done Q eco_exit_done
clock done
spare test_meta sdfrbpq_1 test_seen
wire test_meta D eco_test_mode
wire test_meta Q eco_test_meta
clock test_meta test_seen
wire test_seen D eco_test_meta

spare exit_done_inverse inv_1 rebuffer25931
wire exit_done_inverse A eco_exit_done
wire exit_done_inverse Y eco_exit_idle_done_n
spare exit_idle nor2_1 rebuffer25931
wire exit_idle A eco_test_seen
wire exit_idle B eco_exit_idle_done_n
wire exit_idle Y eco_exit_idle
spare exit_idle_port buf_1 exit_idle
wire exit_idle_port A eco_exit_idle
wire exit_idle_port X eco_exit_idle_port

# The counter's clear takes test_seen through a buffer of its own.
spare clear buf_4 done
wire clear A eco_test_seen
wire clear X eco_exit_clear

# Counter: bit i toggles with carry i, the AND of !done and the bits below it. carry_n is its
# inverse, and each bit's next state is cleared while test_seen is 1.
spare done_inverse inv_1 done
wire done_inverse A eco_exit_done
wire done_inverse Y eco_exit_done_n

foreach bit {0 1 2 3 4} {
  spare count$bit sdfrbpq_1 done
  wire count$bit Q eco_exit_count$bit
  wire count$bit D eco_exit_count${bit}_next
  clock count$bit
  spare count${bit}_sum xor2_1 count$bit
  wire count${bit}_sum A eco_exit_count$bit
  wire count${bit}_sum B [expr {$bit == 0 ? "eco_exit_done" : "eco_exit_carry${bit}_n"}]
  wire count${bit}_sum X eco_exit_count${bit}_sum
  spare count${bit}_next nor2_1 count$bit
  wire count${bit}_next A eco_exit_clear
  wire count${bit}_next B eco_exit_count${bit}_sum
  wire count${bit}_next Y eco_exit_count${bit}_next

  set next [expr {$bit + 1}]
  spare carry${next}_n nand2_1 count$bit
  wire carry${next}_n A [expr {$bit == 0 ? "eco_exit_done_n" : "eco_exit_carry$bit"}]
  wire carry${next}_n B eco_exit_count$bit
  wire carry${next}_n Y eco_exit_carry${next}_n
  if {$bit < 4} {
    spare carry$next inv_1 count$bit
    wire carry$next A eco_exit_carry${next}_n
    wire carry$next Y eco_exit_carry$next
  }
}

# done also sets while the rst_n synchroniser holds the reset (second_stage low).
spare carry5_reset_n nand2_1 done
wire carry5_reset_n A eco_exit_carry5_n
wire carry5_reset_n B u_reset_sync/second_stage
wire carry5_reset_n Y eco_exit_carry5_reset_n
spare carry5_reset inv_1 done
wire carry5_reset A eco_exit_carry5_reset_n
wire carry5_reset Y eco_exit_carry5_reset
spare done_next a21oi_1 done
wire done_next A1 eco_exit_done_n
wire done_next A2 eco_exit_carry5_reset
wire done_next B1 eco_exit_clear
wire done_next Y eco_exit_done_next
wire done D eco_exit_done_next

# Reset roots: second_stage && (test_mode || (!test_seen && done)) in place of second_stage for the
# block's reset, and second_stage && !test_seen && done for the port gates.
spare reset_hold o21ai_1 rebuffer25931
wire reset_hold A1 eco_test_mode
wire reset_hold A2 eco_exit_idle
wire reset_hold B1 u_reset_sync/second_stage
wire reset_hold Y eco_reset_hold
spare reset_release inv_1 rebuffer25931
wire reset_release A eco_reset_hold
wire reset_release Y eco_reset_release
move rebuffer25931 A eco_reset_release

spare port_reset_hold nand2_1 rebuffer37202
wire port_reset_hold A eco_exit_idle_port
wire port_reset_hold B u_port_reset_sync/second_stage
wire port_reset_hold Y eco_port_reset_hold
spare port_reset_release inv_1 rebuffer37202
wire port_reset_release A eco_port_reset_hold
wire port_reset_release Y eco_port_reset_release
move rebuffer37202 A eco_port_reset_release
