# Ebetsu-BSM

Ebetsu-BSM is the beam safety monitor of one nozzle of a particle-therapy system: one flat block, `bsm`,
on IHP SG13G2 at 128 MHz with 17 SRAMs, full scan on 16 chains, memory BIST and an IEEE 1149.1 TAP. It
corrects six chamber streams, fits beam position and width on four strip planes every frame, sums two pad
planes into frame dose, follows the treatment plan spot by spot and holds the interlock asserted whenever
dose, position, width or its own ability to measure leave the plan.

![routed layout, Metal3 and Metal4 with the macros](runs/bsm_routed.png)

The placed cells by unit are in `runs/bsm_placed.png` and the global routing congestion in
`runs/bsm_congestion.png`.

## Status

**Release 1.1** is commit 8ce6e72. It adds clock gating to the frozen RTL of release 1.0, for power, with no
change at the ports and registers: 239 gates ahead of 10,608 of the 13,994 registers, each gate beside its
registers and ahead of a clock subtree of its own. `make signoff` from a clean checkout of commit 75f7904 gave
**SIGNOFF PASS** in every mode (func, bist, jtag, shift, capture) at the slow, typical and fast corners, with
BIST on all 17 macros as the power load, and the project's own checks passed in the same run (run signoff-7,
runs record of the closing sign-off of release 1.1). The die outline is the one frozen at release 1.0. The
commits after 75f7904 change records, documents and the floorplan rule check of `make test`, and nothing that
the layout or sign-off reads. Every figure below is from the layout of 75f7904. Nothing stands in
`signoff/pending`.

**Release 1.0** is commit 1c47c27 and stays buildable from it.

| target | limit | release 1.1 | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-7 |
| workload power, load script | 140.5 mW or less (15% below 1.0's 165.3 mW) | 100.1 mW (39% below) | signoff-7, load power |
| BIST load power, load script | recorded | 125.7 mW (1.0: 192.1 mW), the heavier load | signoff-7, load power |
| setup at the slow corner, func, bist, jtag | +0.5 ns or more | +0.783 ns | signoff-7 |
| setup at the slow corner, shift, capture | slack >= 0 | +16.64 ns | signoff-7 |
| hold at the fast corner, every mode | +0.05 ns or more | +0.102 ns | signoff-7 |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power (2% at 1.25 times) | 0.44% VDD, 0.47% VSS at 109.3 mW (BIST); workload 0.31% at 68.7 mW (ir-workload-2) | signoff-7 |
| cell area | no more than 1.0's 1.968 mm2 | 1.966 mm2 | signoff-7 |
| synthesized cells | reported | 109,429 (1.0: 118,371) | signoff-7 |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| overdose to `ilk_active` | 12 cycles | 9 | bench |
| position or width to `ilk_active` | 400 cycles | 368 | bench |
| scan chain lengths | within one flop | 873 to 874 flops, 16 chains | signoff-7, chain balance |
| lockup latches | at clk to tck and between distant branches | 2: chain 8 between the tree's two first branches, chain 15 into tck | signoff-7 |
| scan wiring | under 4% of routed signal wire | 3.98% (260.1 mm) | signoff-7, scan wirelength |
| hold buffers | under 2% of cell area | 1.52% | signoff-7, hold buffers |
| cells that drive nothing | none | 0 | signoff-7, unloaded cells |
| clk skew over the flops, slow corner, routed | 0.30 ns (plan, Clock tree) | 0.265 ns (0.103 ns fast) | signoff-7, clock report |
| utilization | 66% at RTL freeze, at most 67% after | 64.53% of the frozen core by the plan's count | signoff-7, utilization |
| netlist BIST simulation | all 17 macros pass | done, 17 fail bits 0 | signoff-7, bist-sim |
| mutants, coverage | 85% and 70%; 90% | 26/30, 17/20; 97.4% lines, 92.9% branches | signoff-7 |
| DRC, LVS | clean | DRC clean (main and extra rules), LVS clean | signoff-7 |

Open:

- The clk skew target of release 1.0 (0.15 ns) was not met by release 1.0 (0.259 ns) or 1.1. The plan derives
  0.30 ns from what the tree builder gives on this floorplan and what routing adds; a tree of the project's own,
  which could do better, was not attempted.
- The mean routed insertion delay is 2.20 ns, longer than the 1.35 to 1.75 ns that the plan derives for a tree
  of fanout 8, because the builder splits its upper levels by two to four.
- The block is 109,429 synthesized cells against about 105,000 in the requirements, and fills 64.53% of the core
  frozen at 66%.
- The hand-off's timing models leave out exceptions given with `-through` or `-to` (the tck to `scan_out`
  bounds of the functional modes), which the chip's constraints must cover (`doc/integration.rst`).
- Four mutants of the draw over all modules and three of the control draw survive. Each is shown invisible at
  the ports in `doc/design_review.rst`, and the three control survivors fail the correction's unit bench.
- No formal proof per gated group was made that release 1.0's next state equals its present state while the
  gate's enable is low. The bench's printed lines of release 1.0's RTL and 1.1's were compared and are equal
  (runs record of the clock gating).

## Documents

- `doc/plan.rst`: the specification of the architecture, with the fit's arithmetic, the sizes and the choice
  of L, clocking, resets, test, floorplan and power.
- `doc/interface.rst`: ports, registers, packets, records, resets and what happens where requests meet.
- `doc/integration.rst`: what the chip needs: pins and budgets, modes, resets, TAP, BIST, scan, power and
  the hand-off views.
- `doc/design_review.rst`: the review table, with the test or run that covers each finding.
- `runs/`: the runs table (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`) and a record of each
  run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and which one
  runs each step.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the unit benches (`make unit`), the sign-off command's lock, design and
bench checks, coverage and the mutants, the flow at full size through detailed routing, the early constraint
check on the placed design, the floorplan and scan rule check with its planted fault, and equivalence of the routed netlist
with the RTL. `make signoff` rebuilds the layout to GDS, runs the whole sign-off and then the project's own
checks (scan, reset and BIST simulations of the routed netlist with their fault runs, the layout checks,
region density, the clock report and the power of both loads). `make handoff` writes the views for chip
integration into `build/handoff/` and `make handoff-check` reads each of them back.

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3 and the tools named in `tools/README.rst`. Build results
go to `build/`.
