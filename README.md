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

**Release 3.0** is the commit that carries this README; its figures come from the closing run signoff-12 (runs record of the closing sign-off of release 3.0) of commit
f4513c2 (the commits after it change records and documents only). It is a base-layer revision with release
2.1's function in the mainline RTL (plan, section Release 3.0): the load tail and the scan-exit hold are plain
RTL, synthesized and scanned with the rest, and the layout is built again from synthesis on the frozen outline,
with the same macros, pins, grid, constraints and clock gating. Four things changed in the layout: every
register but 16 is on the chains, a clock wire rule keeps every clock-tree pin within its slew limit, a stage
on the routed database balances the `clk` tree, and the spares are sized from both ECOs. The ninth review round
(design review, X1 to X12) read the plan's section before the layout work.

One `make signoff` from a clean checkout of f4513c2 with an empty build folder, nothing linked or copied in
(run signoff-12), gave **SIGNOFF OPEN**: 28 checks passed in every mode (func, bist, jtag, shift, capture) at
the slow, typical and fast corners, and the parasitics check is open on its `tool:` row in `signoff/pending`,
where sign-off's extraction leaves one spare tie net in two pieces that the route and the flow's own extraction
join (`make spef-connectivity` stands in and passes). So release 3.0 is not signed off. The same `make signoff` then ran every project check on that layout and exited 0 after 145 min 53 s in all: the netlist simulations and exit tests with their fault runs, the layout checks (clock slew among them) with their bad inputs, region density, the clock report and the load power. Four
targets are missed and listed under Open: setup by 5 ps on one path, the mean insertion delay, the workload power
and the cell area without the spares; the last two are the price of the post-route balance, which met the skew.
The layout of the closing run is byte for byte that of a trial checkout at a19b8a5 (SHA-256 of the final DEF),
in which the project's checks, the hand-off and the pictures ran while sign-off ran.

| target | limit | release 3.0 | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the parasitics check (one spare tie net) on its tool row, stand-in passes | signoff-12 |
| setup at the slow corner, func, bist, jtag | +0.5 ns or more | +0.495 ns, missed by 5 ps on one path (`u_result/word_index[2]` to `u_result/res_tdata[49]`, Open) | signoff-12 |
| setup at the slow corner, shift, capture | slack >= 0 | +9.25 ns | signoff-12 |
| hold at the fast corner, every mode | +0.05 ns or more | +0.061 ns | signoff-12 |
| registers on the 16 chains | every one, or listed with its reason and test | 13,989 of 14,005; the TAP's 14 and the scan-exit hold's two synchroniser stages stay off, each with its reason and test (plan, Release 3.0, Scan) | chain description, scan-sim |
| scan chain lengths | within one flop | 874 to 875 flops | chain balance |
| clock-tree pin slew, every mode | 0.3 ns at the slow and fast corners | 0.241 ns slow, 0.136 ns fast | clock slew check |
| clk skew over the flops, slow, routed and extracted | 0.15 ns | 0.135 ns (free 0.121, gated 0.133); 0.077 ns fast | clock report |
| mean clk insertion delay, slow | 1.75 ns | 1.889 ns (worst 1.971), missed after the third kind of attempt (Open) | clock report |
| cell area without the spares | no more than 1.0's 1.9676 mm2 | 1.9731 mm2, missed by 5,480 um2 (Open): sign-off's 2.0721 mm2 less the spares' 99,066 um2 | signoff-12 |
| utilization with the spares | within 67% of the frozen core, plan's count | 66.62% (69.57% on the final layout) | utilization |
| spares | both ECOs find a like spare within 100 um | 258 of 258 and 48 of 48 (306 slots); 8,589 spares in 307 groups, listed in the hand-off | spare reach, spare cells |
| workload power, load script as fixed | 101.1 mW or less | 102.71 mW, missed (Open); release 2.1 by the fixed script 100.38 mW | load power |
| BIST load power, load script | beside it | 128.75 mW, the heavier load by 26.0 mW | load power |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power | 0.47% (5.66 mV) at 110.6 mW (BIST) | signoff-12 |
| lockup latches | at clk to tck and between distant branches | 4 | chain description |
| scan wiring | under 4% of routed signal wire | 3.92% (254.6 mm) | scan wirelength |
| hold buffers | under 2% of cell area | 1.31% | hold buffers |
| overdose (and `spot_done`), position or width, fault to `ilk_active` | 12, 400 and 12 cycles | 10, 369 and 3 | bench for the first two (its FIGURE lines count from the edge after the sample and print 9 and 368); the fault path's 3 is read from the RTL's stages, not measured |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| netlist BIST simulation | all 17 macros pass | done, 17 fail bits 0 | bist-sim |
| scan_en pulsed outside SCAN_MODE, routed netlist | no register or port changes | 6 runs equal; the planted copy without the AND fails | pulse-sim |
| scan exit, routed netlist with extracted delays | hold of 34 or 35 edges, ports closed | 4 exits (IDCODE, `trst_n`, clk stopped, one edge) and 40 phases pass; planted faults fail | exit-sdf-sim, exit-phase-sim |
| DRC, LVS | clean | DRC clean (main and extra decks), LVS clean | signoff-12 |
| equivalence of the routed netlist with the RTL | decided, in two proofs | both proofs exit 0, the planted inverted D fails | CI dry run |
| mutants, coverage | 85% and 70%; 90% | 28/30 and 17/20; 97.6% lines, 93.8% branches | signoff-12 |
| synthesized cells | reported | 109,705 | signoff-12 |

Open:

- Setup at the slow corner is +0.495 ns against the release's +0.5 ns, on one path of 6.5 ns of weak cells from
  `u_result/word_index[2]` to `u_result/res_tdata[49]` (a nor2_1 into 103 fF at 1.3 ns of slew). The balance
  delayed its launch by one buffer and its capture by two; its timing guard read the path over +0.75 ns, where
  sign-off's extraction reads it 0.26 ns worse (runs record of the post-route balance). Sign-off's slack passes;
  the 5 ps miss is listed.
- The mean insertion delay of `clk` is 1.889 ns (worst 1.971) against 1.75 ns at the slow corner, after three kinds of
  attempt: the builder's own limits and the top of release 2.0, the balance of the roots on placement estimates,
  and the post-route balance of release 3.0, which met the skew. The latest registers sit below a clock gate
  and three buffers that no size makes faster; a shallower gated subtree is the next step (plan, Skew and
  insertion).
- The cell area without the spares is 1.9731 mm2 against release 1.0's 1.9676 mm2: the balance's 1,170 delay
  cells and the hold buffers at its end, about 7,500 um2, put it over, where the layout before the balance stood
  at about 1.9656 mm2. One attempt was made.
- The workload draws 102.71 mW by the load script against the bar of 101.1 mW: sequential 39.27, combinational
  20.56, clock network 19.46 and macros 23.42 mW, where release 2.0 drew 39.14, 20.46, 17.27 and 23.42 mW by the
  same script. The 2.2 mW more of the clock network are the balance's 1,170 delay cells and 41 larger buffers,
  which switch every cycle, and the larger drivers of the clock wire rule. The skew target and this one pull
  against each other; a balance with fewer, smaller steps (buf_1 alone where it fits, the window only where
  hold or skew needs it) is the next attempt. This one attempt was made.
- One sign-off item stands on a `tool:` row of `signoff/pending`: sign-off's extraction leaves the spare tie net
  `spare_1559_601_low_3` in two pieces at a Metal2 joint of the same kind as release 2.0's, which the route and
  the flow's own extraction join; `make spef-connectivity` stands in and passes, and the hand-off read-back,
  whose extraction splits the same net, names its two drivers in a note. So the verdict is SIGNOFF OPEN, not
  PASS, and release 3.0 is not signed off.
- 16 registers stay off the chains with their reasons and tests: the TAP's 14, which `trst_n` clears, and the two
  stages of the scan-exit hold's synchroniser. Scan sees neither a synchroniser stage stuck at 1 nor the hold's
  count; the integration notes keep one functional exit pattern for the tester.
- The locked bench alone catches 25 of the 30 mutants over all modules, under the bar of 26 that a release run
  (`signoff run --release`) would apply; the gating bench, an extra bench of the configuration, brings the draw
  to 28 (runs record of the mutants of release 3.0). Mutants 4, 12, 95, 100 and 101 are shown unobservable case by
  case.
- The exit tests never saw a hold of 35 edges at the registers on release 3.0's netlist (the port reads 35 where
  the clock's latency puts the fall after an edge); 46 of the SDF's interconnect entries were not applied by the
  simulator and were not traced. The fast corner was not simulated with delays.
- Release 1.2's cone cells have no layout today, so their places in the spares' replay are derived from release
  3.0's placement (runs record of the spares of release 3.0).
- The block is 109,705 synthesized cells against about 105,000 in the requirements.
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
| 2.1 | 4d0a216 | 315b540 | SIGNOFF OPEN (parasitics, tool row), signoff-11 | metal-only ECO on 2.0's spares: ARM load tail, scan-exit hold |
| 2.0 | dda8f34 | 0551073 | SIGNOFF OPEN (mutants and parasitics, tool rows), signoff-10 | base-layer revision: spare cells, a clk tree top of the project's own |
| 1.2 | f77e0ea | 1a6c787 | SIGNOFF OPEN (mutants, tool row), signoff-9 | functional ECO on 1.1's routed database for the interface review's findings |
| 1.1 | 8ce6e72 | 75f7904 | SIGNOFF PASS, signoff-7 | clock gating, 100.1 mW |
| 1.0 | 1c47c27 | 731b1a8 | SIGNOFF PASS, signoff-4 and signoff-5 | first release |

None of them was signed off again in this release; `make release-signoff` was checked as a dry run (`make -n`)
only. Release 2.1's workload figure by the load script as fixed in this release is 100.38 mW (100.28 mW for
release 2.0), not the 92.6 mW that its README gave (runs record of the workload power of release 2.1).

`make handoff` wrote every view of release 3.0's layout in 3 min 25 s (THREADS=4), in a checkout of a19b8a5
whose final DEF and synthesized netlist are byte for byte those of the closing run's layout (SHA-256 compared);
the chain description of every chain flop and lockup latch and the spare-cell list of 8,589 spares are among
the views. `make handoff-check` then read them all back in 305 s, 43 sessions on 6 slots (its side-by-side form
of this release), and passed with a note: OpenROAD's extraction splits the same spare tie net as sign-off's, and
the check names its two drivers, while it fails with 31 misses when that net is not listed.

CI runs `.ci/run`, whose test command is given below. A dry run of it on a clean clone of commit 1a614d8 with an
empty HOME gave 14 passed, 0 failed, in 16 min 49 s, beside the closing run. The commits after it change the
pending list (whose lock check passed in the closing run), the hand-off read-back, records and documents; none of
them is read by `make test` but the lock check.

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
