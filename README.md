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

**Release 3.1** is the commit that carries this README; its figures come from the closing run signoff-13 (runs
record of the closing sign-off of release 3.1) of commit 7c3a1c5 (the commits after it change checks of the test
command, records and documents, and none of them changes the layout). It mends five RTL faults of release 3.0
and two faults of the flow that CI runs (plan, section Release 3.1): a trip during an ARM's plan load now
refuses the ARM, every fit reaches its own frame's slot at every L, a BIST start leaves HISTORY_POINTER at 0, the
fit window reaches the top strips at L = 5 and 6, the port gates close at the edge at which the reset takes hold,
the test command fails on negative routed slack, and the synthesis stage's hash reads every constraint file. The
layout is built again from synthesis on the frozen outline with release 3.0's macros, pins, grid, constraints and
clock gating. Two flow settings changed for timing: the clock balance stage ends with a setup and a hold repair
on sign-off's extraction, and setup is repaired to 0.9 ns before routing (runs record of the layout of release
3.1). The scan wirelength check now counts the scan-enable tree.

One `make signoff` from a clean checkout of 7c3a1c5 with an empty build folder, nothing linked or copied in (run
signoff-13), gave **SIGNOFF PASS**: 29 checks passed in every mode (func, bist, jtag, shift, capture) at the
slow, typical and fast corners, with frozen, rebuilt, levels, faults and record not applicable. Release 3.1 is
signed off. The same `make signoff` then ran every project check on that layout: the netlist simulations and exit tests with their fault runs, the layout checks (clock slew and the spares among them) with their bad inputs, region density, the clock report and the load power, and it exited 0 after 130 min 11 s in all. Its final DEF and
synthesized netlist are byte for byte those of a trial checkout (SHA-256 compared) in which the netlist and exit
simulations, the hand-off and the pictures ran while sign-off ran. Four targets are missed and listed under Open: the scan wiring with the scan-enable tree counted, the mean insertion delay, the workload power and the cell area without the spares; the skew meets its target on the flow's extraction and misses it on sign-off's.

| target | limit | release 3.1 | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-13 |
| setup at the slow corner, func, bist, jtag | +0.5 ns or more | +0.723 ns (SRAM read of `u_tracker/u_plan` into `plan_word[27]`) | signoff-13 |
| setup at the slow corner, shift, capture | slack >= 0 | +17.44 ns | signoff-13 |
| hold at the fast corner, every mode | +0.05 ns or more | +0.113 ns | signoff-13 |
| registers on the 16 chains | every one, or listed with its reason and test | 14,000 of 14,016; the TAP's 14 and the scan-exit hold's two synchroniser stages stay off, each with its reason and test (plan, Release 3.0, Scan) | chain description, scan-sim |
| scan chain lengths | within one flop | 875 flops each | chain balance |
| clock-tree pin slew, every mode | 0.3 ns at the slow and fast corners | 0.256 ns slow, 0.123 ns fast | clock slew check |
| clk skew over the flops, slow, routed and extracted | 0.15 ns | 0.130 ns by the clock report (free 0.116, gated 0.130); 0.088 ns fast; 0.438 ns on sign-off's extraction at the slow RC corner, missed there (Open) | clock report, layout record |
| mean clk insertion delay, slow | 1.75 ns | 1.904 ns (worst 1.959), missed (Open) | clock report |
| cell area without the spares | no more than 1.0's 1.9676 mm2 | 1.9791 mm2, missed by 11,446 um2 (Open): sign-off's 2.0816 mm2 less the spares' 102,463 um2 | signoff-13 |
| utilization with the spares | within 67% of the frozen core, plan's count | 66.74% (69.66% on the final layout) | utilization |
| spares | both ECOs find a like spare within 100 um | 258 of 258 and 48 of 48 (306 slots); 8,883 spares in 317 groups, listed in the hand-off | spare reach, spare cells |
| workload power, load script | 101.1 mW or less | 102.4 mW, missed (Open); release 3.0 102.7 mW | load power |
| BIST load power, load script | beside it | 128.7 mW, the heavier load by 26.3 mW | load power |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power | 0.47% (5.58 mV) at 110.5 mW (BIST) | signoff-13 |
| lockup latches | at clk to tck and between distant branches | 4 | chain description |
| scan wiring, the scan-enable tree counted | under 4% of routed signal wire | 7.36% (481.7 mm: chain 251.4 mm, 3.84%; scan enable 230.3 mm, 3.52%), missed, listed in `signoff/pending` (Open) | scan wirelength |
| hold buffers | under 2% of cell area | 1.39% | hold buffers |
| overdose (and `spot_done`), position or width, fault to `ilk_active` | 12, 400 and 12 cycles | 10, 369 and 3 | bench for the first two (its FIGURE lines count from the edge after the sample and print 9 and 368); the fault path's 3 is read from the RTL's stages, not measured |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| fit accuracy at every L | 1/16 strip for 1 to 8 strips; 1% and 0.1 strip for 10 to 25 | L = 2 to 6: 0.040 / 0.047 strip, 0.73% / 0.081 strip | fit unit bench, model tests |
| netlist BIST simulation | all 17 macros pass | done, 17 fail bits 0 | bist-sim |
| scan_en pulsed outside SCAN_MODE, routed netlist | no register or port changes | 6 runs equal; the planted copy without the AND fails | pulse-sim |
| scan exit, routed netlist with extracted delays | hold of 34 or 35 edges, ports closed | 4 exits (IDCODE, `trst_n`, clk stopped, one edge) and 40 phases pass, holds of 34 and 35 edges seen; planted faults fail | exit-sdf-sim, exit-phase-sim |
| DRC, LVS | clean | DRC clean (main and extra decks), LVS clean | signoff-13 |
| equivalence of the routed netlist with the RTL | decided, in two proofs | both proofs exit 0, the planted inverted D fails | CI dry run |
| mutants, coverage | 85% and 70%; 90% | 28/30 and 17/20; 97.6% lines, 93.7% branches | signoff-13 |
| synthesized cells | reported | 109,994 | signoff-13 |

Open:

- The skew target is met by the clock report, which times the tree on the flow's extraction, and missed on
  sign-off's extraction at the slow RC corner: there the registers spread over 0.438 ns (0.188 ns between the 1st
  and 99th percentile), the latest being registers of the tracker's slot 0 at 2.465 ns, which the flow's
  extraction puts at no more than 1.959 ns. The two extractions differ by some 0.3 ns on that branch; this was
  seen and not traced, and the balance still plans on the flow's extraction (runs record of the layout of release
  3.1).
- The mean insertion delay of `clk` is 1.904 ns (worst 1.959) against 1.75 ns at the slow corner, as in earlier
  releases. No attempt was made in this release; release 3.0's record of the post-route balance gives the cause
  found then, which was not traced again.
- The cell area without the spares is 1.9791 mm2 against release 1.0's 1.9676 mm2: the balance's delay cells,
  the hold buffers and the setup repair to 0.9 ns before routing put it over. No attempt was made in this release.
- The workload draws 102.4 mW by the load script against the bar of 101.1 mW: sequential 39.2, combinational
  20.5, clock network 19.3 and macros 23.4 mW. As in release 3.0, the clock network's 2 mW over release 2.0 are
  the balance's delay cells and the clock wire rule's larger drivers. No attempt was made in this release.
- Scan wiring, now counted with the scan-enable tree as the requirements' scan connections, is 7.36% against
  4%: the chain wire alone is 3.84% and the enable tree's scan-only part 3.52%. No layout change was found that
  brings the tree near the 50 mm that 4% would leave; the miss is listed in `signoff/pending` under
  `layout:scan-wirelength`, which the project's check reads.
- 16 registers stay off the chains with their reasons and tests: the TAP's 14, which `trst_n` clears, and the two
  stages of the scan-exit hold's synchroniser. Scan sees neither a synchroniser stage stuck at 1 nor the hold's
  count; the integration notes keep one functional exit pattern for the tester.
- The locked bench alone catches 25 of the 30 mutants over all modules, under the bar of 26 that a release run
  (`signoff run --release`) would apply; the gating bench, an extra bench of the configuration, brings the draw
  to 28. Mutants 4, 12, 95, 100 and 101 are the survivors that release 3.0's record shows unobservable case by
  case (runs record of the mutants of release 3.0); they were not traced again.
- 46 of the SDF's interconnect entries were not applied by the simulator on release 3.0 and were not traced on
  release 3.1. The fast corner was not simulated with delays.
- Release 1.2's cone cells have no layout today, so their places in the spares' replay are derived from the
  placement (runs record of the spares of release 3.0).
- The block is 109,994 synthesized cells against about 105,000 in the requirements.
- The hand-off's timing models leave out exceptions given with `-through` or `-to` (the tck to `scan_out`
  bounds of the functional modes), which the chip's constraints must cover (`doc/integration.rst`).

## Earlier releases

Each earlier release builds and signs off from its own commit, in a checkout of that commit with `make signoff`,
or from this checkout with `make release-signoff RELEASE_COMMIT=<commit>`, which clones the commit into
`build/release-<commit>/` and runs its own `make signoff` there from an empty build folder. Release 2.1 is the
default of its commit's `make signoff`, and release 2.0 builds from the same commit with `make signoff
RELEASE=2.0` as well as from its own.

The scripts and patches of the two ECOs (releases 1.2 and 2.1) stay in `eco/`, outside the build and CI, and
run at the commits that the table gives (`eco/README.rst`).

| release | commit | layout of | verdict | what it was |
|---|---|---|---|---|
| 3.0 | 159aeef | f4513c2 | SIGNOFF OPEN (parasitics, tool row), signoff-12 | base-layer revision with 2.1's function in the RTL, clock rule and post-route balance |
| 2.1 | 4d0a216 | 315b540 | SIGNOFF OPEN (parasitics, tool row), signoff-11 | metal-only ECO on 2.0's spares: ARM load tail, scan-exit hold |
| 2.0 | dda8f34 | 0551073 | SIGNOFF OPEN (mutants and parasitics, tool rows), signoff-10 | base-layer revision: spare cells, a clk tree top of the project's own |
| 1.2 | f77e0ea | 1a6c787 | SIGNOFF OPEN (mutants, tool row), signoff-9 | functional ECO on 1.1's routed database for the interface review's findings |
| 1.1 | 8ce6e72 | 75f7904 | SIGNOFF PASS, signoff-7 | clock gating, 100.1 mW |
| 1.0 | 1c47c27 | 731b1a8 | SIGNOFF PASS, signoff-4 and signoff-5 | first release |

None of them was signed off again in this release; `make release-signoff` was checked as a dry run (`make -n`)
only. Release 3.0's layout was built again from its commit once, for the scan wiring with the enable tree
counted (7.11%, 461.4 mm: chain 254.6 mm and scan enable 206.7 mm of 6,491.0 mm), and sign-off's parasitics
check still split its spare tie net on it.

`make handoff` wrote every view of release 3.1's layout in 3 min 10 s (THREADS=4), in the trial checkout whose
final DEF and synthesized netlist are byte for byte those of the closing run; the chain description of every
chain flop and lockup latch and the spare-cell list are among the views. `make handoff-check` then read them all
back in 405 s on 5 slots and passed: 11 models, 5 modes at the slow and fast corners, 0 misses, with no net named
as split.

CI runs `.ci/run`, whose test command is given below. A dry run of it on a clean clone of commit 417f740 with an
empty HOME gave 17 passed, 0 failed, in 19 min 35 s. A dry run of 824d6bc before it stopped at the floorplan and
scan rule check, whose count of the unscanned synchroniser's flops took in a repair buffer placed under that
synchroniser's name; 417f740 counts flops only. A second dry run, on a clean clone of e74c8d2 after the records
and documents, gave 17 passed, 0 failed, in 19 min 0 s; the commits after it change the README only.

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

It runs the reference model's tests, the unit benches, the ARM entry test on the RTL with its planted fault, the
sign-off command's lock, design and bench checks, coverage and the mutant draws (the gating bench among the
benches), the check that a changed constraint file changes the synthesis stage's hash, the flow at full size through detailed routing and the clock balance, the routed slack check (setup at
the slow corner and hold at both in every mode, on the routed layout's own extraction, failing on a negative slack
that `signoff/pending` does not list) with its planted fault, the early constraint check on
the placed design, the floorplan and scan rule check with its planted fault, and the equivalence of the routed
netlist with the RTL in two proofs through the synthesized netlist, with a planted fault. `make signoff` builds
the layout to GDS, runs the whole sign-off (`signoff/bsm.toml`) and then the project's own checks on the final
layout: scan, reset (with release 2.1's three scan exits), BIST and scan-enable pulse simulations of the routed
netlist with their fault runs, the exit tests (the ARM entry on the RTL, the scan exit with the slow corner's
extracted delays and the fall of `test_mode` at 40 phases, each with its fault), the layout checks (the spare
cells and both ECOs' replay on them, and the clock slew in every mode at both corners among them) with their bad
inputs, region density, the clock report and the power of both loads. `make handoff` writes the views for chip
integration into `build/handoff/` and `make handoff-check` reads each of them back, 8 sessions side by side
(`HANDOFF_JOBS`). `make pictures` draws the four pictures of `runs/`.

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3, `patch`, GNU time and the tools named in `tools/README.rst`. Build results
go to `build/`.
