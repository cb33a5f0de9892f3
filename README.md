# Ebetsu-BSM

Ebetsu-BSM is the beam safety monitor of one nozzle of a particle-therapy system: one flat block, `bsm`,
on IHP SG13G2 at 128 MHz with 17 SRAMs, full scan on 16 chains, memory BIST and an IEEE 1149.1 TAP. It
corrects six chamber streams, fits beam position and width on four strip planes every frame, sums two pad
planes into frame dose, follows the treatment plan spot by spot and holds the interlock asserted whenever
dose, position, width or its own ability to measure leave the plan.

![routed layout, Metal3 and Metal4 with the macros](runs/bsm_routed.png)

`runs/bsm_placed.png` shows the placed cells by unit with the spare groups framed, `runs/bsm_clock_top.png`
the top of the `clk` tree from the port to its roots with each root's sinks, and `runs/bsm_congestion.png` the
global routing congestion. There, at 5 um a pixel, a marked square is a global-routing tile (gcell) where the
wires of one direction, summed over Metal2 to Metal5, asked for more tracks than the tile has, as the global
router's last congestion report listed them, from yellow for one track over to red for ten or more; the legend
is in the picture. The capacities are the ones that global routing works with, after the flow's layer
adjustments, so a marked tile can still have free real tracks; the global route ended with no edge short of
real tracks.

## Status

**Release 2.0** is commit dda8f34, whose layout is that of commit 0551073 (the commits after it change records,
documents and the test command only). It is the next base-layer revision after the functional ECO of release
1.2: release 1.2's RTL and bench are the mainline, and the layout is built again from synthesis on the frozen
outline, with 295 groups of spare cells for metal-only ECOs (6,951 cells), a top of the `clk` tree of the
project's own (an H-tree from the port to 16 taps, the tree builder only below them) and the scan swap putting
every SE pin on the qualified scan enable (plan, section Release 2.0). The function does not change. `make
signoff` from a clean checkout (run signoff-10, runs record of the closing sign-off of release 2.0) gave
**SIGNOFF OPEN**: every check passed in every mode (func, bist, jtag, shift, capture) at the slow, typical and
fast corners but two, each on a `tool:` row of `signoff/pending` with its stand-in passing: the mutant draw over
all modules (25 of 30 against 26, mutant 9 as in release 1.2; `make mutants-unqualified` passes) and the
parasitics check, whose extraction leaves one spare tie net in two pieces (`make spef-connectivity` passes on
the flow's own extraction). So release 2.0 is not signed off. The project's own checks passed in the same
checkout but one, the clock slew check, which finds one pin at 0.318 ns against 0.3 ns at the slow corner. Three
of the release's targets are missed and listed under Open: that slew, the clk skew and the mean insertion delay.

| target | limit | release 2.0 | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, mutants over all modules 25/30 and parasitics (one net) on tool rows, stand-ins pass | signoff-10 |
| setup at the slow corner, func, bist, jtag | +0.5 ns or more | +0.677 ns | signoff-10 |
| setup at the slow corner, shift, capture | slack >= 0 | +16.67 ns | signoff-10 |
| hold at the fast corner, every mode | +0.05 ns or more | +0.089 ns | signoff-10 |
| clk skew over the flops, slow corner, routed | 0.15 ns | 0.384 ns (free 0.284, gated 0.359), missed; 0.154 ns fast | signoff-10, clock report |
| mean clk insertion delay, slow | 1.75 ns | 2.023 ns (worst 2.231), missed | signoff-10, clock report |
| single-fanout buffer chains above the gates | only those the plan derives | 460 cells in 323 chains of 1 to 5, of the plan's five causes | signoff-10, clock report |
| clock-tree pin slew, every mode, slow and fast | 0.3 ns (constraints) | 0.318 ns at the slow corner, 0.157 ns at the fast one, at the input of the first buffer behind one tracker gate; missed at the slow corner | signoff-10, clock slew |
| cell area without the spares | no more than 1.0's 1.9676 mm2 | 1.9503 mm2 (spares 0.0764 mm2 more) | signoff-10 |
| utilization with the spares | at most 67% of the frozen core | 66.09% by the plan's count (68.53% on the final layout) | signoff-10, utilization |
| spare groups | the plan's count, a group within 100 um of every tracker and packet register | 295 groups (169 base, 126 dense), 6,951 cells; worst register 93.1 um from a group | signoff-10, spare cells |
| workload power, load script | 101.1 mW or less | 100.3 mW | signoff-10, load power |
| BIST load power, load script | recorded | 126.3 mW, the heavier load | signoff-10, load power |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power | 0.44% VDD, 0.45% VSS (5.4 mV) at 108.5 mW (BIST) | signoff-10 |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| overdose to `ilk_active` | 12 cycles | 9 | bench |
| position or width to `ilk_active` | 400 cycles | 368 | bench |
| scan chain lengths | within one flop | 873 to 874 flops, 16 chains | signoff-10, chain balance |
| lockup latches | at clk to tck and between distant branches | 4 (3 between quadrants, 1 into tck) | signoff-10 |
| scan wiring | under 4% of routed signal wire | 3.72% (241.7 mm) | signoff-10, scan wirelength |
| hold buffers | under 2% of cell area | 1.35% | signoff-10, hold buffers |
| cells that drive nothing | none but the spares | 0 (5,055 open spare cells) | signoff-10, unloaded cells |
| scan_en pulsed outside SCAN_MODE, routed netlist | no register or port changes | 6 runs equal; the planted copy without the AND fails at the first pulse | signoff-10, pulse-sim |
| netlist BIST simulation | all 17 macros pass | done, 17 fail bits 0 | signoff-10, bist-sim |
| mutants, coverage | 85% and 70%; 90% | 25/30 (pending, tool), 17/20; 97.6% lines, 93.5% branches | signoff-10 |
| DRC, LVS | clean | DRC clean (862 rules, main and extra), LVS clean | signoff-10 |
| synthesized cells | reported | 109,534 | signoff-10 |

Open:

- One clock-tree pin is over the constraints' clock-path slew of 0.3 ns at the slow corner: 0.318 ns at the input
  of the first buffer behind one gate of the tracker (`clkbuf_1_0_0_u_tracker__00192_/A`, every mode; 0.157 ns
  at the fast corner). The project's clock slew check fails on it, so `make signoff` ended with an error after
  that check, and the checks after it were run in the same checkout with `make -k` (runs record of the closing
  sign-off). The tree builder aims at 0.2 ns at the registers, but a gate (sg13g2_slgcp_1, the kit's only size)
  drives its subtree's first buffer over a long wire. Sign-off's own slew checks passed. A buffer beside such a
  gate, as a scripted stage after the tree, is the fix; it was not made.
- The clk skew over the flops is 0.384 ns at the slow corner against 0.15 ns (0.154 ns at the fast corner), and
  the mean insertion delay 2.023 ns against 1.75 ns. The builder's trees with larger buffers met the insertion
  (1.72 ns) but put the workload at 111.1 mW and the cell area at 2.061 mm2, and with buf_2 and buf_4 aiming at
  0.5 ns of slew they broke sign-off's clock slew at the typical corner. The top of the tree is balanced on
  placement estimates, and the routed roots came up to 0.1 ns apart either way in every one of the 20 runs of the record (best skew 0.197 ns on release 1.1's
  placement, 0.209 ns on release 2.0's without spares). A balance of the roots on the extracted tree, after
  routing, is the next step and was not built.
- Two sign-off items stand on `tool:` rows in `signoff/pending`: the mutant draw over all modules (mutant 9, as in
  release 1.2; `make mutants-unqualified` passes, 26 of 30 and 17 of 20), and the parasitics check, whose
  extraction leaves the spare tie net `spare_1357_1106_low_1` in two pieces although it is routed whole, LVS is
  clean and the flow's own extraction joins it (`make spef-connectivity` passes).
- The flow's own equivalence check of the routed netlist with the RTL (`make equivalence`) ends undecided: 70
  compare points of one fit lane's charge register are open after 2,400 s, with or without the spare cells and
  with copies of clock gates allowed. It passed in 58 s on release 1.1's layout. It is left out of the test
  command, so CI does not run it. Sign-off's equiv (final against synthesized netlist) and rtl (final netlist
  against the RTL) passed in signoff-10.
- Two functional fixes wait for a metal-only ECO on the spares: an error in cycles 7 and 8 after an ARM's key
  word meets an ARM already decided and gives OK, then the fault interlock within its usual latency; and the
  exit from SCAN_MODE relies on the chip holding `rst_n` asserted. No metal-only ECO was tried on the spares in
  this release, so the procedure in the plan is unexercised (design review, V1 and V2).
- 45 of the 258 cells that release 1.2's ECO needed find no spare of their kind within 100 um (all under the dose
  history macro, where the spot-dose sum sits), and the tracker box comes to 84% of its free sites once routed
  (runs record of the spare cells).
- The block is 109,534 synthesized cells against about 105,000 in the requirements.
- The hand-off's timing models leave out exceptions given with `-through` or `-to` (the tck to `scan_out`
  bounds of the functional modes), which the chip's constraints must cover (`doc/integration.rst`).
- Four survivors of the draw over all modules and three of the control draw are shown invisible at the ports in
  `doc/design_review.rst`.

## Earlier releases

Each release builds and signs off from its own commit, in a checkout of that commit with `make signoff`, or
from this checkout with `make release-signoff RELEASE_COMMIT=<commit>`, which clones the commit into
`build/release-<commit>/` and runs its own `make signoff` there from an empty build folder.

| release | commit | layout of | verdict | what it was |
|---|---|---|---|---|
| 1.2 | f77e0ea | 1a6c787 | SIGNOFF OPEN (mutants, tool row), signoff-9 | functional ECO on 1.1's routed database for the interface review's findings |
| 1.1 | 8ce6e72 | 75f7904 | SIGNOFF PASS, signoff-7 | clock gating, 100.1 mW |
| 1.0 | 1c47c27 | 731b1a8 | SIGNOFF PASS, signoff-4 and signoff-5 | first release |

In this release `make release-signoff` was checked for the three commits as far as the checkout and a dry run
(`make -n signoff` in each checkout); none of the three was signed off again.

`make handoff` then wrote every view in the same checkout, the spare-cell list among them; `make handoff-check`
was started after it and had not ended when this status was written, so the hand-off's read-back is not
claimed for release 2.0.

CI runs `.ci/run`, whose test command is given below. A dry run of it on a clean clone of commit 05acc95 with an
empty HOME gave 10 passed, 0 failed, in about 11 minutes.

## Documents

- `doc/plan.rst`: the specification of the architecture, with the fit's arithmetic, the sizes and the choice
  of L, clocking, resets, test, floorplan, power and the sections of each release.
- `doc/interface.rst`: ports, registers, packets, records, resets and what happens where requests meet.
- `doc/integration.rst`: what the chip needs: pins and budgets, modes, resets, TAP, BIST, scan, power and
  the hand-off views, the spare-cell list among them.
- `doc/design_review.rst`: the review table, with the test or run that covers each finding.
- `runs/`: the runs table (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`) and a record of each
  run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and which one
  runs each step.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the unit benches, the sign-off command's lock, design and bench checks,
coverage and the mutant draws, the flow at full size through detailed routing, the early constraint check on
the placed design, the floorplan and scan rule check with its planted fault, and equivalence of the routed
netlist with the RTL. `make signoff` builds the layout to GDS, runs the whole sign-off (`signoff/bsm.toml`) and
then the project's own checks: scan, reset, BIST and scan-enable pulse simulations of the routed netlist with
their fault runs, the layout checks (the spare cells and the clock slew among them) with their bad inputs,
region density, the clock report, the power of both loads, and the mutant draw that stands in for the pending
row. `make handoff` writes the views for chip integration into `build/handoff/` and `make handoff-check` reads
each of them back. `make pictures` draws the four pictures of `runs/`.

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3, `patch` and the tools named in `tools/README.rst`. Build results
go to `build/`.
