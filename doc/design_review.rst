Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it.
A second round worked further cases through the plan and the requirements. Each finding below has its failing
case, its severity, the fix or the reason for none, and the test or run that covers it. Runs of the top-level
bench are named by their ``+test`` argument.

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
