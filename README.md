# Ebetsu-BSM

Ebetsu-BSM is the beam safety monitor of one nozzle of a particle-therapy system: one flat block, `bsm`,
on IHP SG13G2 at 128 MHz with 17 SRAMs, full scan on 16 chains, memory BIST and an IEEE 1149.1 TAP. It
corrects six chamber streams, fits beam position and width on four strip planes every frame, sums two pad
planes into frame dose, follows the treatment plan spot by spot and holds the interlock asserted whenever
dose, position, width or its own ability to measure leave the plan.

![routed layout, Metal3 and Metal4 with the macros](runs/bsm_routed.png)

## Status

The whole sign-off run signoff-3 on the layout of commit e952540 (RTL frozen there, FIT_LANES = 2) gave
**SIGNOFF PASS** in every mode (func, bist, jtag, shift, capture) at the slow, typical and fast corners
(`runs/signoff_3.rst`). The RTL is frozen with the die outline 2574.0 x 1930.5 um. Two of the project's own
targets are missed and stand in `signoff/pending`, with the size and the placed timing below.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | signoff-3 |
| clock, setup at the slow corner, every mode | 7.8125 ns, slack >= 0 | +0.231 ns (func, bist, jtag), +9.07 ns (shift, capture) | signoff-3 |
| hold at the fast corner, every mode | slack >= 0 | +0.044 ns | signoff-3 |
| size | about 105,000 cells | 118,388 synthesized at FIT_LANES = 2 (the smallest L); plan corrected | trial synthesis |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| overdose to `ilk_active` | 12 cycles | 9 | bench |
| position or width to `ilk_active` | 400 cycles | 368 | bench |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power (2% at 1.25 times) | 0.67% VDD, 0.70% VSS at 177.5 mW | BIST power run |
| static IR drop at the workload | 1.6% | 0.47% VDD, 0.50% VSS | signoff-3 |
| heavier load | named in `[power] workload` | BIST on all 17 macros, 192.3 mW against 165.4 mW | layout checks |
| scan chain lengths | within one flop | 873 to 874 flops, 16 chains | layout checks |
| scan wiring | under 4% of routed signal wire | **4.54%, missed** | layout checks |
| hold buffers | under 2% of cell area | 0.56% | layout checks |
| utilization | 66% | 66.05% (67.10% with tree and repair cells) | layout checks |
| TopMetal2 spacing (TM2.bR) | 5 um | 40 um at the closest | layout checks |
| region densities after global placement | within 5 points | 61.1% west, 56.2% east | region density |
| placed setup slack, before the tree | -0.39 ns | **-1.121 ns, missed** (two high-fanout paths; +0.218 ns after the tree) | place-L2-4 |
| mutants, coverage | 85% and 70%; 90% | pass, pass | signoff-3 |
| DRC, LVS | clean | DRC clean (main and extra rules), LVS clean | signoff-3 |

Open:

- Scan wiring is 4.54% of the routed signal wire against 4%: the chains are stitched by location only.
- The block is 118,000 synthesized cells against about 105,000 at the smallest legal L; the plan's size is
  corrected, and the locked limit (210,000) is twice the requirements' figure.
- No lockup latch stands between distant branches of the clk tree, only at the clk to tck crossing; shift
  and capture hold pass at every corner without them.
- Placed timing before the tree misses the trial netlist's -0.39 ns on two high-fanout paths, which the tree
  and repair close.
- The power and IR checks of signoff-3 used the workload (119.8 mW); they were run again with BIST on all
  macros as the load (177.5 mW, `runs/signoff_3.rst`), which `[power] workload` now names.

## Documents

- `doc/plan.rst`: the specification of the architecture, with the fit's arithmetic, the sizes and the choice
  of L, clocking, resets, test, floorplan and power.
- `doc/interface.rst`: ports, registers, packets, records, resets and what happens where requests meet.
- `doc/design_review.rst`: the review table, with the test or run that covers each finding.
- `runs/`: the runs table (`runs/runs.csv`), the sign-off figures (`runs/signoff.csv`) and a record of each
  run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and which one
  runs each step.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, the sign-off command's lock, design and bench checks and the mutants,
the flow at full size through detailed routing, the early constraint check on the placed design, the
floorplan and scan rule check with its planted fault, and equivalence of the routed netlist with the RTL.
`make signoff` rebuilds the layout to GDS and runs the whole sign-off; `make scan-sim reset-sim bist-sim`,
`make layout-checks load-power` and their `-fault` variants run the project's own checks on the routed
design, and `make handoff` writes the views for chip integration into `build/handoff/`.

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3 and the tools named in `tools/README.rst`. Build results
go to `build/`.
