Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it.
A second round worked further cases through the plan and the requirements. Each finding below has its failing
case, its severity, the fix or the reason for none, and the test or run that covers it. Runs of the top-level
bench are named by their ``+test`` argument. At release 1.0 every finding of the first three rounds is closed, each by the
test or run in its row. The fourth round is of release 1.1. The fifth round read release 1.1's RTL and found the
five faults that release 1.2 corrects, and the sixth read that change with the requirements, the plan and the
interface specification only. The seventh read the plan's section Release 2.0 with the requirements and the
interface specification only, before the layout work of release 2.0. The eighth read the plan's section Release
2.1 with the requirements, the interface specification and the release's RTL patch, before the ECO work. The ninth
read the plan's section Release 3.0 with the requirements and the interface specification only, before the layout
work of release 3.0.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A Gaussian weight narrows the measured width. A beam of 4 strips reads 2.83 after pass 2 and 2.31 after
       pass 3, and a pass 1 mean error e leaves e/3.
     - serious
     - The weight is removed after each weighted pass, s^2 = sw^2 g^2 / (g^2 - sw^2) and the mean likewise,
       saturated and flagged when sw reaches g.
     - Model tests of widths 1, 4 and 8 strips at fractional means; bench run ``fit``; fit unit bench against
       the model.
   * - R2
     - Write stalls were undercounted. With one word written every four cycles a pass of R reads takes 4R/3, and
       at L = 2 with all strips in one macro the fit took about 403 cycles.
     - serious
     - At L = 2 even frames go to macro 0 and odd frames to macro 1, so a write never meets a read.
     - Bench run ``workload`` (FIGURE fit_interlock_cycles against 400); fit unit bench at L = 2 and 4.
   * - R3
     - A prompt spot_ack made a frame's fits be checked against the next spot, 20 strips away.
     - serious
     - Each frame's spot entry is latched at frame end, and its fits are checked against it.
     - Bench run ``spots``; model test.
   * - R4
     - Clamping corrected samples at zero rectifies pedestal noise into about 817 counts a frame.
     - serious
     - Samples stay signed and are summed unclamped. The beam-on threshold rejects empty frames.
     - Bench run ``noise``; model test with a clamped variant that fails.
   * - R5
     - Frame dose needs 33 bits and spot dose more than 32, and the plan dose had no scale.
     - minor
     - 48-bit spot dose, plan dose in units of 2^16 counts, five-word record.
     - Model test of 100 full-scale frames; bench run ``overdose``.
   * - R6
     - Macro accesses beside A_BIST_EN changes, which the datasheet forbids and the kit's model does not check.
     - serious
     - The collar holds A_MEN and A_BIST_MEN low one cycle each side of every A_BIST_EN edge. Streams and memory
       packets are refused during BIST.
     - Assertion on every macro's pins in the wrappers, exercised by bench run ``bist`` with streams running and
       a packet queued; on the routed netlist, the BIST simulation with a pin monitor on every macro
       (``make bist-sim``).
   * - R7
     - Scan shift dropped test_mode through a scanned synchroniser, and an undriven TMS reset the TAP.
     - serious
     - test_mode comes straight from the unscanned IR. TMS is held at 0 in shift and capture.
     - Scan flush of all 16 chains on the routed netlist with tck pulsing and test_mode watched
       (``make scan-sim``); case analysis in the shift and capture constraints.
   * - R8
     - With tck stopped during trst_n the start bit kept its power-up value. A start left set reran BIST after
       rst_n, and rst_n during Capture-DR reported a pass.
     - serious
     - Start is qualified by the BIST instruction and taken on a rising edge whose registers reset to 1. Fail
       bits reset to fail and are captured only with done.
     - Bench runs ``bist`` and ``resets``; four-state reset run of the routed netlist with tck stopped
       during trst_n (``make reset-sim``).
   * - R9
     - After reset the tracker ran on unloaded tables with the interlock free.
     - serious
     - ilk_active resets asserted as not_armed, valid bits are cleared by reset and BIST, and dose accumulates
       only after an accepted ARM.
     - Bench run ``arming`` (3000 cycles without packets); four-state reset run of the routed netlist with X
       memories, also leaving scan mode (``make reset-sim``); the whole bench in the four-state simulator.
   * - R10
     - A reset in mid-packet turned payload words into commands.
     - serious
     - Headers carry a marker, a length and a check nibble. Bad headers and wrong lengths are discarded to tlast
       and counted. ARM and CLEAR need a key word.
     - Bench run ``packets`` with a reset at each word of each packet type, then a packet in the first cycle
       after reset.
   * - R11
     - 105,000 cells cannot hold 16 lanes at L = 4.
     - serious
     - Trial synthesis at L = 4, then L set to come nearest 105,000 cells.
     - Trial synthesis at L = 2, 3 and 4 in the runs record of the trial synthesis; L = 2 chosen.
   * - R12
     - The plane rows are much denser than the east column.
     - serious
     - The split between the regions is set from the per-unit area so that both lie within five points.
     - Region density after global placement (``make region-density``): 62.7% west and 58.2% east in the
       routed run of the clock tree record.
   * - R13
     - Hold on the macros' inputs would eat most of the hold-buffer budget.
     - serious
     - All macros are clocked about 0.8 ns early, and A_BM and A_BIST_BM are tied high.
     - Hold slack at the macro pins before repair (``make clock-report``, in the clock tree record) and the
       hold-buffer share of cell area.
   * - R14
     - L of 5 or 6 broke the macro count and the BIST register.
     - minor
     - ceil(L/2) frame buffers, and collars and register sized from the parameter.
     - Elaboration and the fit's unit bench at FIT_LANES 2 to 6; synthesis at 2, 3 and 4.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A lost pad stream stops dose monitoring without an interlock. With cs5 stopped no frame dose forms, the
       spot dose freezes and neither spot_done nor overdose can rise.
     - serious
     - Each stream has a checker of its cadence, its first marker and its lockstep with stream 0. Arming needs
       every stream ok, and a stream leaving ok while armed raises the fault interlock.
     - Bench run ``arming`` with a stream that stops and a stream that drops one sample.
   * - S2
     - The 48-strip window cuts a wide weighted profile, so a 30-strip beam reads about 17 and passes a limit of
       20, and sat never rises.
     - serious
     - The weighted variance is corrected for the window cut, and sat is set when the beam is too wide for the
       correction. The tracker turns sat into the width interlock.
     - Model test against the true width; bench run ``fit``.
   * - S3
     - Pedestal noise can make the pass 1 variance negative, and a split beam leaves the pass 2 window empty, so
       a divide by zero or a root of a negative value follows.
     - serious
     - A non-positive pass 1 variance starts the weighted passes from START_WIDTH. A weighted pass with S0 below
       the beam-on threshold or a non-positive variance sets bad, which raises the position interlock.
     - Model tests; bench run ``fit``.
   * - S4
     - A spot_ack just after a frame ends charged that frame's dose to the next spot, and an ack one cycle before
       the add compared against the old limits.
     - serious
     - An ack between frame end and that frame's dose add is held until the add is done, and the next entry is
       prefetched so index, limits and dose change together.
     - Bench run ``spots``; model test.
   * - S5
     - A table packet discarded at a length error left a half-written table marked valid.
     - serious
     - The first payload word clears the table's valid bit, and only an error-free packet that wrote every entry
       sets it again.
     - Bench run ``packets``; model test.
   * - S6
     - A start bit left set reran BIST after rst_n alone, because the start synchroniser reset to 0 while the
       edge register reset to 1.
     - serious
     - Both synchroniser flops and the edge register reset to 1.
     - Bench run ``bist`` with rst_n alone after a run, the BIST instruction and the start bit left set.

Third round
-----------

The third round read the layout of the first full pass against the requirements' Test, Floorplan and power
and Targets sections, and the project's own files.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The stitch cut the die into 16 full-height strips, so every chain ran from the south edge past all
       three macro rows and through many branches of the ``clk`` tree, with a lockup latch only where a
       chain entered the TAP's ``tck`` flops.
     - serious
     - Distant branches are defined in the plan (section Test) as those that part at the tree's first split
       below the root. The chains are stitched once the tree is built and stay within one such branch where
       the chain lengths allow. Each remaining crossing, and the entry into ``tck``, has a lockup latch clocked
       from a leaf of the launching branch.
     - Runs records of the restitch and of the lockup latches; ``make scan-sim``; shift and capture hold at
       the fast corner in the closing sign-off.
   * - T2
     - Scan wiring was 4.54% of the routed signal wire against the specification's 4%, since each half strip
       was ordered by y alone and consecutive flops jumped across about 80 um.
     - serious
     - Each chain has a compact region within its branch, balanced by flop count, and is ordered from its
       ``scan_in`` pin to its ``scan_out`` pin by nearest neighbour and 2-opt. The counting rule is in the
       plan (section Test).
     - ``make scan-wirelength`` in ``make signoff``; runs record of the restitch.
   * - T3
     - The four strip-plane corrections sat in the east column with their calibration tables, away from their
       stream ports and their frame buffers in the west, so each strip stream crossed the die twice.
     - minor
     - The calibration tables stand at the west edge of their planes' bands, facing their frame buffers across
       the strip that holds the correction. The plan's first drawing, with the tables in the plane rows, did
       not route.
     - Runs record of the floorplan comparison.
   * - T4
     - The pending row ``planned_size`` listed as a miss a locked cell count that is a ceiling, which the
       design meets at 118,371 synthesized cells.
     - minor
     - The row was removed. The size against the requirements' estimate stays in the README.
     - Sign-off's ``size`` check.
   * - T5
     - Four mutants of the draw over all modules survived the bench.
     - minor
     - Each was worked through. None of the four can be seen at the ports with fault-free macros (reasons
       below). The bench gained a frame in which every stream raises first without valid in mid-frame, which
       catches two surviving control mutants.
     - Sign-off's ``mutants`` check, 26 of 30 and 16 of 20.
   * - T6
     - The BIST power window was two typed numbers in the sign-off configuration, which a bench change would
       move without notice.
     - minor
     - The load power check finds the BIST load's window again in the same simulation and fails unless the
       configuration's numbers match it within a clock period.
     - ``make load-power``; its bad input (a moved window) in ``make layout-checks-fault``.
   * - T7
     - The top-level Makefile named the equivalence tool in its ``test`` target.
     - minor
     - The target is named ``equivalence``, for its step.
     - CI (``make test``).

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four survivors of release 1.0's draw over all modules, numbered as in sign-off's mutant table. Release
1.1's draw leaves the same four, with the divider's numbered 3:

- Mutant 1 (bist_collar, line 73) inverts ``bist_men & bist_run`` in the collar of frame buffer 0 of strip plane
  3. Every March command to that macro is dropped, plus one empty command after ``bist_run`` falls. The macro goes
  untested and its fail bit stays clear, as a good macro's does. With fault-free macros no port shows this. The
  run takes as long, the fail bits read the same, and what BIST leaves in the buffer is never read, since every
  frame is written whole before its fit reads it. The bench does not reach into the macros to plant a fault.
  The netlist BIST simulation counts BIST accesses at every macro's pins and would fail on such a collar.
- Mutant 12 (dose, line 76) holds ``pad0_last`` at 0 in the end-mismatch term. The pairing flag is read only at a
  joint frame end, and at each first sample both designs set or clear it alike, so every joint end is judged
  on the same flag. Frame dose and its timing are unchanged for any input.
- Mutant 14 (sram_256x32, line 20) inverts address bit 6 of calibration table 0 at A_ADDR on both write and read.
  Each channel still reads the word written for it, a table becomes valid only when written whole, nothing
  reads a table from outside, and BIST uses A_BIST_ADDR. No port can show it.
- Mutant 23 (fit_divider, line 201) breaks the digit compare of plane 2's second numerator. It changes Q - 1,
  which is used only for a negative quotient of the second moment. A negative second moment gives a
  non-positive variance whatever the quotient's size, and a run through every digit sequence of the 9-digit
  and 13-digit divides showed that the mutant's quotient is then 0 or negative, never positive. The fit takes
  the same branch (START_WIDTH after pass 1, bad after a weighted pass), and the quotient feeds nothing else.

Four survivors of the control draw are of the same kind. Mutant 94 loses the reset of a slot's frame dose,
which the claiming frame end writes before it is read. Mutant 97 lets stream 2 admit samples after channel 255,
which reach no fit and no count. Mutant 101 loads the fit engine's offset in every state, and its inputs do not
change before the states that read it. Mutant 104 moves a clear of ``fit_mean`` by a cycle within a pass where it
is already 0. A differential simulation of 150 frames in six runs with random stream errors, resets and beam
scenes gave identical port traces for mutants 12, 94, 97, 101 and 104. It was a throwaway harness and is not
part of the repository.

Release 1.1's control draw leaves three survivors, all in the stream correction, which the correction's unit
bench (``tests/unit/bsm_correction.sh``) catches, since it checks ``out_valid`` and ``frame_end`` of every stream
in every cycle against the interface specification. None shows at the ports at L = 2.

- Mutant 98 keeps stream 2's admission open after channel 255. Samples without a first that follow a frame are
  passed on as channels 0 to 255, with a frame end at the 256th. The frame buffer takes samples only from a first
  on and stops at the last sample, so it drops them. Stream 2's frame end drives nothing, and its extra
  calibration reads still give way to writes.
- Mutant 100 resets stream 1's ``transport1_valid`` to 1, so one sample of channel 0 and data 0, with neither
  first nor last, leaves the correction after every reset. The Y1 frame buffer, reset at the same time, is not
  collecting and drops it.
- Mutant 105 holds stream 2's ``out_valid`` at 1. While the X2 buffer collects a frame it writes the held sample
  again in every gap, to the same address with the same word. In release 1.0 the gap's data changed, which made
  this mutant visible, so the gating hid it. At L = 2 such a write meets a lane read only when a broken stream
  makes a fit overrun its frame, whose fits are not specified. At L = 3 to 6 each write stalls the lanes, and
  every X2 fit comes about 56 cycles later at L = 4.

A differential simulation at the ports over 37 frames with missing firsts, extra valids, pauses, early firsts, a
double-rate stream and a reset, at L = 2 and L = 4, gave identical traces for mutants 98 and 100. For mutant 105
at L = 2 the only differences were two fit words of overrun frames and the timing around them. It was a
throwaway harness and is not part of the repository.

Fourth round
------------

The fourth round read the plan's sections Clock gating and Clock tree of release 1.1, with the requirements and
the interface specification only, before the gated RTL, and stopped at five serious findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The plan said gated and free flops lie at the same depth, with the gates balanced against the free
       leaves. A gate adds about 0.25 ns, so its flops would arrive that much after the free ones, which alone
       fills sign-off's 300 ps window between the gated ``cs0_data`` port stage and the free ``cs0_valid``
       register and misses the 0.15 ns skew target.
     - serious
     - The tree builder counts each gate's delay and its subtree's and balances at the flops' clock pins.
       Skew is measured over gated and free flops together (0.246 ns gated, 0.210 ns free, 0.265 ns together
       at the slow corner in run gated-4).
     - ``make clock-report`` (gated and free flops apart, slow and fast corner, extracted layout); sign-off's
       clocks check of the port registers; hold buffers in ``make layout-checks``.
   * - G2
     - The enables were described by their usual conditions. An ARM that found the spot dose pair's gate closed
       would keep a dose from before a trip, and a BIST start that missed the frame counter's gate would keep
       the old frame numbers.
     - serious
     - The plan defines each enable as the OR of every condition under which release 1.0 wrote the group, and
       names the ARM, the BIST start and the frame end among them. The RTL enables are written so.
     - Bench runs overdose (trip, CLEAR and ARM on a new spot, with the frames of spot done and of the trip
       checked), arming and bist; ``tests/unit/bsm_tracker_slots.sh`` (frame numbers and history pointers after a
       BIST start).
   * - G3
     - Gating takes more power off BIST's idle datapath than off the workload, so the heavier load can change,
       and the plan's Power section read "and" where the requirements have "or".
     - serious
     - Both loads are measured again on the 1.1 layout, ``[power]`` names the heavier, and sign-off's drop is
       taken at its power. The lighter load's drop is measured in a sign-off run of its own.
     - ``make load-power``; sign-off's ir check; runs record of the gating.
   * - G4
     - ``scan_en`` is a constant in every sign-off mode, so its edges into the gates' SCE pins are never timed,
       and a gate that saw ``scan_en`` fall late would let its flops capture with their enable at 0.
     - medium
     - The flow's constraints leave ``scan_en`` free with the south edge's budget and repair it at the
       functional period. The test procedure in the chain description changes ``scan_en`` within 10 ns
       after a rising edge of the 40 ns test clock, which leaves 30 ns to the next edge.
     - Worst ``scan_en`` path of the final layout in the runs record of the gating; chain description header.
   * - G5
     - Nothing in the plan showed that the function is unchanged. Release 1.1 changes register contents between
       samples on purpose, so a proof against its own RTL cannot show it, and the enables were given informally.
     - serious
     - The plan has a section on verification of the gating: the locked bench on RTL and netlists, the bench's
       printed lines of release 1.0's RTL against 1.1's, the re-arm and BIST restart cases, unit benches for
       enables the mutants miss, and sign-off's equivalence of the netlists.
     - Runs record of the gating (bench lines compared); sign-off's bench, gatesim, equiv and rtl checks;
       ``tests/unit``.

Smaller points of the same round were taken into the plan: the table valid bits are named as ungated in the
packet engine, the stream ports' first registers as ungated, a gated flop's branch is that of its gate copy,
and release 1.1 is stated to be a change on the frozen outline. No formal proof per gated group that release
1.0's next state equals its present state while the enable is low was made.

Fifth round
-----------

The fifth round read release 1.1's RTL against the interface specification and the requirements' Function and
Test sections, and found five faults. Each was first run as a bench case on release 1.1's RTL, and the table
quotes the lines that the bench printed there. Release 1.2 corrects them as a functional ECO on release 1.1's
routed database (plan, section Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - ``scan_en`` raised for one ``clk`` cycle, and later for 600, while armed, with the IR at IDCODE and the
       ARM key left on ``pkt_in_tdata``, opens every clock gate. The configuration registers load the key
       (``BEAM_ON_THRESHOLD 2654630341, expected 65536``), records go missing, and the overdose that follows
       gives ``ilk_cause 101000``.
     - serious
     - ``scan_en && test_mode`` drives every gate's test enable, and in the layout the same AND stands at the
       root of the scan-enable tree, so a pulse outside SCAN_MODE changes no register.
     - Bench run ``jtag`` (scan_en without SCAN_MODE); the netlist pulse simulation of the ECO'd layout
       (``make pulse-sim``).
   * - E2
     - An ARM meeting a stream error in cycle 5 or 6 after its key word replied OK
       (``ARM with a stream error in cycle 5 replied 5a000000``) and left ``ilk_active`` low for one or two
       cycles before the fault. The table of requests that meet gives the error the win.
     - minor
     - The plan load ends two cycles later, so the abort sees every error presented up to cycle 6. not_armed
       falls in cycle 9 instead of 7.
     - Bench run ``arming``, with an error in each cycle from -1 to 8 after the key word.
   * - E3
     - A ``spot_ack`` in the cycle before ``spot_done`` showed was taken, since the edge was judged a cycle
       later (``spot_index 21, expected 20`` and ``spot_done 0, expected 1``).
     - minor
     - One register keeps ``spot_done`` as it was in the cycle in which the ack reached the port, and the edge
       is judged against it.
     - Bench run ``spots`` (acks in the cycle before and the first cycle of ``spot_done``).
   * - E4
     - After a trip an ack of a done spot was neither taken nor counted, and ``spot_done`` stayed high until the
       next ARM (``ack after the trip: spot_done 1, spot_index 23, ilk_cause 001001``).
     - minor
     - A disarmed ack lowers ``spot_done`` and leaves ``spot_index`` and D. No plan read is made while disarmed.
     - Bench run ``spots`` (ack after a trip, then a second ack that is counted).
   * - E5
     - The register table gave FRAME_COUNT as frames since reset, while the RTL clears it at a BIST start, and
       the wrap at 2^32 frames was not stated. The case passes on release 1.1 (``FRAME_COUNT 3 before the BIST
       run, 0 after it, 3 three frames on``), whose behaviour is the better contract.
     - minor
     - The register table says since reset or the last BIST start, wrapping modulo 2^32 (about 4.8 hours).
     - Bench run ``bist`` (FRAME_COUNT and record numbers across a run).

Mutant 9 of the draw over all modules inverts ``rst`` in a gate enable of ``bsm_fit_lane`` (the stage-2 enable of
plane 0, lane 0). Release 1.1's sign-off set it aside by its rule for mutants that show only with a clock gate's
test pin high, where ``[[inserted]]`` holds the input behind that pin at 0. With the qualified enable of E1 the
test pins hang on the AND with ``test_mode``, which the rule does not follow, and the mutant survives: 25 of 30
over all modules against a bar of 26, and 17 of 20 in control logic. Three attempts did not change that. Holding
the gates' SCE pins at 0 in ``[[inserted]]``, by cell and pin and then by instance and pin, left the mutant a
survivor. No bench case can catch it, since it only opens a pipeline stage's gate in every cycle after reset,
and the stage's data is read only with its valid. The miss stands in the pending list as a fault of the sign-off
command, and the same draw on a copy of the patched RTL with the AND taken out (``make mutants-unqualified``)
stands in for it.

Sixth round
-----------

The sixth round read the release 1.2 change with the requirements, the plan and the interface specification only,
and worked cases through them cycle by cycle. F1, F2, F3, F6, F7 and F8 were faults of the documents, not of the
RTL. The RTL already does what the interface specification now says, and the tests in their rows check it. F4,
F5 and F9 concern the layout ECO and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - After a trip and a CLEAR ``spot_done`` is still high. An ARM's key word moves in the cycle after a frame
       end, and ``spot_ack`` rises in the same cycle. Read as written, the ack was held for that frame's add and
       judged armed when it took effect, so the new run moved to ``START_SPOT`` + 1 and spot s was checked
       against the dose of s + 1.
     - serious
     - None in the RTL, which holds an ack only while armed, so no ack is held across an ARM. The interface
       says so, and gives the cycle in which the ARM is taken (2), the one from which its clear of
       ``spot_done`` shows (3), and the first frame charged (one that ends in cycle 8).
     - Bench run ``spots``: the key word from 8 cycles before a frame end to 2 after, an ack from cycle -1 to 3,
       with ``spot_index``, D of the first charged frame and ACK_ERROR_COUNT. It fails on release 1.1 (an ack
       in cycle 2 is counted) and on an RTL that holds a disarmed ack for its frame's add
       (``spot_index 4, expected 3``).
   * - F2
     - In scan shift the documents put the interlock hold at an output register's input, so ``ilk_active`` and
       ``ilk_cause[4]`` would carry chain data at the ports.
     - serious
     - None in the RTL, which applies ``test_mode`` after the output registers (``ilk_active`` is the register
       OR ``test_mode``, ``ilk_cause[4]`` likewise, and so are the port reset terms). The interface says so, and
       that the other ``clk`` outputs carry chain data in shift.
     - The scan shift simulation checks ``ilk_active`` and ``ilk_cause[4]`` in every shift cycle
       (``make scan-sim``), on the ECO'd layout.
   * - F3
     - ``rst_n`` held through the whole session, the last unload leaving the reset synchroniser released and the
       tracker armed, ``clk`` stopped while the IR leaves SCAN_MODE: no reset is ever applied, since a shifting
       flop ignores its reset, and ``ilk_active`` can be 0 with no plan. ``trst_n`` before ``rst_n`` after a
       capture does the same.
     - serious
     - The interface gives the complete exit: ``scan_en`` low, ``rst_n`` asserted, the IR leaves SCAN_MODE,
       then ``rst_n`` held for at least 32 ``clk`` cycles with ``clk`` running. ``trst_n`` is asserted under
       SCAN_MODE only with ``rst_n`` asserted.
     - The four-state reset simulation of the routed netlist runs the exit: ``rst_n`` asserted, the IR back to
       IDCODE, ``rst_n`` held for its minimum length after that (``make reset-sim``). The forbidden order is
       not simulated.
   * - F4
     - The ECO clocked a new register from the nearest leaf of the ``clk`` tree, which near the tracker is
       likely behind a clock gate, so ``ack_ready`` would sample ``spot_done`` only in the gate's open cycles.
       The leaf could also be full or on the macros' early branch.
     - serious
     - A new flop takes the clock leaf of the chain flop that it is stitched next to, of the same clock source,
       stands beside that leaf's buffer, and the record lists its clock path.
     - The scan shift simulation and sign-off's fanout and hold checks on the ECO'd layout.
   * - F5
     - A stuck-at-1 on the AND's ``test_mode`` input passes every flush and capture, and in service a
       ``scan_en`` pulse would shift the chains again.
     - minor
     - The integration notes ask for a functional pattern with ``scan_en`` pulsed outside SCAN_MODE, which finds
       a stuck-at-1 on the AND's ``test_mode`` input.
     - The netlist pulse simulation of the ECO'd layout.
   * - F6
     - With ``spot_done`` 1 and ``spot_index`` 7 after a trip and a CLEAR, a stream error in cycle -1 or 0 of
       an ARM refuses it, but the documents did not say in which cycle the ARM is taken, so whether the ports
       keep 7 and 1 or show the load's values was open.
     - minor
     - The interface says the ARM is taken in cycle 2, on the streams as presented up to cycle 0, and that a
       refusal there changes nothing. An error in cycles 1 to 6 refuses it during the load, with the load's
       values kept.
     - Bench run ``arming``, with an error in each cycle from -1 to 8: the reply, ``ilk_active``, ``ilk_cause``
       and ``spot_index`` (unchanged for -1 and 0, ``START_SPOT`` for 1 to 6).
   * - F7
     - A trip shows in cycle p and an ack arrives in cycle p - 1, p or p + 1. The documents did not say in
       which cycle the armed state judges the ack, so the spot could end at 5 or 6, and after a disarmed ack the
       ports show spot 5 with ``spot_done`` low.
     - minor
     - The interface takes the armed state of the cycle after the ack, as ``ilk_cause[3]`` shows it, and gives
       the outcome for each cycle around a trip. ``spot_done`` is specified as done and not acked. A disarmed
       ack does not advance the spot, since the next ARM sets it from ``START_SPOT``, and each record carries
       ``spot_done`` after its frame's dose.
     - Bench run ``spots``: acks from p - 2 to p + 2 around an overdose of a done spot, an overdose that raises
       ``spot_done``, a position trip and a fault, with STATUS and ACK_ERROR_COUNT. It fails on release 1.1,
       on an RTL that judges the armed state in the ack's own cycle (p - 1 advances the spot) and on one that
       applies a held ack after its frame's tripping add.
   * - F8
     - FRAME_COUNT read after a BIST run with the streams running could be 10 or 0, and a frame end in the
       cycles before the start could count or not. A held ack whose add falls in the run had no outcome.
     - minor
     - The interface says the start clears FRAME_COUNT in either order against a frame end, that the run's
       ignored frames are not counted, and that a held ack ends as a disarmed ack at the start.
     - Bench run ``bist``: FRAME_COUNT 0 right after a run with the streams running, and the count and record
       numbers after a run with the streams stopped. A start placed at each cycle around a frame end, and a
       held ack across a start, are not run.
   * - F9
     - The ECO method moved only D pins while its estimate counted two gate enables of the tracker, copied
       whole cones although the estimate reused release 1.1's nets, and left out the chain description.
     - minor
     - The plan's ECO method names the gate enables and the reuse of release 1.1's nets, and the estimate is
       made on the final patch.
     - The ECO's frozen figures in its run record.

Seventh round
-------------

The seventh round read the plan's section Release 2.0 with the requirements and the interface specification only.
Several of its failing cases are estimates from the plan's own figures. The plan answers each row in that
section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - A metal-only ECO of release 1.2's size leaves the old cones' cells without a load and connects spares to
       logic, so the unloaded-cell check fails on both, and a long new net into a small spare input can break the
       antenna rule with no diode in the groups.
     - serious
     - The ECO writes a list of the spares it connects and the cells it retires, with their inputs tied again, and
       the unloaded-cell check reads it. Antennas on new nets are repaired by a jump to a higher metal near the input
       (plan, Spare cells).
     - Not run in this release: no metal-only ECO was made. The unloaded-cell check and its two bad inputs (a cell
       that drives nothing, a spare with an input taken from logic) run in make signoff.
   * - V2
     - A spare flop put into an 874-flop chain makes 875 against 873, keeps its spare name so the balance check
       leaves it out, may cross two distant branches with no latch in the group, and needs a scan enable from a leaf
       that may be full.
     - serious
     - The ECO inserts a spare flop into the shortest chain of its own quadrant, judged by clock path, takes the scan
       enable through a spare buffer where the leaf is full, and traces the chain description again. The balance
       check leaves out only spare flops whose output drives nothing. The scan wiring margin is given in the run
       record.
     - The chain balance check on the final layout (make signoff), with its bad input. A trial ECO that uses a spare
       flop is not run.
   * - V3
     - A spare flop's reset tied low holds it in reset, and the groups have no logic 1 to release it or to use a
       NAND2 or XOR2 as an inverter. The interface says every clk flop is on a chain.
     - moderate
     - Each group has one sg13g2_tiehi, which ties the flop's reset high and gives an ECO a 1. The interface
       specification excepts the spare flops from the chains.
     - The unloaded-cell check reads the ties of every group, the spare check every group's cells, and the four-state
       reset simulation runs with the spares in the netlist.
   * - V4
     - 45 of release 1.2's 258 cone cells find no spare of their kind within 100 um, all at the spot-dose sum under
       the dose history macro, the likeliest place of a future ECO.
     - moderate
     - Accepted: the halo there leaves few free sites, and dense groups already line it. The targets are a group
       within 100 um of every tracker and packet register and every group complete, and the matching is reported for
       the new layout.
     - The spare check (make signoff) and the matching in the runs record of the spare cells.
   * - V5
     - Grid points inside the history and plan macros move to their halos, the SRAM pin edges, where routed tiles
       were at 81%.
     - moderate
     - Points moved out of a macro land outside its halo, which stays free of cells. The densest tile along each pin
       edge is reported with and without the spares.
     - Runs record of the spare cells and placement room.
   * - V6
     - The insertion stages as written add to 1.91 ns at their upper ends, and the latest root sets the mean, so 1.75
       ns is missed, and the number of delay cells a root may take is not bounded.
     - moderate
     - The plan's derivation takes the latest root's path (1.76 to 1.91 ns), states the expected miss, and the clock
       report lists each root's delay cells.
     - Clock report of the closing run, routed and extracted, at the slow corner.
   * - V7
     - Two roots can end 0.13 ns apart after routing and each root's spread adds half of itself, so the skew over
       every clk flop is 0.19 to 0.28 ns by the plan's own numbers, against 0.15 ns, and whether spare flops count
       was not stated.
     - serious
     - The target stands and the derivation says what reaches it. Spare flops have their clocks tied and are no
       sinks of the tree, so the skew is taken over the design's flops, and the clock report gives it for gated
       and free flops apart too.
     - Clock report of the closing run at both corners.
   * - V8
     - With a faster flop tree the macro branch could no longer reach an advance of 0.8 ns, since series buffers only
       delay it.
     - moderate
     - The macro branch keeps its own drivers from the port, and the advance is read routed at both corners. The
       trial layouts gave 0.79 to 0.90 ns routed at the slow corner.
     - Clock report of the closing run (macro advance and hold at the macro inputs) and sign-off hold.
   * - V9
     - A deep gate's root hangs on its quadrant buffer, which then drives a fifth long wire, the case that gave 0.3
       to 0.65 ns of slew, and the rule picks more than one gate.
     - moderate
     - The plan states the rule (the deepest gate and those within one stage of it) and that the slew check reads
       every pin of those roots.
     - Clock slew check in every mode at both corners (make signoff).
   * - V10
     - Regions of one quadrant are balanced only to the skew, so a chain link between two regions of a quadrant has
       no latch, and no check compares latches with clock paths.
     - moderate
     - Shift runs at 40 ns, so a link inside a quadrant needs no latch, and hold repair in shift covers it. Sign-off
       times shift-mode hold at the fast corner on every chain link.
     - Sign-off slack in shift mode at the fast corner, closing run. No project check of latches against clock paths
       is written.
   * - V11
     - Release 1.2's open items (an error in cycle 7 or 8 after an ARM's key word, the scan exit left to procedure)
       pass through release 2.0, the cheap moment to change the RTL.
     - moderate
     - Recorded in the plan as left for a metal-only ECO on the spares, since release 2.0 does not change the
       function.
     - README, Open.
   * - V12
     - The single-fanout causes leave out the deep gates' roots and spare flops as single-register leaves, the
       designed chain of region buffer, delay cells and tap is four cells, and the slew limit names only the SRAMs'
       fast-corner allowance and not which clocks it covers.
     - minor
     - The plan lists five causes with the designed chain of up to five, gives the SRAMs' clock pin limits at both
       corners and names clk and tck in every mode.
     - Clock report and clock slew check of the closing run.
   * - V13
     - The ECO's cells were counted as 238 + 1 + 122 against 358, the cell area and utilization statements
       contradicted each other, the 67% stop runs before the spares exist, and the spares had no written reason
       against the rule that every cell serves the function.
     - minor
     - The counts are corrected (13 unread cells removed, 11 repair cells), each area figure says what it includes,
       the utilization check on the final layout holds the ceiling, and the plan gives the spares' reason.
     - Utilization check and the README's target table, closing run.

Eighth round
------------

The eighth round read the plan's section Release 2.1 with the requirements, the interface specification and the
release's RTL patch, and worked the resets, the scan exit and the ARM's load through them cycle by cycle. The
patch agrees with the interface's numbers (not_armed in cycle 11, errors refused up to cycle 8, the first charged
frame ending in cycle 10, a hold of 34 edges or 35), and the rows below are the faults that remain.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - Power-up with ``trst_n`` and ``rst_n`` asserted for 32 cycles and no visit to SCAN_MODE. The synchroniser
       reads 0 after two edges, but ``count`` and ``done`` take no reset, an increment of an unknown value stays
       unknown and only ``test_seen`` clears them. ``hold``, ``rst`` and ``port_rst`` are therefore unknown after
       ``rst_n`` is released, and stay so. A simulation of ``bsm_scan_exit`` alone showed ``done`` and ``hold``
       unknown after 40 edges. The four-state reset simulation, which starts from power-up, and the netlist BIST
       run then see every control output unknown. Silicon leaves the hold within 34 edges.
     - serious
     - ``done`` is also set while the ``rst_n`` synchroniser asserts (a NAND2 and an inverter ahead of its
       AOI21), so the power-up hold ends with the first reset by ``rst_n``. A reset by ``rst_n`` during an exit
       ends the count, and the block then leaves reset with ``rst_n``'s own release.
     - The four-state reset simulation of the ECO's routed netlist from power-up: control outputs known, 0 unknown
       samples. The four-state bench on the patched RTL, all 11 runs.
   * - W2
     - The last unload leaves the tracker's ``active`` register at 0 (a flush of zeros does), ``rst_n`` is high,
       and the IR leaves SCAN_MODE by Update-IR or ``trst_n``. ``ilk_active`` is the OR of ``active``,
       ``test_mode`` and ``port_rst``. The ``test_mode`` term falls through its own buffered net, while
       ``port_rst`` rises only after the new buf_4 copy of about 300 um, the OAI21 and inverter at the root,
       ``rebuffer37202`` and the inv_8 and tree behind it. ``ilk_active`` is 0 for the difference, some tenths of
       a ns, and in that window ``ilk_cause[4]`` is already 0 while the other cause bits and ``spot_done`` show
       chain data. Under release 2.0's exit ``rst_n`` was asserted, so ``port_rst`` was already 1.
     - serious
     - The port gates take ``pending = test_seen || !done``, which is 1 from the second ``clk`` edge under
       SCAN_MODE to the end of the count and does not depend on ``test_mode``. The ports are therefore closed
       before ``test_mode`` falls and stay closed, and nothing at a port changes at the fall. The block's reset
       keeps the hold behind ``test_mode``, so capture is unchanged.
     - Bench run ``jtag`` (ports as in reset from the second edge under SCAN_MODE through the hold, three exits)
       and the two exits of the netlist reset simulation, both at ``clk`` edges. A timed simulation with
       extracted delays was not run.
   * - W3
     - The section names two netlist runs for the hold and none for the load tail. No run offers a header at edges
       35 and 36 after the fall, places the fall at each phase of ``clk`` (34 and 35 edges), asserts or releases
       ``rst_n`` at each edge of the hold, starts the hold in mid-packet, mid-load or mid-BIST, or starts from a
       random state, all of which the requirements ask of every reset. Nothing shows an error in cycle 7 or 8 now
       refused, one in cycle 9 or 10 tripping, test mode or a BIST start in cycles 9 and 10, frames ending in
       cycles 9 and 10, or acks in cycles 9 to 11. Mutants and coverage of ``bsm_scan_exit`` need a bench that
       leaves SCAN_MODE.
     - serious
     - The bench patch adds the cases: errors at cycles -1 to 10 after the key word, the charged frame from cycle
       10, exits by an instruction load, by ``trst_n`` at a random point of a ``clk`` cycle and with ``rst_n``
       during the hold, a register read in the first cycle after the hold, then a reload and an ARM. Test mode and
       a BIST start in cycles 9 and 10, the fall at every ``clk`` phase and a start from a random state are not
       run.
     - Bench runs ``arming``, ``spots`` and ``jtag`` on the patched RTL, each failing on release 2.0's RTL;
       mutant draws over the patched RTL (mutant 16 of the draw, in the hold, is caught by ``jtag``).
   * - W4
     - Every scan pattern holds ``test_mode`` at 1, so the hold's eight flops and gates are never observed, and
       the two load tail flops are off the chains. ``done`` stuck at 1 or ``test_seen`` stuck at 0 removes the
       scan exit reset and passes every pattern and BIST, and the die behaves as release 2.0.
       ``load_tail[1]`` stuck at 1 ends the load in cycle 3, arms the monitor in cycle 4 before the current entry
       (cycle 5) and the limit (cycle 8) are in, and refuses no error after cycle 1. The requirements ask for full
       scan.
     - serious
     - The ten flops stay off the chains (plan, Spare flops). The integration notes add two functional patterns
       for the chip's test program, an exit with ``rst_n`` high after an armed load with the ports read for 35
       cycles, and an ARM with an error in cycle 8. The README lists the ten flops against full scan.
     - None in the block's own runs; the patterns are for the chip's tester.
   * - W5
     - ``clk`` stopped, SCAN_MODE loaded, one ``clk`` pulse (a one-bit shift or a lone capture), then the IR leaves
       SCAN_MODE with ``clk`` still stopped. ``meta`` is 1, ``test_seen`` 0 and ``done`` 1, so the hold is 0 and
       ``ilk_active`` follows the ``active`` register that the pulse loaded from the chain for as long as ``clk``
       stays stopped. When ``clk`` runs, its first edge is a functional edge from the chain state and the hold
       covers edges 2 to 34. Two pulses whose first falls within a setup time of ``test_mode``'s rise do the same.
       The interface says that two edges arm the hold, which any shift gives, and that a visit without edges
       changes nothing.
     - minor
     - The interface specification says that a visit with fewer than two ``clk`` edges arms no hold, and that
       a single capture edge then leaves its result in the registers unless ``rst_n`` resets them.
     - Not simulated.
   * - W6
     - Step 3 of the exit runs ``clk`` for 34 cycles before the first transfer, but the hold lasts 35 edges when
       the fall comes within a setup time of an edge, which a tester cannot avoid, since ``test_mode`` falls on
       ``tck``. A ``spot_ack`` that rises at edge 35 is then lost, since ``ack_port`` is reset to 1 and sees no
       edge, and a header there is not taken. The ways out of SCAN_MODE are given as an instruction load and
       ``trst_n``, and Test-Logic-Reset by five ``tck`` with ``tms`` high is left out.
     - minor
     - Step 3 of the exit asks for 35 cycles before the first transfer, ack edge or BIST start, and the ways
       out include five ``tck`` with ``tms`` high.
     - Bench run ``jtag``: the ports as in reset through 34 edges after the fall, and a read in the first cycle
       after. An ack at edges 34 to 36 is not run.
   * - W7
     - At the 25 MHz scan rate the IR leaves SCAN_MODE by a load of BIST, and the shortest data scan writes
       ``start`` at Update-DR 23 ``tck`` (1.15 us) later, inside the hold of 34 edges (1.36 us). The start
       synchroniser is held at 1, so the rise is never seen, and the register reads done 0 and every fail bit set
       for a good die. A start written with ``clk`` stopped is lost the same way. With ``clk`` stopped after the
       exit, Capture-DR returns done and the fail bits as the last unload left them, possibly done with no fail.
       The requests table has no row for the TAP against the hold.
     - minor
     - Step 3 of the exit keeps a BIST start 35 cycles after the fall.
     - Not simulated.
   * - W8
     - The sign-off configuration declares ``u_tap*instruction`` a static crossing and the constraints bound it by
       one ``clk`` period, both because ``test_mode`` changes only while the chip holds ``rst_n`` asserted. Release
       2.1 lets it fall with ``rst_n`` high and relies on that fall, which reaches every ``clk`` register's next
       state through the reset tree and enters a new synchroniser. The ECO's sign-off would pass both crossings as
       static, with a reason that no longer holds.
     - minor
     - The constraints' comment now gives release 2.1's reason. The ECO's configuration rewrites the static
       entry's reason and adds the hold's two flops to the BIST start synchroniser's ``gated_by``, since the
       block's reset that clears it now takes them.
     - Sign-off's crossing check on the ECO's layout: 16 of 16 items passed (trial run and the closing run).
   * - W9
     - The two spare buf_4 do not keep the subtree balanced. The north one drives about 480 um and the north
       branch, the south one some 18 um and a short branch, so the north half moves later against the south half
       by the load-dependent part of a buf_4 delay, where release 2.0 had only the wire's 15 ps. Every register of
       the subtree also moves one buffer later against the rest, so hold into it gets worse with no delay cell to
       add, and the gated skew (0.359 ns, missed) grows. The north spare breaks the section's own rule of 200 um a
       spare, and the section speaks of one pin over the limit and then of three.
     - minor
     - The spare buffers are dropped, and so is the wider spacing that replaced them: three times the spacing ended
       4 ps over the limit once filled and, in a later attempt, moved the subtree enough to take hold into one of
       its registers to -0.088 ns (plan, Clock slew). The ECO leaves the subtree as release 2.0 built it, and the
       slew miss of 0.318 ns stays listed. The section's count of pins over the limit is corrected to three.
     - Clock slew check in every mode at both corners on the ECO's layout, the clock report, sign-off's hold.
   * - W10
     - The section prices the roots at an OAI21 and an inverter (about 0.15 ns), but the path that releases the
       hold starts at ``done`` and passes its inverter and the NOR2 of ``!test_seen && done`` first, from groups up
       to 100 um away, ahead of ``rebuffer25931`` and the whole reset tree. Release 2.0's slack on that tree is not
       given, and nothing can be resized. ``test_seen`` drives seven inputs over up to eight groups, beyond the
       200 um limit, and ``meta`` drives ``test_seen`` across two groups with no logic between.
     - minor
     - A first trial missed setup by 0.216 ns from ``test_seen`` through the reset tree. The synchroniser's second
       stage, done, the gate between them and the block's root now take the group beside the root, and the
       counter's clear takes ``test_seen`` through a buffer of its own. The link between the synchroniser's two
       flops shares one leaf.
     - Sign-off's slack on the ECO's layout: worst setup +0.628 ns at the slow corner, worst hold +0.064 ns at
       the fast corner (trial run eco21-3), and the closing run.
   * - W11
     - The instruction register is cleared only by ``trst_n`` and Test-Logic-Reset. A chip that leaves ``trst_n``
       high at power-up can start with SCAN_MODE in the IR. The block then runs with ``test_mode`` high, takes
       tables and refuses ARM, and the first TAP reset clears the ``clk`` domain for 34 cycles with the valid bits
       just loaded. In release 2.0 that reset left the tables valid.
     - minor
     - Section TAP of the interface specification asks for ``trst_n`` at power-up.
     - None needed.

Ninth round
-----------

The ninth round read the plan's section Release 3.0 with the requirements and the interface specification only,
before the layout work of release 3.0, and worked the scan exit cycle by cycle and the clock rule, the balance and
the spares by their numbers, with the kit's Liberty for cell delays and slews. It found the normal exit sound (34
edges, or 35 with the fall in the synchroniser's setup window, whatever a shift leaves), ``rst_n`` during the hold
as specified and the chain arithmetic right (14,005 less 16 is 13,989, or 11 chains of 874 and 5 of 875). The
rows below are its findings, with what release 3.0 did about each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - X1
     - The rule aims at 0.25 ns at the slow corner, but sign-off holds register clock pins to 150 ps at the
       typical corner, and the cells' slow to typical ratio is about 1.54: 0.25 ns slow reads about 0.162 ns
       typical. A clock gate at its 150 um length reads about 0.243 ns slow, 0.157 ns typical.
     - serious
     - The aim is now 0.22 ns, derived bin by bin (plan, Clock slew). Register clock pins sit on the builder's
       leaves, which stayed at 0.190 ns or less at the slow corner on the first layout; the rule only makes
       drivers stronger. Sign-off's clocks check reads the typical corner.
     - Sign-off's clocks check on every layout of the release (40 of 40 on the first layout with the rule and on
       the balanced trial layout); the project's clock slew check at the slow and fast corners.
   * - X2
     - One ``clk`` edge under SCAN_MODE: ``meta`` takes 1, ``test_seen`` stays 0 and ``done`` 1, so at the fall
       there is no hold and the ports show that edge's state; at the first edge after the fall ``test_seen``
       takes 1, and the hold runs from the second edge to the 34th. The interface specification said such a visit
       arms no hold.
     - moderate
     - The interface specification (Resets) now gives this trace; the RTL is release 2.1's and unchanged.
     - ``exit-sdf-sim`` runs a visit with a single ``clk`` edge on the routed netlist with extracted delays (run
       record of the exit tests of release 3.0).
   * - X3
     - The interface specification listed ten ``clk`` flops off the chains, among them the counter, ``done``
       and the load tail, which the plan puts on them; a scan test written from it would expect other chains.
     - moderate
     - The interface specification (Resets, Changes in release 3.0) lists the two synchroniser stages, the TAP's
       14 flops and the unused spares as the only flops off the chains.
     - Chain description of the hand-off; the scan simulation shifts every chain flop.
   * - X4
     - The ``test_mode`` crossing is bounded by one ``clk`` period with no hold check. If the port closure let go
       at the second edge after the fall, a port register that missed the reset at the first edge could show a
       functional value for a cycle. A fall by ``trst_n`` passes the IR's asynchronous clear, which a constraint
       from the IR's flops does not cover.
     - moderate
     - No change: the ports are closed by ``pending``, a flop output that stays 1 until ``done`` rises 34 edges
       after the fall, and ``rst`` stays 1 for the same edges, so a register that misses the first reset edge
       takes the next. The plan (Scan exit in the mainline RTL) now gives this reason, and says that a fall by
       ``trst_n`` is absorbed the same way.
     - Exit tests at phases across a ``clk`` period and with ``trst_n``; the netlist reset simulation's exits.
   * - X5
     - Ten phases 0.78 ns apart hit the synchroniser's window about one time in five, and a four-state simulator
       gives X or the new value there, never the 35-edge outcome. ``clk`` stopped across the fall is not run.
     - moderate
     - The phase test accepts 34 or 35 edges with the ports closed throughout, and the exits also run with ``clk``
       stopped across the fall, with a single edge under SCAN_MODE and straight after a shift (plan, Tests).
     - ``exit-phase-sim`` (40 phases, 0.195 ns apart, 34 or 35 edges accepted at the port) and ``exit-sdf-sim``
       (clk stopped across the fall, a single edge, no capture after the fill), run record of the exit tests.
   * - X6
     - The smallest delay cell adds about 0.234 ns at the slow corner, more than most early leaves lack, and a
       leaf made later loses about 0.108 ns of hold at the fast corner on every path it captures, over the 0.05 ns
       margin, with no repair after the stage. Larger drivers change their siblings' latencies.
     - serious
     - The balance takes a buffer where a smaller step fits, takes a change back where the paths through the
       changed register fall under its guard's margins with the touched nets extracted, and ends with hold
       buffers on the data paths under 0.07 ns; the layout's sign-off slack, clocks and clock slew checks judge
       the result (plan, Skew and insertion). The first balanced layout, without the hold buffers, read hold at
       +0.022 ns in sign-off, which the finding foresaw.
     - Run record of the post-route balance (trials bal30-1 to bal30-4); sign-off's slack and the clock report
       on the closing layout.
   * - X7
     - The balance can only raise the mean insertion, so it is no attempt at 1.75 ns; a tree of fanout 16 would be
       one level shallower.
     - moderate
     - The kit's Liberty limits fanout to 8 and sign-off's electrical check holds it, so a fanout of 16 is barred.
       The balance also speeds late leaves by their drivers. The plan states the depth that sets insertion, and
       the miss stays listed with its figures before and after.
     - Clock report on the closing layout.
   * - X8
     - The table's lengths did not follow its own definition (buf_2 read 0.208 ns to 400 um, buf_4 0.236 ns to
       900 um, against limits of 300 and 700), buf_8 and buf_16 rested on one point each, the worked case put a
       buf_8 below the taps against section What stays, and no action was given over 1,900 um.
     - minor
     - One method now gives every row: 50 um bins, the last bin at or under 0.22 ns, and a straight-line fit for
       buf_8 and buf_16. The builder's cell list stays, and the rule may place larger buffers. The nets priced
       over 1,900 um are the top's and two taps', named in the log and read by the check.
     - Clock net table of the first layout (run record of the clock slew rule).
   * - X9
     - A synchroniser stage stuck at 0 is seen by scan (the counter captures its count plus one), while stuck at 1
       is not; with ``done`` left at 0 by the chains, stuck at 0 only shortens the hold, so three random exits
       miss it one time in eight unless the length is checked; ``done``'s set terms stuck at 1 end the hold at
       the third edge and escape scan and every functional test.
     - moderate
     - The plan (Scan) now says which faults each test sees. The exit tests and the netlist reset simulation check
       the hold's length in every exit, and the integration notes give an exit pattern for the tester that reads
       the ports for 36 cycles.
     - Netlist reset simulation and the exit tests; the tester pattern is for the chip's test program.
   * - X10
     - 26,176 excepted endpoints exceed the 14,005 registers, so they are not the reset tree's fan-out of
       registers; the macros' enables come from registers, so an access set up by the last unload still happens at
       the first edge after the fall.
     - minor
     - The plan says what sign-off counts and drops the claim about macro writes: SCAN_MODE leaves the memories
       undefined, and the tables are loaded again after it.
     - The closing run (signoff-12) counts 26,198 excepted endpoints (release 2.1: 26,176); what the count holds
       besides the registers' data pins was not broken down.
   * - X11
     - With four lockup latches among 13,989 elements, chain lengths within one flop hold only if the latches sit on
       the longer chains.
     - minor
     - Lengths are counted in flops, 874 or 875, and the chain balance check counts flops; a chain's shift length
       is its flops and latches.
     - Chain balance check.
   * - X12
     - For a new placement "the place a cell wanted" is undefined; spare flops stay off the chains, so an ECO that
       uses one breaks full scan again; the 67% ceiling is not in the requirements, and post-route cells are not
       counted.
     - minor
     - The wanted place is where the cone's registers stand in release 3.0's placement. A used spare flop goes on a
       chain or is listed. The ceiling is the plan's since release 2.0 (66% at freeze, the spares within one
       point more); the utilization check reads the final layout, every cell included.
     - Run record of the spares; the utilization and spare checks on the closing layout.
