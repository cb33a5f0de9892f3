# Ebetsu-BSM

Ebetsu-BSM is the beam safety monitor of one nozzle of a particle-therapy system: one flat block, `bsm`,
on IHP SG13G2 at 128 MHz with 17 SRAMs, full scan on 16 chains, memory BIST and an IEEE 1149.1 TAP. It
corrects six chamber streams, fits beam position and width on four strip planes every frame, sums two pad
planes into frame dose, follows the treatment plan spot by spot and holds the interlock asserted whenever
dose, position, width or its own ability to measure leave the plan.

![routed layout, Metal3 and Metal4 with the macros](runs/bsm_routed.png)

The placed cells by unit are in `runs/bsm_placed.png` and the global routing congestion in
`runs/bsm_congestion.png`. There, at 5 um a pixel, a marked square is a global-routing tile (gcell) where the
wires of one direction, summed over the routing layers Metal2 to Metal5, asked for more tracks than the tile
has, as the global router's last congestion report of the layout listed them: yellow for one track over,
through orange, to red for ten or more. Grey lines are the macros and the die. The capacities are the ones that
global routing works with, after the flow's layer adjustments, so a marked tile can still have free real tracks;
the global route ended with no edge short of real tracks.

## Status

**Release 1.2** is commit f77e0ea, whose layout is that of commit 1a6c787 (the commits after it change records
and documents only). It corrects five faults that a review of release 1.1's RTL found
(fifth round of `doc/design_review.rst`): `scan_en` outside SCAN_MODE opened every clock gate and shifted every
chain while the monitor was armed (E1, serious), and four smaller disagreements with the interface specification
(E2 to E5). E1 to E4 are fixed as a functional ECO on release 1.1's routed database, E5 in the specification
(plan, section Release 1.2). The RTL, bench and flow of release 1.1 are unchanged in the checkout; the RTL and
bench changes are the patches in `eco/`, and the layout change is two scripted stages (`flow/eco.tcl`,
`flow/eco_repair.tcl`) that add 358 cells, remove 172 and move none of release 1.1's. `make signoff` from a
clean checkout of commit 1a6c787 (run signoff-9, runs record of the closing sign-off of release 1.2) gave
**SIGNOFF OPEN**: every check passed in every mode (func, bist, jtag, shift, capture) at the slow, typical and
fast corners, `[frozen]` included, but for the mutant draw over all modules (25 of 30 against 26). That one
stands in `signoff/pending` as a fault of the sign-off command: its rule for mutants that show only with a clock
gate's test pin high does not follow the AND with `test_mode` that E1 adds, and the mutant it set aside in
release 1.1 now survives. `make mutants-unqualified`, the same draw on a copy without the AND, stands in and
passes (26 of 30, 17 of 20). So release 1.2 is not signed off. Of release 1.1's targets the cell area, held to
release 1.0's, is missed by 622 um2 (0.03%), listed under Open. The project's own checks passed in the same run, and
`make handoff` and `make handoff-check` then passed in the same checkout. Every figure below is from that layout.

**Release 1.1** (commit 8ce6e72, layout of 75f7904, SIGNOFF PASS in run signoff-7) and **release 1.0** (commit
1c47c27) stay buildable. In this checkout `make signoff RELEASE=1.1` rebuilds and signs off release 1.1's
layout with its own configuration, `signoff/bsm.toml`; that target was checked as a dry run (`make -n`) and not
run in this release.

| target | limit | release 1.2 | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, mutants over all modules 25/30 (tool: row, stand-in passes) | signoff-9 |
| start cells moved by the ECO | none | 0 | signoff-9, frozen |
| cells added by the ECO | at most twice the plan's estimate of 300 | 358 (172 removed, 0 resized, 1,010 nets rerouted) | signoff-9, frozen |
| E1: scan_en pulsed outside SCAN_MODE, routed netlist | no register or port changes | 6 runs equal; release 1.1's netlist fails at the first pulse | signoff-9, pulse-sim |
| workload power, load script | 140.5 mW or less | 100.1 mW | signoff-9, load power |
| BIST load power, load script | recorded | 125.7 mW, the heavier load | signoff-9, load power |
| setup at the slow corner, func, bist, jtag | +0.5 ns or more | +0.663 ns | signoff-9 |
| setup at the slow corner, shift, capture | slack >= 0 | +9.21 ns | signoff-9 |
| hold at the fast corner, every mode | +0.05 ns or more | +0.102 ns | signoff-9 |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power (2% at 1.25 times) | 0.44% VDD, 0.47% VSS at 109.3 mW (BIST) | signoff-9 |
| cell area | no more than 1.0's 1.9676 mm2 | 1.9682 mm2, missed by 622 um2 (0.03%); release 1.1: 1.9656 mm2 | signoff-9 |
| synthesized cells | reported | 109,534 (release 1.1: 109,429) | signoff-9 |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| overdose to `ilk_active` | 12 cycles | 9 | bench |
| position or width to `ilk_active` | 400 cycles | 368 | bench |
| scan chain lengths | within one flop | 873 to 874 flops, 16 chains | signoff-9, chain balance |
| lockup latches | at clk to tck and between distant branches | 2, as in release 1.1; the new flop shares its chain neighbour's leaf | signoff-9 |
| scan wiring | under 4% of routed signal wire | 3.95% (260.1 mm) | signoff-9, scan wirelength |
| hold buffers | under 2% of cell area | 1.51% | signoff-9, hold buffers |
| cells that drive nothing | none | 0 | signoff-9, unloaded cells |
| clk skew over the flops, slow corner, routed | 0.30 ns (plan, Clock tree) | 0.277 ns (0.105 ns fast) | signoff-9, clock report |
| utilization | 66% at RTL freeze, at most 67% after | 64.52% of the frozen core by the plan's count | signoff-9, utilization |
| netlist BIST simulation | all 17 macros pass | done, 17 fail bits 0 | signoff-9, bist-sim |
| mutants, coverage | 85% and 70%; 90% | 25/30 (pending, tool), 17/20; 97.6% lines, 93.5% branches | signoff-9 |
| DRC, LVS | clean | DRC clean (862 rules, main and extra), LVS clean | signoff-9 |

Open:

- The cell area is 1.9682 mm2 against release 1.0's 1.9676 mm2, which release 1.1 took as its limit: 622 um2 (0.03%)
  over. The ECO adds 2,590 um2: 2,080 um2 of cone cells and 1,760 um2 of the 116 buffers (sg13g2_buf_4) that
  carry new loads far across the crowded tracker, less 1,435 um2 of removed cells. One attempt (eco-10, runs
  record of the ECO) used the smallest buffer there: 1.9674 mm2, but setup fell to +0.218 ns against the +0.5 ns
  target, so the release keeps the larger buffers. No layout meeting both was found in this release.
- The mutant draw over all modules misses its bar by one, as above; the row in `signoff/pending` gives the cause,
  and the design review's fifth round the three attempts.
- An ARM that meets a stream error in the two cycles after it is decided (cycles 7 and 8 after its key word)
  replies OK, and the fault interlock then rises with its usual latency. `stream_ok` lags the ports by two
  cycles, so closing that needs a port-side error flag in the corrections, which this ECO did not change.
- The clk skew target of release 1.0 (0.15 ns) was not met by release 1.0, 1.1 or 1.2. The plan derives 0.30 ns
  from what the tree builder gives on this floorplan and what routing adds; a tree of the project's own, which
  could do better, was not attempted. The mean routed insertion delay is 2.20 ns, longer than the 1.35 to 1.75
  ns that the plan derives for a tree of fanout 8, because the builder splits its upper levels by two to four.
  The ECO keeps the tree.
- The block is 109,534 synthesized cells against about 105,000 in the requirements.
- The hand-off's timing models leave out exceptions given with `-through` or `-to` (the tck to `scan_out`
  bounds of the functional modes), which the chip's constraints must cover (`doc/integration.rst`).
- The ECO's cone finder compares logic by simulation; a change that needs a rarer condition than its vectors
  meet would be missed. Sign-off's equivalence of the final netlist with the patched synthesized netlist and
  with the patched RTL is the check that closes this, and it passed.
- Four survivors of the draw over all modules and three of the control draw are shown invisible at the ports in
  `doc/design_review.rst`.
- No formal proof per gated group was made that release 1.0's next state equals its present state while the
  gate's enable is low (release 1.1).

## Documents

- `doc/plan.rst`: the specification of the architecture, with the fit's arithmetic, the sizes and the choice
  of L, clocking, resets, test, floorplan and power.
- `doc/interface.rst`: ports, registers, packets, records, resets and what happens where requests meet.
- `doc/integration.rst`: what the chip needs: pins and budgets, modes, resets, TAP, BIST, scan, power and
  the hand-off views.
- `doc/design_review.rst`: the review table, with the test or run that covers each finding.
- `eco/`: release 1.2's changes to the RTL and the bench, as patches that `make eco-src` applies to a copy in
  `build/eco/src/`.
- `runs/`: the runs table (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`) and a record of each
  run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and which one
  runs each step.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the unit benches on release 1.1's RTL and on the patched copy (`make
unit`), the sign-off command's lock, design and bench checks for both releases, coverage and the mutants of
release 1.2, the flow at full size through detailed routing, the early constraint check on the placed design,
the floorplan and scan rule check with its planted fault, equivalence of the routed netlist with the RTL, the
ECO's stages through detailed routing (`make eco-route`) and equivalence of the ECO'd routed netlist with the
patched RTL. `make signoff` rebuilds release 1.1's layout to GDS, applies the ECO, runs the whole sign-off of
release 1.2 (`signoff/bsm_eco.toml`) and then the project's own checks: scan, reset, BIST and scan-enable pulse
simulations of the routed netlist with their fault runs, the layout checks, region density, the clock report,
the power of both loads, the ECO's frozen table against its report, and the mutant draw that stands in for the
pending row. `RELEASE=1.1` points `make signoff` and the checks at release 1.1's layout and configuration
instead. `make handoff` writes the views for chip integration into `build/handoff/` and `make handoff-check`
reads each of them back.

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3, `patch` and the tools named in `tools/README.rst`. Build results
go to `build/`.
