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

**Release 3.2** is the commit that carries this README; its figures come from the closing run signoff-14 (runs
record of the closing sign-off of release 3.2) of commit 9b8df2b (the commits after it change records and
documents only). It closes the clock slew miss of release 3.1 that sign-off's verdict does not show: one clock pin,
`clkbuf_2_0__f_u_tracker__00168__region_32/A`, at 0.3131 ns at the slow corner in every mode on sign-off's
extraction, against the constraints' clock-path limit of 0.3 ns (`bsm:electrical:slew/<mode>/slow_1p08V_125C`).
Release 3.2 keeps release 3.1's RTL, constraints, floorplan, placement and the tree stage's clock tree; the
clock balance stage now reads sign-off's view after its rounds, moves the driver of each clock pin over 0.285 ns
to the middle of its loads and balances again (plan, section Release 3.2; runs record of the clock slew of
release 3.2). The project's clock slew check now reads sign-off's extraction of the final layout, and the test
command runs it on the routed layout (`route-clock-slew`).

One `make signoff` from a clean checkout of 9b8df2b with an empty build folder, nothing linked or copied in (run
signoff-14), gave **SIGNOFF PASS**: 29 checks passed in every mode (func, bist, jtag, shift, capture) at the
slow, typical and fast corners, with frozen, rebuilt, levels, faults and record not applicable. Release 3.2 is
signed off. The same `make signoff` then ran every project check on that layout: the netlist simulations and exit
tests with their fault runs, the layout checks (clock slew on sign-off's extraction and the spares among them) with
their bad inputs, region density, the clock report and the load power, and it exited 0 after 4 h 19 min 37 s (sign-off's DRC alone 2 h 2 min, on a shared machine) in all.
Its final DEF and synthesized netlist are byte for byte those of the working checkout (SHA-256 compared), in which
the pictures and the hand-off ran while sign-off ran. Four targets are missed and listed under Open: the scan
wiring with the scan-enable tree counted, the mean insertion delay, the workload power and the cell area without
the spares; the skew meets its target on the flow's extraction and misses it on sign-off's.

| target | limit | release 3.2 | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-14 |
| setup at the slow corner, func, bist, jtag | +0.5 ns or more | +0.723 ns (SRAM read of `u_tracker/u_plan` into `plan_word[27]`) | signoff-14 |
| setup at the slow corner, shift, capture | slack >= 0 | +9.217 ns (`u_tap/tdo` to the `tdo` port, from the falling edge of `tck`) | signoff-14 |
| hold at the fast corner, every mode | +0.05 ns or more | +0.113 ns | signoff-14 |
| registers on the 16 chains | every one, or listed with its reason and test | 14,000 of 14,016; the TAP's 14 and the scan-exit hold's two synchroniser stages stay off, each with its reason and test (plan, Release 3.0, Scan) | chain description, scan-sim |
| scan chain lengths | within one flop | 875 flops each | chain balance |
| clock-tree pin slew, every mode | 0.3 ns at the slow and fast corners | 0.282 ns slow, 0.230 ns fast on sign-off's extraction (`clk_top_10/A`, the designed top's port net); release 3.1 had 0.313 ns slow at one pin | clock slew check |
| clk skew over the flops, slow, routed and extracted | 0.15 ns | 0.130 ns by the clock report (free 0.116, gated 0.130); 0.070 ns fast; 0.335 ns on sign-off's extraction at the slow RC corner, missed there (Open) | clock report, balance stage's report |
| mean clk insertion delay, slow | 1.75 ns | 1.904 ns (worst 1.959), missed (Open) | clock report |
| cell area without the spares | no more than 1.0's 1.9676 mm2 | 1.9790 mm2, missed by 11,313 um2 (Open): sign-off's 2.0814 mm2 less the spares' 102,463 um2 | signoff-14 |
| utilization with the spares | within 67% of the frozen core, plan's count | 66.74% (69.65% on the final layout) | utilization |
| spares | both ECOs find a like spare within 100 um | 258 of 258 and 48 of 48 (306 slots); 8,883 spares in 317 groups, listed in the hand-off | spare reach, spare cells |
| workload power, load script | 101.1 mW or less | 102.4 mW, missed (Open); release 3.1 102.4 mW | load power |
| BIST load power, load script | beside it | 128.7 mW, the heavier load by 26.3 mW | load power |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power | 0.47% (5.58 mV) at 110.5 mW (BIST) | signoff-14 |
| lockup latches | at clk to tck and between distant branches | 4 | chain description |
| scan wiring, the scan-enable tree counted | under 4% of routed signal wire | 7.36% (481.6 mm: chain 251.4 mm, 3.84%; scan enable 230.3 mm, 3.52%), missed, listed in `signoff/pending` (Open) | scan wirelength |
| hold buffers | under 2% of cell area | 1.39% | hold buffers |
| overdose (and `spot_done`), position or width, fault to `ilk_active` | 12, 400 and 12 cycles | 10, 369 and 3 | bench for the first two (its FIGURE lines count from the edge after the sample and print 9 and 368); the fault path's 3 is read from the RTL's stages, not measured |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| fit accuracy at every L | 1/16 strip for 1 to 8 strips; 1% and 0.1 strip for 10 to 25 | L = 2 to 6: 0.040 / 0.047 strip, 0.73% / 0.081 strip | fit unit bench, model tests |
| netlist BIST simulation | all 17 macros pass | done, 17 fail bits 0 | bist-sim |
| scan_en pulsed outside SCAN_MODE, routed netlist | no register or port changes | 6 runs equal; the planted copy without the AND fails | pulse-sim |
| scan exit, routed netlist with extracted delays | hold of 34 or 35 edges, ports closed | 4 exits (IDCODE, `trst_n`, clk stopped, one edge) and 40 phases pass, holds of 34 and 35 edges seen; planted faults fail | exit-sdf-sim, exit-phase-sim |
| DRC, LVS | clean | DRC clean (main and extra decks), LVS clean | signoff-14 |
| equivalence of the routed netlist with the RTL | decided, in two proofs | both proofs exit 0, the planted inverted D fails | CI dry run |
| mutants, coverage | 85% and 70%; 90% | 28/30 and 17/20; 97.6% lines, 93.7% branches | signoff-14 |
| synthesized cells | reported | 109,994 | signoff-14 |

Open:

- The skew target is met by the clock report, which times the tree on the flow's extraction, and missed on
  sign-off's extraction at the slow RC corner: there the registers spread over 0.335 ns (release 3.1: 0.438 ns),
  the latest being registers of the tracker's slot 0 at 2.362 ns, which the flow's extraction puts at 1.952 ns.
  Part of release 3.1's gap was the long wire of the moved buffer's net; the rest was not traced, and the balance
  still plans on the flow's extraction (runs record of the clock slew of release 3.2).
- The mean insertion delay of `clk` is 1.904 ns (worst 1.959) against 1.75 ns at the slow corner, as in earlier
  releases. No attempt was made in this release; release 3.0's record of the post-route balance gives the cause
  found then, which was not traced again.
- The cell area without the spares is 1.9790 mm2 against release 1.0's 1.9676 mm2: the balance's delay cells,
  the hold buffers and the setup repair to 0.9 ns before routing put it over. No attempt was made in this release.
- The workload draws 102.4 mW by the load script against the bar of 101.1 mW: sequential 39.2, combinational
  20.5, clock network 19.3 and macros 23.4 mW. As in release 3.0, the clock network's 2 mW over release 2.0 are
  the balance's delay cells and the clock wire rule's larger drivers. No attempt was made in this release.
- The clock slew check's worst pin is the input of the top's first buffers from the `clk` port buffer, 0.282 ns
  against 0.3 ns at the slow corner on sign-off's extraction. The balance's slew repair aims at 0.285 ns and is
  not meant to move the designed top, so that net's 18 ps of margin rests on the top's own design.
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
  releases 3.1 and 3.2. The fast corner was not simulated with delays.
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
| 3.1 | fd489ea | 7c3a1c5 | SIGNOFF PASS, signoff-13; known issue: one clock pin at 0.3131 ns at the slow corner on sign-off's extraction against the constraints' 0.3 ns (`bsm:electrical:slew/<mode>/slow_1p08V_125C`, every mode), which the verdict does not show | mends of five RTL faults of 3.0, routed slack in CI |
| 3.0 | 159aeef | f4513c2 | SIGNOFF OPEN (parasitics, tool row), signoff-12 | base-layer revision with 2.1's function in the RTL, clock rule and post-route balance |
| 2.1 | 4d0a216 | 315b540 | SIGNOFF OPEN (parasitics, tool row), signoff-11 | metal-only ECO on 2.0's spares: ARM load tail, scan-exit hold |
| 2.0 | dda8f34 | 0551073 | SIGNOFF OPEN (mutants and parasitics, tool rows), signoff-10 | base-layer revision: spare cells, a clk tree top of the project's own |
| 1.2 | f77e0ea | 1a6c787 | SIGNOFF OPEN (mutants, tool row), signoff-9 | functional ECO on 1.1's routed database for the interface review's findings |
| 1.1 | 8ce6e72 | 75f7904 | SIGNOFF PASS, signoff-7 | clock gating, 100.1 mW |
| 1.0 | 1c47c27 | 731b1a8 | SIGNOFF PASS, signoff-4 and signoff-5 | first release |

None of them was signed off again in this release; `make release-signoff` was checked as a dry run (`make -n`)
only. Release 3.1's layout was built again from its commit once, for its clock slew (runs record of the clock slew
of release 3.2).

`make handoff` wrote every view of release 3.2's layout in the working checkout, whose final DEF and synthesized
netlist are byte for byte those of the closing run; the chain description of every chain flop and lockup latch
and the spare-cell list are among the views. `make handoff-check` then read them all back in 772 s on 4 slots
while sign-off ran, and passed: 11 models, 5 modes at the slow and fast corners, 0 misses, with no net named as
split.

CI runs `.ci/run`, whose test command is given below. A dry run of it on a clean clone of commit 9b8df2b with an
empty HOME gave 18 passed, 0 failed, in 41 min 22 s, while the closing run's project checks shared the machine;
the commits after it change records and documents only. Release 3.1's dry runs took 19 to 20 minutes alone.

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
that `signoff/pending` does not list) with its planted fault, the clock slew check on the routed layout in sign-off's
view (every pin of both clock trees, every mode at both corners) with a planted tight limit, the early constraint check on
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
