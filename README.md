# Ebetsu-BSM

Ebetsu-BSM is the beam safety monitor of one nozzle of a particle-therapy system: one flat block, `bsm`,
on IHP SG13G2 at 128 MHz with 17 SRAMs, full scan on 16 chains, memory BIST and an IEEE 1149.1 TAP. It
corrects six chamber streams, fits beam position and width on four strip planes every frame, sums two pad
planes into frame dose, follows the treatment plan spot by spot and holds the interlock asserted whenever
dose, position, width or its own ability to measure leave the plan.

![routed layout, Metal3 and Metal4 with the macros](runs/bsm_routed.png)

`runs/bsm_placed.png` shows the placed cells by unit with the spare groups framed and the spares that release
2.1's ECO used marked in red, `runs/bsm_eco_spares.png` the part of the die that the ECO touched at 0.6 um a
pixel, `runs/bsm_clock_top.png`
the top of the `clk` tree from the port to its roots with each root's sinks, and `runs/bsm_congestion.png` the
global routing congestion. There, at 5 um a pixel, a marked square is a global-routing tile (gcell) where the
wires of one direction, summed over Metal2 to Metal5, asked for more tracks than the tile has, as the global
router's last congestion report listed them, from yellow for one track over to red for ten or more; the legend
is in the picture. The capacities are the ones that global routing works with, after the flow's layer
adjustments, so a marked tile can still have free real tracks; the global route ended with no edge short of
real tracks.

## Status

**Release 2.1** is the commit that carries this README, whose layout is that of commit 315b540 (the commits after
it change records, documents and pictures only). It is a metal-only ECO on release 2.0's routed database (plan, section Release
2.1): release 2.0's base layers stay exactly as they are, and 48 of its spare cells are wired on the metal and via
layers into two functional fixes. An ARM is now refused for a stream error presented up to cycle 8 after its key
word, with `ilk_active` held (release 2.0 replied OK to an error in cycle 7 or 8), and the block resets its `clk`
domain for 34 cycles by itself when the IR leaves SCAN_MODE, so the chip no longer holds `rst_n` through the exit
(design review, F3 and the eighth round). The clock slew fix was tried and not kept (Open). The RTL and bench
changes are `eco/rtl.patch` and `eco/bench.patch`, which make
applies to a copy, and the edits are `flow/eco_edits.tcl` (runs record of the metal-only ECO of release 2.1).

`make signoff` (run signoff-11, runs record of the closing sign-off of release 2.1) gave **SIGNOFF OPEN** at
commit 315b540: every check passed in every mode (func, bist, jtag, shift, capture) at the slow, typical and
fast corners, the frozen table against release 2.0's final layout included (no cell added, removed, resized or
moved), but the parasitics check, which stands on its `tool:` row in `signoff/pending` with its stand-in `make
spef-connectivity` passing. So release 2.1 is not signed off. The closing checkout linked release 2.0's synthesis
and layout stages from a clean checkout of the first closing attempt, whose stamps carry the same content
hashes, and built the patched sources, their synthesis, the ECO and everything after it anew. The first attempt
failed sign-off's clocks check on three buf_1 leaves that had taken spare flops, and the second its hold slack
after the log subtree's rerouted net moved; both led to the ECO of 315b540 (runs record of the metal-only ECO).
The project's checks ran on the same layout in a second linked checkout while sign-off ran: all passed but the
clock slew check, which finds the same pin as release 2.0 at 0.318 ns against 0.3 ns. `make signoff`'s own run of
them in the closing checkout, which started after sign-off, gave the same results for the netlist simulations and
the layout checks; its fault runs and the load power were still running when this status was written. Three targets are missed and
listed under Open: that slew, the clk skew and the mean insertion delay.

| target | limit | release 2.1 | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, the parasitics check (one spare tie net) on its tool row, stand-in passes | signoff-11 |
| setup at the slow corner, func, bist, jtag | +0.5 ns or more | +0.577 ns (the hold's release from `done` through the reset tree) | signoff-11 |
| setup at the slow corner, shift, capture | slack >= 0 | +16.67 ns | signoff-11 |
| hold at the fast corner, every mode | +0.05 ns or more | +0.089 ns | signoff-11 |
| base layers against release 2.0's final layout | no cell added, removed, moved or resized | none of any; 117 nets routed again; frozen passes (base layers, ports, pins, pin order, outline) | signoff-11 |
| stream error in cycles 7 and 8 after an ARM's key word | refused, `ilk_active` held, as in cycles 5 and 6 | refused with NOT_READY for an error in cycles 1 to 8, `ilk_active` 1 throughout; not_armed falls in cycle 11 | bench `arming` (signoff-11) |
| exit from SCAN_MODE | the `clk` domain held in reset for the reset length, interlock asserted, whatever `rst_n` does | 34 edges of reset after `test_mode` falls (35 near an edge), ports closed from the second edge under SCAN_MODE; exits by IDCODE, by `trst_n` and with `rst_n` pass on the RTL and on the routed netlist, and fail on release 2.0's | bench `jtag`, reset-sim |
| clock-tree pin slew, every mode, slow and fast | 0.3 ns (constraints) | 0.318 ns at the slow corner at `clkbuf_1_0_0_u_tracker__00192_/A`, missed after three kinds of trial (plan, Clock slew); 0.157 ns at the fast corner | clock slew check |
| clk skew over the flops, slow corner, routed | 0.15 ns | 0.386 ns (free 0.332, gated 0.361), missed; 0.155 ns fast | clock report |
| mean clk insertion delay, slow | 1.75 ns | 2.023 ns (worst 2.233), missed | clock report |
| single-fanout buffer chains above the gates | only those the plan derives | 459 cells in 322 chains of 1 to 5 | clock report |
| equivalence of the routed netlists with the RTL | decided | the flow's and the ECO's each proved in two steps (RTL to synthesized, synthesized to routed), a planted inverted D fails | CI dry run, make eco-equivalence |
| cell area without the unused spares | no more than 1.0's 1.9676 mm2 | 1.9512 mm2 (the cells of release 2.0; the 48 used spares, 945 um2, now count as logic) | signoff-11 |
| utilization with the spares | at most 67% of the frozen core | 66.16% by the plan's count (68.53% on the final layout) | utilization |
| spares | used and left listed | 48 used (`runs/eco_spares_used.tsv`), 6,904 left in 295 groups (the hand-off's spare list) | ECO |
| workload power, load script | 101.1 mW or less | 92.6 mW (release 2.0: 100.3 mW by the same script; see Open) | load power |
| BIST load power, load script | recorded | 126.3 mW, the heavier load by 33.8 mW | load power |
| static IR drop at the heavier load | 1.6% of 1.2 V at its power | 0.46% (5.5 mV) at 108.6 mW (BIST) | signoff-11 |
| frame interval, sustained workload | 512 cycles | 512 | bench, workload |
| overdose to `ilk_active` | 12 cycles | 9 | bench |
| position or width to `ilk_active` | 400 cycles | 368 | bench |
| scan chain lengths | within one flop | 873 to 874 flops, 16 chains; the ECO's ten flops stay off the chains (Open) | chain balance |
| lockup latches | at clk to tck and between distant branches | 4 (3 between quadrants, 1 into tck), as in release 2.0 | chain description |
| scan wiring | under 4% of routed signal wire | 3.71% (241.7 mm) | scan wirelength |
| hold buffers | under 2% of cell area | 1.35% | hold buffers |
| cells that drive nothing | none but the unused spares | 0 (5,007 open spare cells, 48 used ones listed) | unloaded cells |
| scan_en pulsed outside SCAN_MODE, routed netlist | no register or port changes | 6 runs equal; the planted copy without the AND fails | pulse-sim |
| netlist BIST simulation | all 17 macros pass | done, 17 fail bits 0 | bist-sim |
| mutants, coverage | 85% and 70%; 90% | 26/30 with the gating bench (mutant 9 caught), 15/20; 97.6% lines, 93.8% branches | signoff-11 |
| DRC, LVS | clean | DRC clean (main and extra decks), LVS clean | signoff-11 |
| synthesized cells | reported | 109,534 in release 2.0's netlist, which the ECO keeps; 109,705 in the patched RTL's synthesis | signoff-11 |

Open:

- One clock-tree pin, and two beside it on the same net, stay over the constraints' clock-path slew of 0.3 ns at
  the slow corner: 0.318 ns at `clkbuf_1_0_0_u_tracker__00192_/A` in every mode (0.157 ns at the fast corner), so
  the project's clock slew check fails and `make signoff` ends with an error after the layout checks. The first
  buffer of the log gate's subtree drives a 510 um wire over the history SRAMs, and the wire's capacitance sets
  the slew. Three kinds of metal-only trial were made (runs record of the metal-only ECO): a spare buffer on
  each branch (0.314 ns), the net at wider spacing (0.304 ns once metal fill took the freed tracks, and in a later
  attempt the moved route took hold into the subtree to -0.088 ns), and a spare buffer with wider spacing (0.279
  ns, but hold +0.017 ns and setup +0.515 ns or less, under the targets). The ECO leaves the subtree as release
  2.0 built it. Fill kept off the net's neighbour tracks or a buffer in the base layers is the fix, for the next
  base-layer revision. Sign-off's own slew checks pass.
- The clk skew over the flops is 0.386 ns at the slow corner against 0.15 ns (0.155 ns fast), and the mean
  insertion delay 2.023 ns against 1.75 ns. A balance of the roots on the extracted tree needs cells in the base
  layers and belongs to the next base-layer revision (runs record of the clk tree of release 2.0).
- One sign-off item stands on a `tool:` row of `signoff/pending`: the parasitics check, whose extraction leaves
  the spare tie net `spare_1357_1106_low_1` in two pieces on release 2.1's layout as on release 2.0's. The joint
  at (1356.000, 1105.860) on Metal2 is a proper connection, and the extractor joins the net's paths in the DEF's
  order and leaves one wire end unjoined in that order alone (runs record of the parasitics of release 2.0);
  `make spef-connectivity` stands in and passes.
- The ECO's ten flops are on no scan chain: the scan-exit hold's synchroniser and counter, which a shift must not
  clear, and the load tail's two flops, since the only chains with room run in another quadrant. The requirements
  ask for full scan, so no scan pattern tests these flops and their gates, and the integration notes add two
  functional patterns for the chip's test program (design review, W4).
- The scan exit was simulated at `clk` edges only, not with extracted delays, and neither test mode nor a BIST
  start in cycles 9 and 10 of an ARM, nor the fall of `test_mode` at every phase of `clk`, was run (design review,
  W3, W5 to W7).
- The control draw of the patched RTL leaves mutants 95, 100, 101, 105 and 110 alive (15 of 20, at the bar's 70%
  with one to spare), and the draw over all modules mutants 1, 4, 12 and 14; the new survivors of the control
  draw were not traced one by one in this release.
- Release 2.0's mutant draw over all modules keeps its `tool:` row for `make signoff RELEASE=2.0`, with
  `make mutants-unqualified` standing in; release 2.1's draw catches mutant 9 with the gating bench, which sign-off
  counts outside a release run only.
- 45 of the 258 cells that release 1.2's ECO needed find no spare of their kind within 100 um (runs record of the
  spare cells), and the block is 109,534 synthesized cells against about 105,000 in the requirements.
- The hand-off's timing models leave out exceptions given with `-through` or `-to` (the tck to `scan_out`
  bounds of the functional modes), which the chip's constraints must cover (`doc/integration.rst`).
- The load script gives the workload 92.6 mW on release 2.1's layout against 100.3 mW on release 2.0's, at the
  same window, register activity and clock gate openings, with the sequential and combinational groups lower; the
  cause was not traced (runs record of the closing sign-off of release 2.1), so the figure is not claimed as a
  saving.

## Earlier releases

Release 2.0 builds and signs off from this checkout with `make signoff RELEASE=2.0`, since its RTL, bench and
flow are the mainline. Each earlier release builds and signs off from its own commit, in a checkout of that
commit with `make signoff`, or from this checkout with `make release-signoff RELEASE_COMMIT=<commit>`, which
clones the commit into `build/release-<commit>/` and runs its own `make signoff` there from an empty build folder.

| release | commit | layout of | verdict | what it was |
|---|---|---|---|---|
| 2.0 | dda8f34 | 0551073 | SIGNOFF OPEN (mutants and parasitics, tool rows), signoff-10 | base-layer revision: spare cells, a clk tree top of the project's own |
| 1.2 | f77e0ea | 1a6c787 | SIGNOFF OPEN (mutants, tool row), signoff-9 | functional ECO on 1.1's routed database for the interface review's findings |
| 1.1 | 8ce6e72 | 75f7904 | SIGNOFF PASS, signoff-7 | clock gating, 100.1 mW |
| 1.0 | 1c47c27 | 731b1a8 | SIGNOFF PASS, signoff-4 and signoff-5 | first release |

None of them was signed off again in this release. `make signoff RELEASE=2.0` was checked as a dry run (`make -n`)
only, and `make release-signoff` was last checked for 1.2, 1.1 and 1.0 as far as the checkout and a dry run.

`make handoff` wrote every view of release 2.1's layout in a checkout at commit 315b540 linked to the closing
run's layout, the chain description and the spare-cell list of the 6,904 spares left among them. `make
handoff-check` was started there after it; its read-back had checked 11 timing models and their flat timing but
not yet the constraints of every mode when this status was written, so the read-back of release 2.1's views is
not claimed as passed. On the layout of the first closing attempt the same two targets ran too, and that
read-back was stopped unfinished as well.

CI runs `.ci/run`, whose test command is given below. A dry run of it on a clean clone of commit 7be3a72 with an
empty HOME gave 16 passed, 0 failed, in about 18 minutes; the commits after it change documents only.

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

It runs the reference model's tests, the unit benches on both releases' RTL, the sign-off command's lock,
design and bench checks on release 2.1 and on release 2.0, coverage and the mutant draws of release 2.1, the flow
at full size through detailed routing, the early constraint check on the placed design, the floorplan and scan
rule check with its planted fault, the equivalence of the routed netlist with the RTL in two proofs through the
synthesized netlist with a planted fault, and the ECO's edit stage with the same proofs of its routed netlist
against the patched RTL. `make signoff` builds release 2.0's layout to GDS, runs the ECO and its finish, the
whole sign-off of release 2.1 (`signoff/bsm_eco.toml`), and then the project's own checks on the ECO'd layout:
scan, reset (with the two scan exits of release 2.1), BIST and scan-enable pulse simulations of the routed
netlist with their fault runs, the layout checks (the spare cells, with the list of the spares used, and the
clock slew among them) with their bad inputs, region density, the clock report and the power of both loads.
`make signoff RELEASE=2.0` does the same for release 2.0. `make handoff` writes the views for chip integration
into `build/handoff/` and `make handoff-check` reads each of them back. `make pictures` draws the five pictures
of `runs/`.

The project needs the installed sign-off command `signoff`, whose verdict SIGNOFF PASS is the only
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout, Verilator, Python 3, `patch` and the tools named in `tools/README.rst`. Build results
go to `build/`.
