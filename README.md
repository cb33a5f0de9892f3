# Ebetsu-BSM

Ebetsu-BSM is the beam safety monitor of one nozzle of a particle-therapy system: one flat block, `bsm`,
on IHP SG13G2 at 128 MHz with 17 SRAMs, full scan on 16 chains, memory BIST and an IEEE 1149.1 TAP. It
corrects six chamber streams, fits beam position and width on four strip planes every frame, sums two pad
planes into frame dose, follows the treatment plan spot by spot and holds the interlock asserted whenever
dose, position, width or its own ability to measure leave the plan.

![routed layout, Metal3 and Metal4 with the macros](runs/bsm_routed.png)

## Status

**Release 1.0** is commit 1c47c27. `make signoff` from a clean checkout of it gave **SIGNOFF PASS** in
every mode (func, bist, jtag, shift, capture) at the slow, typical and fast corners, with BIST on all 17
macros as the power load, and the project's own checks passed on the same layout (runs records of the
closing sign-off and of release 1.0). The layout is that of signoff-4 (commit 731b1a8), rebuilt unchanged;
later commits add records and documents only. The RTL is frozen with the die outline 2574.0 x 1930.5 um.
Nothing stands in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-4, signoff-5 |
| clock, setup at the slow corner, every mode | 7.8125 ns, slack >= 0 | +1.028 ns (func, bist, jtag), +9.208 ns (shift, capture) | signoff-4 |
| hold at the fast corner, every mode | slack >= 0 | +0.107 ns | signoff-4 |
| size | about 105,000 cells | 118,371 synthesized at FIT_LANES = 2 (the smallest L); plan corrected | signoff-4 |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| overdose to `ilk_active` | 12 cycles | 9 | bench |
| position or width to `ilk_active` | 400 cycles | 368 | bench |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power (2% at 1.25 times) | 0.68% VDD, 0.71% VSS at 177.2 mW | signoff-4 |
| heavier load | named in `[power] workload` | BIST on all 17 macros, 192.1 mW against 165.3 mW | signoff-4, load power |
| scan chain lengths | within one flop | 873 to 874 flops, 16 chains | signoff-4, chain balance |
| lockup latches | at clk to tck and between distant branches | 2: chain 7 between the tree's two first branches, chain 15 into tck | signoff-4 |
| scan wiring | under 4% of routed signal wire | 3.54% (231.8 mm) | signoff-4, scan wirelength |
| hold buffers | under 2% of cell area | 0.77% | signoff-4, hold buffers |
| utilization | 66% | 66.05% (67.32% with tree and repair cells) | signoff-4, utilization |
| TopMetal2 spacing (TM2.bR) | 5 um | 40 um at the closest | signoff-4 |
| region densities after global placement | within 5 points | 64.0% west, 62.8% east | signoff-4 |
| netlist BIST simulation | all 17 macros pass | done, 17 fail bits 0 | signoff-4, bist-sim |
| mutants, coverage | 85% and 70%; 90% | 26/30, 16/20; 96.4% lines, 92.1% branches | signoff-4 |
| DRC, LVS | clean | DRC clean (main and extra rules), LVS clean | signoff-4 |

Open:

- The block is 118,371 synthesized cells against about 105,000 at the smallest legal L. The plan's size is
  corrected, and the locked cell count (210,000) is a ceiling that the design meets.
- The hand-off's timing models leave out exceptions given with `-through` or `-to` (the tck to `scan_out`
  bounds of the functional modes), which the chip's constraints must cover (`doc/integration.rst`).
- Four mutants of the draw over all modules survive. Each is shown invisible at the ports in
  `doc/design_review.rst`.
- Routed clk skew over the flops is 0.259 ns at the slow corner against the tree's 0.15 ns target; sign-off's
  clocks check, which bounds the port registers, passes.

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

It runs the reference model's tests, the sign-off command's lock, design and bench checks, coverage and
the mutants, the flow at full size through detailed routing, the early constraint check on the placed
design, the floorplan and scan rule check with its planted fault, and equivalence of the routed netlist
with the RTL. `make signoff` rebuilds the layout to GDS, runs the whole sign-off and then the project's own
checks (scan, reset and BIST simulations of the routed netlist with their fault runs, the layout checks,
region density, the clock report and the power of both loads). `make handoff` writes the views for chip
integration into `build/handoff/` and `make handoff-check` reads each of them back.

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3 and the tools named in `tools/README.rst`. Build results
go to `build/`.
