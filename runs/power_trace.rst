Workload power of release 2.1 against release 2.0
=================================================

The load script gave the workload 92.6 mW on release 2.1's closing layout (315b540) and 100.3 mW on release
2.0's (0551073), with the same bench run (``+test=workload +seed=1``) on each release's own RTL. Release 2.1 is a
metal-only ECO of 48 spare cells on release 2.0's routed database, so we compared the script's inputs first and
then the power of every cell.

Inputs
------

======================================  ==========================  ==========================================
input                                   release 2.0                 release 2.1
======================================  ==========================  ==========================================
final DEF, components                   247,318                     247,318, same names and masters
final DEF, nets                         130,744                     130,792 (48 ECO nets, 46 with new pins)
SPEF, total capacitance                 1,077.7 pF                  1,079.0 pF (2,173 nets changed, ECO and
                                                                    spare tie nets)
workload window                         28,096 to 123,598 ns        28,111 to 123,598 ns
registers found in the simulation       13,995, mean 0.0476         13,995, mean 0.0476, every rate within
                                                                    0.002 of release 2.0's
clock gates, inputs                     320 and 192                 320 and 192, same rates
registers without a signal              299                         299
======================================  ==========================  ==========================================

The constraints and the scripts were the same files. The 299 registers without a signal are 295 spare flops and
4 lockup latches in both layouts. In release 2.1, 10 of those spare flops hold the ECO's registers, and the
script gave them, like the open spares, the mean rate (0.0476 transitions a cycle) and a duty of 0.5.

Where the power went
--------------------

We repeated the analysis of the workload on both layouts with the same activity files and dumped every
instance's power and the activity of its pins. By cell kind (the macros' analysed internal power is replaced in
the figure by their access power from the simulation, 23.42 mW in both):

==========================================  ===========  ===========  ========
cells, workload, mW                         release 2.0  release 2.1  change
==========================================  ===========  ===========  ========
registers                                   39.34        33.65        -5.68
combinational cells                         21.96        20.01        -1.94
clock gates                                 1.10         0.96         -0.13
clock tree buffers                          13.69        13.73        +0.05
spare cells, used and open                  0.79         0.79         0.00
macros, analysed internal (not in figure)   9.64         4.75         -4.89
==========================================  ===========  ===========  ========

The loss sits in the units with synchronous resets on wide data registers: the stream corrections (registers
-3.93 mW, logic -1.36 mW), the fit engines (-1.29 and -0.42 mW), the frame buffers (-0.41 and -0.47 mW) and
the dose sum (-0.10 mW). The registers' output switching stayed at 1.45 mW, since every Q pin is annotated from
the simulation, and their internal power fell from 37.88 to 32.21 mW. In the pin dump, which covers 389,430 pins
before a property read stopped it, the register D pins toggled at a third of release 2.0's rate:

======================================  ==========  ==============  ==============  =====
pins                                    count       release 2.0 /s  release 2.1 /s  ratio
======================================  ==========  ==============  ==============  =====
register D                              11,803      3.125e11        1.028e11        0.33
register CLK                            10,583      1.104e12        1.104e12        1.00
register RESET_B                        10,348      1.325e11        1.325e11        1.00
cell outputs                            114,306     2.291e12        2.038e12        0.89
======================================  ==========  ==============  ==============  =====

The reset root explains it:

==========================================  ========================  ============================
net                                         release 2.0               release 2.1
==========================================  ========================  ============================
reset root into ``rebuffer25931``           duty 1.000, 0 /s          duty 0.250, 6.09e6 /s
                                            (``second_stage``)        (``eco_reset_release``)
active-high reset out of ``rebuffer25931``  duty 0.000                duty 0.750
port reset root into ``rebuffer37202``      duty 1.000, 0 /s          duty 0.250, 6.09e6 /s
==========================================  ========================  ============================

Cause
-----

Release 2.1's ECO put the scan-exit hold between the reset synchroniser and the reset roots, and its state flops
are spare flops (``spare_1560_918_sdfrbpq_1_0`` for ``test_seen``, ``spare_1630_918_sdfrbpq_1_0`` for ``done``
and eight more) whose layout names the simulation of the patched RTL does not carry. With ``test_seen`` and
``done`` at a duty of 0.5, the analysis took the block to be in reset 75% of the time, toggling at 6.1 MHz.
Synthesis folds the synchronous reset into each register's D logic, so the D cones were masked and their
activity fell to a third, which took 7.7 mW off the registers, logic and clock gates. The ECO's own cells add
about 0.1 mW. The layout was not at fault, and the figure of 92.6 mW was not a saving.

Fix
---

- The activity script now follows the output of every register without a signal through buffers, inverters
  and delay cells. If it reaches an output port or any input other than a scan input (SCD), the activity
  fails and names the register and the load. Open spare flops drive nothing and the lockup latches reach SCD pins
  through buffers, so release 2.0's 299 pass as before.
- A register map (``--register-map`` of the activity and load scripts, ``CHECK_REGISTER_MAP`` for
  ``make load-power``) gives the RTL signal of a layout register whose name does not give it. A mapped
  instance that is no register of the layout, or a signal that the simulation lacks, fails.

Release 2.1's map was typed from the ECO's edit script. Each spare flop's Q drives its register's net with the
RTL's polarity.

================================  ===================================
spare flop                        RTL register
================================  ===================================
``spare_1560_918_sdfrbpq_1_0``    ``u_scan_exit.u_test_sync.q[0]``
``spare_1560_988_sdfrbpq_1_0``    ``u_scan_exit.u_test_sync.meta[0]``
``spare_1630_918_sdfrbpq_1_0``    ``u_scan_exit.done``
``spare_1630_848_sdfrbpq_1_0``    ``u_scan_exit.count[0]``
``spare_1700_918_sdfrbpq_1_0``    ``u_scan_exit.count[1]``
``spare_1630_988_sdfrbpq_1_0``    ``u_scan_exit.count[2]``
``spare_1700_848_sdfrbpq_1_0``    ``u_scan_exit.count[3]``
``spare_1630_778_sdfrbpq_1_0``    ``u_scan_exit.count[4]``
``spare_1840_1268_sdfrbpq_1_0``   ``u_tracker.load_tail[0]``
``spare_1910_1268_sdfrbpq_1_0``   ``u_tracker.load_tail[1]``
================================  ===================================

Without the map, the fixed script stops on release 2.1 with the 10 flops listed::

   register spare_1560_918_sdfrbpq_1_0 has no signal in the VCD and reaches spare_1560_918_nor2_1_1/A
   ...
   activity FAIL: 10 registers without a signal in the VCD reach logic; give their RTL signals with --register-map

Fault case
----------

``tests/cases/power_reset_unnamed.awk`` renames the reset synchroniser's second stage in a copy of the final
DEF, as a spare flop on the reset root would stand. ``make layout-checks-fault`` runs the load script on it and
expects the activity's miss. On release 2.0's DEF the script before the fix passed its activity (13,994 of
14,294 registers found) and would have gone on to a figure. The fixed script stops::

   workload: register u_reset_sync/second_stage_eco$_DFF_P_ has no signal in the VCD and reaches u_packet/_1780_/A
   workload: activity FAIL: 1 registers without a signal in the VCD reach logic; give their RTL signals with --register-map
   load power FAIL: no activity for workload

Figures
-------

Both runs used the fixed scripts on 4 threads, each with its own output folder, on release 2.0's build with
its configuration and on release 2.1's closing checkout with its ECO configuration and the map above. The
inputs were the files that ``make load-power`` reads, so for release 2.1::

   python3 scripts/load_power.py --def build/eco/flow/final.def \
     --spef build/eco/flow/results/ihp-sg13g2/bsm/base/6_final.spef \
     --workload-vcd build/layoutchecks/workload.vcd --bist-vcd build/layoutchecks/bist.vcd \
     --register-map MAP --out OUT --threads 4 --config signoff/bsm_eco.toml

Release 2.0's activity files came out byte for byte as before, and its run gave the same figures again. The
column before the fix holds our rerun of release 2.1's workload with the old activity (92.57 mW, the closing
run's 92.6 mW) and the closing run's BIST figure.

======================  ===================  ===================  ===================
mW                      release 2.0          release 2.1, before  release 2.1, fixed
======================  ===================  ===================  ===================
workload                100.28               92.57                100.38
sequential              39.14                33.53                39.19
combinational           20.46                18.44                20.46
clock                   17.27                17.19                17.32
macros                  23.42                23.42                23.42
BIST on all 17 macros   126.26               126.3                126.36
======================  ===================  ===================  ===================

The fixed runs end::

   release 2.0  load power PASS: workload 100.3 mW, BIST on all macros 126.3 mW, BIST is heavier by 26.0 mW
   release 2.1  load power PASS: workload 100.4 mW, BIST on all macros 126.4 mW, BIST is heavier by 26.0 mW

Release 2.1 draws 0.10 mW more than release 2.0 in the workload, from the ECO's flops and their clock leaves,
within the plan's bar of 101.1 mW. The figures are at the typical corner with the SRAMs' typical Liberty, so
they are estimates.

What was not checked
--------------------

- The fault case ran by hand on release 2.0's and release 2.1's final DEFs. Release 3.0's layout was being
  rebuilt, so neither the case nor ``make layout-checks-fault`` ran on it.
- The pin dump covers 11,803 of the 14,294 register D pins. The cell dump is complete.
- The dumps were not repeated with the fixed activity. Its figures match release 2.0's group by group.
- A register without a signal that reaches only SCD pins (the 4 lockup latches) still takes the mean rate and a
  duty of 0.5, which moves only the power of the scan inputs.
