Ebetsu-BSM plan
===============

Ebetsu-BSM is the beam safety monitor of one nozzle of a particle-therapy system. It corrects six chamber
streams, fits the beam position and width on the four strip planes in every frame, sums the two pad planes into
frame dose, follows the treatment plan spot by spot and raises the interlock when dose, position or width leave
the plan, or when it can no longer measure. It is one flat block, ``bsm``, on IHP SG13G2 with 17 single-port
SRAMs, clocked at 128 MHz, with full scan on 16 chains, memory BIST and an IEEE 1149.1 TAP. This plan is the
specification of the architecture. What is seen at the ports and registers is in the interface specification.

Data flow
---------

Each stream brings one 20-bit sample every other cycle, so a frame of 256 channels takes 512 cycles and all six
streams run in lockstep.

- ``bsm_correction`` (one per stream) registers the port, carries the sample over two transport stages,
  subtracts the pedestal and multiplies by the gain in two stages. Its 256x32 calibration SRAM is read one
  channel ahead, so the read adds no latency. The output is a 24-bit signed sample that is never clamped, since
  clamping turns pedestal noise into a positive offset in every sum (R4). The unit also holds the stream
  checker.
- ``bsm_frame_buffer`` (one per strip plane) packs two strips into a 48-bit word and writes it into its
  RM_IHPSG13_1P_256x48 macros, where the fit lanes read it back.
- ``bsm_fit_engine`` with ``bsm_fit_lane`` (L lanes per plane) runs the three weighted-moment passes and gives
  mean, width and flags for each frame. Section Fit engine gives the method and the arithmetic.
- ``bsm_dose`` sums each pad plane into a 32-bit frame sum and adds the two into the 33-bit frame dose.
- ``bsm_tracker`` holds the spot state, reads the plan SRAM, adds the frame dose into the 48-bit spot dose,
  compares it against the plan dose and the overdose limit in the same cycle, checks each fit against its own
  frame's spot entry, drives the interlock and the spot handshake and logs fits and dose into the two history
  SRAMs.
- ``bsm_packet`` decodes the command stream, keeps the registers and the table valid bits, writes calibration
  and plan, reads registers and history and sends one reply per packet.
- ``bsm_result`` forms a five-word record a frame into a FIFO of four records on the 64-bit result stream.
- ``bsm_bist`` with one ``bsm_bist_collar`` per macro runs March C- on every macro at once.
- ``bsm_tap`` is the 1149.1 controller with the IDCODE, BYPASS, SCAN_MODE and BIST instructions.
- The wrappers ``bsm_sram_256x32``, ``bsm_sram_256x48`` and ``bsm_sram_512x64`` tie A_DLY, A_BM and A_BIST_BM
  high and put A_CLK and A_BIST_CLK on one clock. ``bsm_clock_gate`` is sg13g2_slgcp_1 with its test enable on
  ``scan_en``. ``bsm_sync`` is a two-flop synchroniser and ``bsm_reset_sync`` synchronises ``rst_n``.

Memories
~~~~~~~~

=================================  =====  =========================================  ===========
macro                              count  use                                        area (mm2)
=================================  =====  =========================================  ===========
RM_IHPSG13_1P_256x32_c2_bm_bist    6      calibration, one per stream                0.297
RM_IHPSG13_1P_256x48_c2_bm_bist    4M     frame buffers, M per strip plane           0.567 (M=2)
RM_IHPSG13_1P_512x64_c2_bm_bist    3      plan, fit history, dose history            0.450
=================================  =====  =========================================  ===========

M is max(2, ceil(L/2)), so L from 2 to 4 gives 17 macros and 1.314 mm2, and L of 5 or 6 gives 21 (R14). The BIST
register, the collars and the fail bits are sized from the same parameter.

Latency and throughput
----------------------

A fit must end within 512 cycles of its frame's last sample, so that the ping-pong buffer is free when the next
frame but one begins, and the interlock must follow within 400 cycles. The overdose and fault paths have 12
cycles. Each path is counted as the interface specification gives (section Latency).

===================================================  ================================================  =====  =====
path                                                 stages (cycles)                                   total  limit
===================================================  ================================================  =====  =====
last pad sample to ``ilk_active`` and ``spot_done``  port 1, transport 2, subtract 1, multiply 2,      10     12
                                                     frame sum 1, pad add 1, spot dose and compare 1,
                                                     output 1
last strip sample to ``ilk_active``, L = 2           see section Fit engine                            369    400
stream error to ``ilk_active``                       port 1, checker 1, output 1                       3      12
===================================================  ================================================  =====  =====

The bench measures these and the frame interval of the sustained workload. Its FIGURE lines count the first two
paths from the edge that takes the last sample, one cycle later than the count above, and so read 9 and 368.

Fit engine
----------

Each strip plane has one ``bsm_frame_buffer`` and one ``bsm_fit_engine`` with L ``bsm_fit_lane`` instances. The
engine fits a frame in three moment passes while the next frame is written into the other half of the buffer.
Pass 1 reads all 256 strips without a weight. Passes 2 and 3 read a 48-strip window around the previous mean and
weight each strip with a Gaussian of the previous width. After each weighted pass we remove the weight and the
window cut analytically, so that the result is the width and mean of the beam itself. The reference model is
bit-exact to the RTL at every L from 2 to 6, and the unit testbench of the fit checks
every fit against it.

Method
~~~~~~

Strip x has its centre at x + 0.5. The moments are taken about a centre strip c, which is 128 in pass 1 and the
window centre in passes 2 and 3, with r = x - c:

- S0 = sum(w q), S1 = sum(w q r), S2 = sum(w q r^2)
- mean = c + 0.5 + S1/S0, measured variance v = S2/S0 - (S1/S0)^2

Summing about the centre keeps S1/S0 small, so the square that is subtracted loses no precision.

Pass 1 uses w = 1. It gives beam_on (S0 >= ``BEAM_ON_THRESHOLD``), the first mean and a variance that only seeds
pass 2. If that variance is not positive, pass 2 starts from ``START_WIDTH`` squared instead. A frame with S0 = 0
and a threshold of 0 is bad, so that nothing is divided by zero.

The weighted passes use w = exp(-t^2/2) with t = (x + 0.5 - mg)/g, where mg and g^2 are the previous mean and
variance. A beam of variance s^2 seen through this weight has the variance sw^2 = s^2 g^2/(s^2 + g^2) and the mean
mw = m - (mw - mg) s^2/g^2. With k = sw^2/(g^2 - sw^2) = s^2/g^2 we get:

- s^2 = sw^2 (1 + k)
- m = mw + (mw - mg) k

The window holds 48 strips, so a wide weighted profile loses its tails. For a Gaussian of deviation sigma cut
symmetrically at +-24 strips the measured variance is sigma^2 (1 - 2 a phi(a)/erf(a/sqrt 2)) with a = 24/sigma, and
a mean offset from the window centre is reduced by the same factor. We store the inverse of that factor as a gain G
on the measured variance v, in 39 entries G[i] = round(16384 sigma^2/v) at v = 4i strips^2 (i = 0 to 38), with
linear interpolation between entries. The gain multiplies the measured variance and the mean offset from the window
centre before the weight is removed. Above 152 strips^2 (a weighted deviation of about 18 strips, a beam of about
26 strips) the correction is no longer reliable and the fit sets ``sat``. A beam of 30 strips and a flat plane both
give sat.

The strips integrate the beam, which adds 1/12 strip^2 to every variance (Sheppard's correction). We subtract it
once, from the final variance only, because the weight of the next pass sees the integrated profile.

Result rules, in the order the engine meets them:

- pass 1 S0 below the threshold: beam_on 0, mean and width 0, no weighted pass
- pass 1 S0 not positive: bad
- weighted S0 not positive or below a quarter of the threshold times 2^12 (``BEAM_ON_THRESHOLD`` x 2^10,
  exactly): bad, since a weighted pass keeps about 0.7 of a narrow beam's charge and a split beam leaves its
  window nearly empty
- weighted measured variance not positive: bad
- measured variance 152 strips^2 or more, g^2 - sw^2 not positive, or k of 64 or more: sat
- otherwise mean and width of pass 3

A bad fit reports mean and width 0. A sat fit reports the weighted window mean of that pass
(c + 0.5 + S1/S0, rounded) and width 0xFFFF, and stops there.

Moment accumulation
~~~~~~~~~~~~~~~~~~~

The lanes form only the weighted charge p = w q. The engine reads the groups of a pass from the top down and
keeps three accumulators A, B and C, which hold the sums of p, p o and p o^2 with o the distance of each strip
above lane 0 of the group read last. A new group moves every strip read before it L strips further away, so each
group updates them with its lane sums P = sum(p), Q = sum(j p) and R = sum(j^2 p) over the lanes j:

- A = A + P
- B = B + L A + Q
- C = C + 2L B + L^2 A + R

using the values of A and B before the update. With two lanes Q and R are the same sum. When the pass ends, the
reference is moved up from lane 0 of the lowest group, by d = -128 strips in pass 1 onto the centre and by d = -24
in the window onto c - u (section Number formats): B = B + d A and C = C + 2d B + d^2 A. We do this through the same adders in steps of a power of two,
one step of -128 in pass 1 and steps of -16 and -8 in the window. This replaces the r and r^2 multipliers of every
lane by three adders in the engine.

The accumulators are 42, 46 and 50 bits wide and wrap modulo 2^42, 2^46 and 2^50. Wrapping is exact for sums,
differences and constant factors, so the centred sums come out exact whenever they fit. They do: with abs(q) <= 2^23
and w <= 4095, abs(p) < 2^35, and the 48 strips of a window, taken about c - u, have sum(abs(r)) <= 588 and
sum(r^2) <= 9800. That bounds
abs(S0) < 2^41, abs(S1) < 2^45 and abs(S2) < 2^49, and pass 1 stays far below (abs(S2) < 2^44). The model checks these bounds
in every pass.

Frame buffer
~~~~~~~~~~~~

Strip x belongs to lane j = x mod L and group k = x div L. Macro m holds the strips of lanes 2m and 2m+1 of each
group in one 48-bit word, lane 2m in bits 23:0. A word is written with its upper strip, or alone when lane 2m+1 does
not exist (odd L) or x = 255, so with even L one word is written every four cycles. The even strip waits in one
24-bit register.

======  ===========================================  ==============================================
L       macro and address                            a write meets a lane read
======  ===========================================  ==============================================
2       even frames macro 0, odd frames macro 1,     never in normal operation, the write wins if a
        address k (0 to 127)                         fit overruns its frame
3 to 6  macro j/2, address {frame parity, k}         the write wins and every lane waits a cycle
======  ===========================================  ==============================================

Every macro input comes from a command register, and the output register takes A_DOUT with nothing in front of it.
A read requested in cycle n reaches the lanes in cycle n + 3. The buffer accepts a frame from its channel 0 on, so
after a reset nothing is collected until the next ``first``, and the frame is handed to the engine one cycle after
its channel 255. A frame that ends while the engine is busy waits in one slot. Only a broken stream can end two
frames in one fit, and the older waiting frame is then dropped.

Lane pipeline
~~~~~~~~~~~~~

The weight argument e = (256 x + 128 - mg) times the reciprocal width falls by 256 L times the reciprocal from one
group to the next. The engine forms e for lane 0 of the top group digit by digit while it divides out the
reciprocal, one cycle behind the divider, and then lowers it by that step for each group read. Lane j adds
256 j times the reciprocal. Within the window abs(x + 0.5 - mg) stays below 64 strips, so e is the same product that
the model forms.

=====  ===============================================================================
stage  work
=====  ===============================================================================
1      lane argument e, in-window test
2      weight index floor(abs(e) / 2^17), zero from index 136 on
3      weight from the 136-entry table (w = 1 in pass 1, 0 outside the window)
4      strip data, forced to 0 outside the window
5      p = w q (36 bits)
=====  ===============================================================================

The weight table holds round(4096 exp(-t^2/2)) at t = (i + 0.5)/32, limited to 4095, and ends where the weight
rounds to 0 (t of 4.25). A generator writes the weight and cut tables from the model, and a model
test compares them with the RTL. The engine registers the lane sums in the next stage and accumulates in the one
after, so the sums of a pass are complete 8 cycles after its last read in pass 1 and 9 in the window, the
reference shifts included.

Number formats
~~~~~~~~~~~~~~

The engine has one radix-4 divider that divides two numerators by one divisor together, one radix-4 square root
(10 digits, floor) and one signed 27 x 19 multiplier with a latency of 3 cycles. A divide gives
sign(N) min(floor(abs(N) 2^f / D), 4^n - 1) for n digits and sets saturation when the quotient does not fit or D is 0.
Three products have a second operand wider than 19 bits. They are issued as a times (b >> 16) and then a times
the low 16 bits of b, which the multiplier adds to the first product moved up 16 bits, so they take one cycle
more. Shifts right are arithmetic (floor).

The divider takes its operands in the cycle of the start and forms three times the divisor and the overflow
check from registers in the next cycle, so no sum stands between the engine's operand selection and a digit.
Each numerator keeps its quotient twice, as Q and Q - 1, and gives -Q as the complement of Q - 1, so the signed
quotient follows the last digit without a carry chain. The three candidate remainders of a digit are each cut in
three parts of 15 bits, the upper two formed for both borrows. The multiplier recodes b in ten radix-4 digits and
registers the partial products as two carry-save rows; its second stage adds them with the wide-mode term.

Each engine takes BEAM_ON_THRESHOLD into a register of its own, and compares S0 with it in parts while the
reference shifts run, into registers that are joined by a few gates where the pass decides.

===================  ========================================================  =======  ======
quantity             computed as                                               format   digits
===================  ========================================================  =======  ======
w                    weight table                                              Q0.12
S0, S1, S2           accumulators of 42, 46 and 50 bits                        integer
pass 1 mean a1       S1/S0, f = 11                                             Q7.11    9
pass 1 second b1     S2/S0, f = 4                                              Q14.4    9
pass 1 variance      b1 - (a1^2 >> 18)                                         Q14.4
g^2 after pass 1     variance << 12, or START_WIDTH^2                          Q16.16
weight centre mg     (2^18 + 2^10 + a1 + 4) >> 3, limited to 0..65535          Q8.8
g                    floor(sqrt(g^2 << 8))                                     Q8.12    10
1/g                  2^26/g                                                    Q2.14    8
window mean a        S1/S0, f = 16                                             Q10.16   13
window second b      S2/S0, f = 16                                             Q10.16   13
measured variance v  b - (a^2 >> 16)                                           Q.16
cut gain             G[i] + ((G[i+1] - G[i]) ((v >> 2) mod 2^16) >> 16),       Q2.14
                     i = v >> 18
sw^2                 (v gain) >> 14                                            Q.16
window offset        a + 2^15 - 2^16 u, limited to +-(2^26 - 1)                Q.16
mw                   (c << 16) + ((offset gain) >> 14)                         Q8.16
k                    sw^2/(g^2 - sw^2), f = 16                                 Q6.16    11
s^2                  (sw^2 (k + 2^16)) >> 16                                   Q16.16
m                    mw + ((mw - (mg << 8)) k >> 16), difference limited       Q8.16
                     to +-(2^26 - 1)
next mg, fit_mean    (m + 128) >> 8, limited to 0..65535                       Q8.8
fit_width            (sqrt((s^2 - 5461) << 8) + 8) >> 4, 0 if s^2 <= 5461,     Q8.8     10
                     limited to 0xFFFF
===================  ========================================================  =======  ======

The window starts at the even strip s = 2q with q = floor((mg - 5888)/512), limited to 0..104, so it lies inside
the plane and its centre c = s + 24 is within one strip of the mean at every L. The engine reads the groups
floor(s/L) to floor((s + 47)/L), and the lanes drop the strips outside the window. The sums are taken about strip
L floor(s/L) + 24, which lies u = s mod L strips below c (u is 0 with L = 2 and at most 4).

Cycle counts
~~~~~~~~~~~~

A divide takes n + 2 cycles and the root 11. The phases between passes take:

- after pass 1: divide 11, squares 4, root 11, reciprocal 10, 36 cycles in all
- after pass 2: divide 15, square 5, cut correction 7, weight removal divide 13, products 4, root 11, reciprocal 10,
  65 cycles in all
- after pass 3: the same without the reciprocal and with the output register, 56 cycles

These counts were measured in the unit testbench, from the cycle in which the last corrected sample reaches the
buffer. The correction adds 6 cycles before it and the tracker 3 after it.

==========================================  ========  ========
step                                        L = 2     L = 4
==========================================  ========  ========
hand-over to the engine                     1         1
pass 1 (reads, stalls, pipeline)            136       93
between passes 1 and 2                      36        36
pass 2                                      33        25
between passes 2 and 3                      65        65
pass 3                                      33        27
between pass 3 and fit_valid                56        56
last strip at the buffer to fit_valid       360       303
last strip at the port to fit_valid         366       309
last strip at the port to ``ilk_active``    369       312
==========================================  ========  ========

With L = 2 the lanes never stall, and a fit ends about 150 cycles before the frame after next starts to overwrite
its macro.

Accuracy
~~~~~~~~

For Gaussian beams of width 1 to 8 strips at least four widths inside the plane, the model gives mean and width within
0.045 strip of the true values (widths 1, 4 and 8 at five fractional means, 300 random beams and beams of 1 to 1.5
strips four widths from either edge, at every L). Most of the error comes from the 1/32 step of the weight table.
Beams of 10 to 25 strips come within 1% in width and 0.1 strip in mean at every L, and from about 26 strips the fit
gives sat.

Size
~~~~

We synthesized one plane (buffer control, engine and lanes, macros as black boxes) at the slow corner with the
kit's standard cells and the 7.8125 ns clock, with the settings of the project's synthesis script (registers kept,
their polarity kept, units kept as modules, no scan flops). It meets the clock by the synthesis estimate.

=========  ===================  =====================
L          cells, project       4 planes, project
=========  ===================  =====================
2          20,384               81,500
4          25,523               102,100
=========  ===================  =====================

With the project settings at L = 2 the units take:

=====================================  =======
unit                                   cells
=====================================  =======
fit lane with its weight table         1,600
moment accumulators and pass control   7,671
divider                                3,890
multiplier                             3,307
square root                            703
cut table                              178
frame buffer control                   833
=====================================  =======


Size and the choice of L
------------------------

We synthesized the whole RTL at L = 2, 3 and 4 (R11). The fit engines dominate at every L.

==============================================  ========  ========  ========
unit                                             L = 2     L = 3     L = 4
==============================================  ========  ========  ========
fit lanes with their weight tables (4 L)          16,204    24,320    32,490
fit engines without lanes (4)                     67,372    74,295    71,930
corrections with calibration collars (6)          14,738    14,692    14,677
frame buffers with collars (4)                     4,612     4,315     4,134
tracker with plan and history collars              8,513     8,574     8,517
result, packet, dose, TAP, BIST, top               6,932     6,976     6,879
total                                            118,371   133,172   138,627
==============================================  ========  ========  ========

L = 2 comes nearest the requirements' 105,000 cells, so the block is built at L = 2, whose strip path takes
369 cycles (section Latency and throughput). The planned size of the block is corrected to about
118,000 synthesized cells. The first fit needed 29,600 cells a plane at L = 2. Moving the moment arithmetic from
the lanes into the engine (summation by parts) and narrowing the sums brought it to about 20,000 without any
loss of function.

Clocks, resets and modes
------------------------

``clk`` (7.8125 ns) runs everything but the TAP. ``tck`` (50 ns) is asynchronous to it. Every flop of the
``clk`` domain has a synchronous reset from ``bsm_reset_sync``, which samples ``rst_n`` in two flops, so the
reset is applied within two edges of ``rst_n`` falling and released two edges after it rises. The port gates take
the same second stage through a root of their own, off the reset tree, so that they close at the edge at which the
logic's reset takes hold however ``rst_n`` meets the first stage. Clock gate enables
are forced on while reset is asserted, or gated flops would miss it. The memories are not cleared by reset, so
reset and BIST clear a valid bit for each table. ``ilk_active`` comes out of reset asserted with the cause
not_armed, and no dose accumulates until an ARM packet finds every valid bit set and every stream ok.

The TAP controller, its IR and the BIST start bit are reset asynchronously by ``trst_n``. Five TMS-high cycles
take the controller to Test-Logic-Reset, which selects IDCODE and clears the start bit as well. The three are
kept off the scan chains, so that shifting cannot change ``test_mode``. The other ``tck`` flops are scanned.

Crossings
~~~~~~~~~

=========================  ============  ===================================================================
signal                     direction     scheme
=========================  ============  ===================================================================
BIST start                 tck to clk    ``bsm_sync`` with both flops resetting to 1, then an edge register
                                         that also resets to 1, so a start bit left set never starts a run
                                         after ``rst_n``
BIST done                  clk to tck    ``bsm_sync`` in the TAP
BIST fail bits             clk to tck    stable once done is set, captured only while the synchronised done
                                         is 1
``test_mode``              tck to clk    quasi-static, straight from the unscanned IR bit to the interlock
                                         hold
``rst_n``, ``trst_n``      port          reset synchroniser, asynchronous reset of the TAP
=========================  ============  ===================================================================

``test_mode`` never passes a scanned flop, because shifting would overwrite a synchroniser and drop it (R7). It is
listed as quasi-static, since the chip holds ``rst_n`` asserted while the IR leaves SCAN_MODE (R9). Each crossing
is bounded by ``set_max_delay -ignore_clock_latency`` of one destination period with ``set_false_path -hold``.

Modes
~~~~~

=========  ==========  ==============================  ===========================================
mode       clk (ns)    tck (ns)                        case analysis
=========  ==========  ==============================  ===========================================
func       7.8125      50                              scan_en 0, test_mode 0, BIST enable 0
bist       7.8125      50                              scan_en 0, test_mode 0, BIST enable 1
jtag       7.8125      50                              scan_en 0, TAP outputs free
shift      40          40, in phase with clk           scan_en 1, test_mode 1, tms 0
capture    40          40, in phase with clk           scan_en 0, test_mode 1, tms 0
=========  ==========  ==============================  ===========================================

Uncertainty is 235 ps for setup and 50 ps for hold on both clocks in every mode. TMS is held at 0 in shift and
capture by the test procedure, or five ``tck`` pulses would reset the TAP and drop ``test_mode``. While
``test_mode`` or BIST is active the interlock output is held asserted, because the logic behind it is not
monitoring.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must stay low for 32 ``clk`` cycles (250 ns). Two cycles reach the synchroniser's output and one applies
the reset to every flop. The rest covers the TAP, which sees BIST done fall through its own two-flop synchroniser
within three ``tck`` cycles (150 ns), so that no Capture-DR after the reset can read a done from before it.
``trst_n`` acts asynchronously and needs only 10 ns, with or without ``tck``.

Clock gating
------------

Release 1.0 takes 165.3 mW in the sustained workload by the project's load script, 83.0 mW of it in the
registers, though most registers hold their value in most cycles. The BIST load, with the datapath idle, still
takes 68.3 mW in the registers at about a third of the workload's register activity (0.026 against 0.071
toggles a cycle). A straight line through the two loads puts 60.1 mW, or 4.3 uW a register, in clocking alone.
That is what gates recover. Release 1.1 gates the clock of every group of at least 8 register bits that is
written under one enable the design already has, or under the valid of its own pipeline stage.

- The gate's enable is the OR of every condition under which release 1.0 wrote the group with anything but
  its own value, and ``rst``. That includes an accepted ARM (the spot dose pair), the BIST start (the frame
  counter and the history pointers) and the frame end. Inside the gated block the final hold is dropped, so
  synthesis drops the feedback multiplexer, and only the conditions that choose between new values stay.
- Registers written under unrelated conditions get gates of their own.
- A pipeline register that clocked every cycle is gated on its stage's valid only where no reader uses it in a
  cycle in which it now holds an older value. Its content between samples changes, the valid bits do not.
- The divider's operand and numerator registers copied their inputs in every idle cycle. They now load only on
  a start, which no reader can tell apart, since the quotients are read only while done is set.

Gated groups
~~~~~~~~~~~~

Open cycles are per 512-cycle frame of the sustained workload, from the schedule and a count in the workload
run. The saving is the group's bits times 4.3 uW times the share of cycles in which its gate is closed, at
release 1.0's activity. It leaves out the gates' own clock pins and the subtrees behind closed gates, which
the layout's measurement includes.

=============  ===========================================  ======  ======  ==============================  ======
unit           group                                        bits    open    enable                          mW
=============  ===========================================  ======  ======  ==============================  ======
fit engine     lane stages 1 to 5, both lanes               992     176     read_take and its delays        2.8
fit engine     read counters, group sums, moments           904     180     start_read, take_delay,         2.5
                                                                            group_valid
fit engine     argument                                     128     93      its three write conditions      0.5
fit engine     divider step registers                       960     80      load or busy                    3.5
fit engine     divider operands and prepare stage           376     7       start while idle, prepare       1.6
fit engine     square root                                  328     33      start or busy                   1.3
fit engine     multiplier operands, rows and product        828     20      issue and its two delays        3.4
fit engine     results and per-state registers (13 gates)   1444    5       the state that writes each      6.2
correction     port, transport, subtract, product, output   1608    256     the stage's valid               3.5
frame buffer   pending, command address and data            544     100     take, write or read             1.9
packet         header, counters, reply, registers, history  324     0       word valid, state and opcode    1.4
tracker        spot dose pair, entries, remainders, log,    487     3       ARM, ack, charge, resolve,      2.1
               pointers, frame counter                                      frame end, BIST start
tracker        slot entries, dose logs, fit records         590     1       frame end, fit accept           2.5
dose           pad frame sums                               66      256     pad valid                       0.1
dose           dose value                                   33      1       frame complete                  0.1
=============  ===========================================  ======  ======  ==============================  ======

Bits count all instances (four fit engines and frame buffers, six corrections). The result FIFO's four record
gates, in place since release 1.0, keep their 1,070 registers.

Left ungated:

- the BIST controller, the collars and the macros' clocks, since the collars must register the sequencer's
  broadcast in every cycle of a run and BIST's own sequence would otherwise have to hold gates open
- the TAP and every ``tck`` flop
- the reset synchronisers and the BIST start synchroniser, which act in the cycles in which the reset or the
  start is still on its way
- the interlock cause and active registers and the state registers of the control FSMs, which are small
- the registers at the macros' outputs (calibration and frame buffer read data), which sit on the tightest
  read paths
- registers copied in every cycle from another unit with no valid of their own (the fit engines' threshold,
  which follows a packet write)

Reset, test and function
~~~~~~~~~~~~~~~~~~~~~~~~

Every gate is a ``bsm_clock_gate`` holding one sg13g2_slgcp_1. Its latch is open while ``clk`` is low and takes
``enable`` or ``test_enable``, and the cell passes the next high phase when the latched value is 1. An enable
that settles before the rising edge therefore decides that edge, as the select of a feedback multiplexer did.

- Reset. ``rst`` leaves its synchroniser just after a rising edge, the latch takes it in the low phase that
  follows, and every gated register sees the reset on the same edge as the free ones. While reset is asserted
  every gate stays open. When it falls, each gate follows its own enable, and its registers keep their reset
  values until then. The gates need no reset of their own.
- Shift. ``test_enable`` is the scan enable on every gate, the record gates included, which took ``test_mode`` in
  release 1.0. From release 1.2 that is ``scan_en`` qualified by SCAN_MODE (section Release 1.2). Shift opens
  every gate, so the chains pass through gated registers at every edge.
- Capture. ``scan_en`` is 0, and each gate follows its functional enable, computed from the state that shift
  loaded. A capture therefore observes the enable logic through the registers behind the gate (a stuck enable
  shows as registers that did or did not load). The latch is not on a chain.
- Function. ``scan_en`` is 0 in every functional mode, so a gated register loads in exactly the cycles in which
  release 1.0 loaded a new value. ``test_mode`` no longer reaches a gate.

BIST, the TAP and the synchronisers are never behind a gate, so no sequence of theirs can close its own clock.
The table valid bits in the packet engine, the stream checkers, the stream ports' valid and first registers and
the interlock state are ungated. A packet write, an ARM, a CLEAR and a BIST start open the gates of the registers
they write, since their conditions are terms of those gates' enables.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

The latch has setup and hold on GATE and SCE against the rising edge of the gate's CLK pin, which sign-off
times with the other slack checks in every mode. An enable starts at a register of the same tree and ends at a
gate ahead of its registers by the gate and its subtree, so its setup budget at the slow corner is the period
less the 235 ps of uncertainty, the latch's setup and that lead of the gate's clock (about 1.2 ns). Hold at the
fast corner gains the same lead. The six port gates of the corrections take ``cs0_valid`` to
``cs5_valid`` straight from the west edge, 3.5 ns after the clock, and are the tightest.

``scan_en`` is held by case analysis in every sign-off mode, 1 in shift and 0 elsewhere, so its edges into the
gates' SCE pins and the flops' SE pins are timed only in the flow's own constraints, where it is free, carries
the south edge's input budget and is repaired at the functional period. Its worst path there is recorded. The
test procedure in the chain description changes ``scan_en`` within 10 ns after a rising edge of the 40 ns test
clock, which leaves 30 ns to the next edge, four times the functional period that the path meets.

Verification of the gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps every port and interface register of release 1.0 in every cycle, but not every internal
register, since pipeline data now holds between samples and the divider's operands load only on a start. So no
register-for-register proof against release 1.0 is possible, and the gating is checked by simulation and by the
netlist proofs against the 1.1 RTL:

- the locked bench, every run, on the RTL, the synthesized and the final netlist, with the FIGURE lines of
  release 1.0 (frame interval 512, dose interlock 9 cycles, fit interlock 368)
- the same bench runs on release 1.0's RTL and on 1.1's, their printed lines compared one for one
- the overdose run, which trips, clears and re-arms on a new spot and checks the frame of spot done and of the
  trip, so a spot dose left from before the ARM would show, and the bist run with the unit bench of the
  tracker's slots, which check that frame numbers and history pointers restart after a BIST start
- a unit bench for each new enable that the mutant draws leave uncaught (tests/unit)
- sign-off's equivalence of the final netlist with the synthesized one and with the RTL

Clock tree
----------

``clk`` enters at the south edge, about 640 um from the west corner. The tree has two parts, the flops' tree and
a branch of its own for the 17 macros, which are clocked about 0.8 ns ahead of the flops that drive them (section
Floorplan).

- Leaves. The kit's fanout limit of 8 binds clock nets too, and a leaf spans at most 60 um, so the 14,000 flops
  need at least 1,750 leaves and take about 2,600 to 3,300 at the flops' density.
- Gates. The RTL has one gate for each enable, ahead of 8 to a few hundred registers. Global placement leaves
  clock nets out, so before the tree is built the flow moves each gate to the centre of the registers it clocks.
  The tree builder then gives each gate a subtree of its own and balances it against the free leaves, counting
  the gate's delay and its subtree's, so that it balances at the flops' clock pins. A gate's clock pin is reached
  about 1.2 ns before its registers' at the slow corner, and its subtree toggles only in open cycles.
- Gate copies. Copying each gate once for every leaf cluster of its registers (at most 8 within 60 um), so that a
  copy drives one leaf beside them, was built and signed off first (runs gated-1, gated-2, signoff-6). The 2,365
  copies took 0.073 mm2 of cells, which put the cell area at 2.000 mm2, over release 1.0's 1.968 mm2, and their
  clock pins toggled in every cycle, so the clock network took 31.6 mW against 27.8 mW in release 1.0. The flow
  therefore keeps one gate per enable.
- Levels. A trunk of one or two buf_16 stages runs about 1.6 mm from the port to the centre of the core. Above
  the leaves, one level of fanout 8 and four or five of fanout 4 reach the farthest corner, about 2.2 mm from the
  centre, in legs of about 1,100, 560 and 280 um. That is 7 to 9 cells from the port to a free flop.
- Insertion delay. A level costs about 0.19 ns at the slow corner (buf_16 over 900 um with 4 loads 0.16 to
  0.20 ns, buf_4 with 8 loads over 200 um 0.20 ns, a leaf buf_2 with 4 to 5 sinks 0.17 ns), so the tree needs
  1.35 to 1.75 ns.
- Skew. Release 1.0 set 0.15 ns over every ``clk`` flop at the slow corner on the extracted layout and missed it
  (0.259 ns). The tree builder bounds only the skew between registers that a path joins, and on this floorplan
  it builds the flops' tree to 0.11 to 0.14 ns at its own estimate whatever its limit (runs cts-skew-1 to
  cts-skew-4, and a trial of the builder's own tree repair, cts-rct-1, which found nothing to undo). Routing then
  moves each flop's latency against that estimate by 0.025 to 0.030 ns (one standard deviation over the 13,946
  flops of runs gated-2 and gated-4). The target is therefore 0.30 ns, gated and free flops together, at the slow
  corner on the extracted layout: the builder's 0.14 ns and 2.5 standard deviations of routing at each end. A
  tighter target would need a tree of the project's own, which release 1.1 does not attempt. What the skew
  costs lies inside the other targets, which hold with it: setup slack of at least 0.5 ns, hold repair within 2%
  of the cell area, and sign-off's window of 300 ps for the registers at ports. The clock report gives the
  gated and free flops apart at both corners.
- Distant branches. The gates sit well below the first split, so the split and the lockup latches of section
  Test are defined as in release 1.0. A gated flop counts with the branch that clocks its gate. Within one
  branch, a chain link from a free flop to a gated one spans the two subtrees' share of the skew only, which the
  skew target bounds and hold repair covers in shift.
- Macro branch. The macros are never gated. Their pins leave the clk net before the tree is built and get a
  branch of inverters from a buffer at the port. Buffers in series at the root then bring the advance within
  50 ps of 0.8 ns.

Release 1.0's tree has 11 to 13 buffers from the port to a flop, 3,881 buffers and about 2.03 ns of routed
insertion delay. Depths 6 to 10 hold 20 chains of single-fanout buffers (43 cells, up to 5 in a chain, 0.55 ns)
ahead of 11,690 of the 13,940 flops. The tree builder put them there itself, while balancing. Its estimates
priced clock wire resistance 2.2 to 2.6 times higher than extraction finds, so the long-wired west branch looked
late and every other branch was padded to meet it. Routed, the west branch comes out early, and 0.244 ns of the
0.259 ns routed skew is already in the tree as built. Repair adds 3 ps and routing 18 ps. The macro branch does
not matter for the flops' skew, but the flops behind the four record gates were the latest (2.075 ns mean
against 2.025 ns).

Release 1.1 replaces this with:

- clock wire estimates that take 0.42 of the platform's clock wire resistance, as extraction of the routed tree
  found, so that the builder balances what routing will give (the layout tool prices the trunk nets by the
  layers they will be routed on in any case, so this acts on the nets below them)
- a buffer-only tree, since with inverters the builder put inverter pairs below the gates and built 14 to 16
  levels against 9 to 11 (runs cts-gate-1 and cts-gate-2)
- each gate at the centre of its registers, ahead of a subtree of its own that the builder balances
- the tree's cells held in place through timing repair, which otherwise moved the roots of gated subtrees
- the macro advance brought to its target, since the loop that adds series buffers stopped after the first
  buffer in release 1.0 and left the advance at 0.94 ns

As built (run gated-4), the tree has 4,852 buffers, 3,328 of them below the 239 gates, so only 1,475 toggle in
every cycle against 3,441 in release 1.0. A flop sits 11 to 13 cells from the port, and the mean routed insertion
delay is 2.20 ns at the slow corner, longer than release 1.0's 2.03 ns, because the gated subtrees add the gate
and the builder splits its upper levels by two to four and not by eight. Of the single-fanout buffers above the
gates, 90 remain (82 in release 1.0 by the same count), and their cause was not traced buffer by buffer. The
routed skew is 0.265 ns at the slow corner (0.210 ns over free flops, 0.246 ns over gated ones) and 0.103 ns at
the fast corner. At the slow corner the macros come 0.61 ns ahead of their drivers on average once routed, less
than the 0.8 ns that the tree step sets with placement estimates, and their inputs keep +0.240 ns of hold.

Test
----

- Full scan on 16 chains with their inputs and outputs on the south edge, balanced within one flop. Flops are
  swapped to their scan twins after the floorplan. The chains are stitched once the ``clk`` tree is built, so
  that they can follow its branches.
- We call two ``clk`` flops distant when their clock paths part at the first split of the tree below the root,
  that is the deepest net that every ``clk`` flop's path still shares (the clock gate's flops count with the
  branch that clocks the gate). Below that split each branch is a balanced subtree of its own, so two of them
  can differ in latency by the whole skew of the tree, while the flops of one branch differ only by its lower
  levels.
- The branches are laid end to end, from the one farthest from the scan pins to the nearest, and cut at the
  chain lengths, so every chain lies within one branch but where a cut falls inside one. Within a branch each
  chain gets a compact region by recursive bisection across the longer side, balanced by flop count. Each chain
  is ordered as an open path from its ``scan_in`` pin to its ``scan_out`` pin, nearest neighbour first and then
  2-opt moves on Manhattan distance, so it starts and ends beside its pins.
- Lockup latches (sg13g2_dllrq_1 with RESET_B high) go where a chain passes between distant branches and where
  it passes from ``clk`` to ``tck``. Each sits beside the last flop before the crossing, open while that flop's
  clock is low, and takes its clock from a leaf net of that flop's branch with a free load. The TAP's scanned
  flops ride at the end of the last chain, whose pins lie nearest the TAP. No chain ends on a synchroniser's
  first stage.
- Scan wiring is the routed length of every net that serves scan alone (scan ports, port buffers, lockup
  latches, the SCD pins of flops whose output drives nothing else) plus, for a flop output that also drives
  logic, the branch of its route that reaches only the next SCD pin. The scan-enable tree counts in the same way:
  a net of the tree that reaches SE pins alone counts whole, and of a net that also reaches a clock gate's test
  enable or other logic only the branch that reaches SE pins alone counts. The spare flops' SE pins, tied low,
  are not part of the tree. The sum is taken against all routed signal wire, clock nets included.
- Memory BIST runs March C- at 128 MHz through each macro's BIST port. The sequencer broadcasts operation,
  address and data polarity, and each collar registers them onto its own macro's pins, compares A_DOUT and keeps
  a sticky fail bit that resets to fail (R8). The datasheet allows no access in the cycle before or after a
  change of A_BIST_EN, so the collar holds A_MEN and A_BIST_MEN low for one cycle on each side of every A_BIST_EN
  edge (R6). An assertion of this rule sits on every macro's pins in the wrappers.
- BIST is started from the TAP and reports done and one fail bit per macro in the BIST register. Starting BIST
  raises the interlock and invalidates the calibration and plan, which must be loaded again after it.

Floorplan
---------

The die is a 4:3 rectangle, wider than tall, and the core is sized so that the scan-inserted netlist's cells
plus the macros fill 66% of it. The SRAM signal pins lie on one long edge on Metal2, and the macros block Metal1
to Metal4, so only Metal5 crosses them east to west and nothing crosses them north to south. The macros stay R0 or
MX, face their pins to their logic and keep 40 um halos on their pin edges.

The block as built at L = 2:

::

   north: packet and result streams
   +------------------------------------+-----------------------------+
   | [ FB0a ][ FB0b ]   pins down       | packet, result              |
   |  correction 0                      |                             |
   | [cal0]  pins up                    |        [plan]  pins down    |
   |         plane 0 and 1 lanes        | tracker                     |
   | [cal1]  pins down                  |                             |
   |  correction 1                      |                             |
   | [ FB1a ][ FB1b ]   pins up         |        [hist fit]  pins up  |
   | [ FB2a ][ FB2b ]   pins down       |        [hist dose] pins dn  |
   |  correction 2                      | dose, pad corrections       |
   | [cal2]  pins up                    |                             |
   |         plane 2 and 3 lanes        |                             |
   | [cal3]  pins down                  | [cal4] [cal5]   pins up     |
   |  correction 3                      | BIST, TAP                   |
   | [ FB3a ][ FB3b ]   pins up         |                             |
   +------------------------------------+-----------------------------+
   west: cs0 to cs3 at their corrections, cs4 and cs5 between the planes of their chamber
   south: scan, TAP, clk, rst_n    east: interlock, spot

- A plane row holds the two frame buffers of its plane, 2 x 596.48 um with a 40 um gap. The east column is
  set by the 784.48 um width of the 512x64 macros and by the pad planes' calibration pair, 873.28 um with its
  gap. Between them a channel of about 450 um runs from the north edge to the south edge and carries the
  north-south wires past the centre double row.
- Each strip plane's calibration macro stands at the west edge of its band, where its stream enters, and
  faces its frame buffers across a 100 um strip that holds the correction (0.043 mm2 with scan flops). A
  stream then reaches its buffers without leaving the west edge, and its ports enter in the middle of that
  strip. In the plane rows the calibration macros would stretch the centre double row to 1650 um, and global
  routing of that layout failed beside it, where 751 nets had to cross 417 tracks (run fp-rows-1 in the
  record "Floorplan with the calibration tables at their streams").
- The synthesized block at L = 2 has 1.70 mm2 of cells, 1.91 mm2 once every flop is its scan twin. With the
  1.31 mm2 of macros at 66% that gives a core of 2553.6 x 1908.9 um and a die of 2574.0 x 1930.5 um (4:3).
  The die and core were derived so once and are now fixed values of the flow (section RTL freeze).
- Each SRAM's output register sits at its pins with no logic before it. The 512x64 gives A_DOUT 6.42 ns after the
  clock at the slow corner, which leaves about 0.6 ns with derates.
- The slow Liberty asks for 0.76 to 1.11 ns of hold on the macros' address and data pins. Their setup is negative,
  so the tree clocks all 17 macros about 0.8 ns ahead of the flops that drive them (R13). That also helps the
  512x64 read path.
- The pad streams cross the die eastwards on their two transport stages to the east column.
- ``clk`` enters on the south edge in the gap nearest the centre. The scan and TAP pins sit in the east part of
  the south edge.

RTL freeze
----------

The RTL is frozen at this point, after the first full pass to GDS and sign-off. The die outline is fixed at
2574.0 x 1930.5 um (4:3), with the core at 2553.6 x 1908.9 um from (10.08, 11.34), from 66% utilization of the
scan-inserted cells and the macros. The flow takes the die and core as these fixed values, and its floorplan
step only reports a netlist's utilization against them. It stops when a netlist would fill more than 67% of the
core, since that needs a new freeze. Later RTL changes need a reason from a report, a review or a failing test.
Release 1.1 is such a change, for power: the outline, macros, pins, grid and floorplan stay, and the whole flow
runs again from synthesis.

Release 1.2
-----------

Release 1.2 corrects five faults that a review of release 1.1's RTL against the interface specification found
(round five, E1 to E5, in the design review). The RTL, bench and flow of release 1.1 stay as they are, so that
the build still makes its routed database. The change is a functional ECO on that database: the RTL and bench
changes are patches that the build applies to a copy, and a scripted stage brings the changed logic into the
routed layout with every existing cell left in place.

Scan enable
~~~~~~~~~~~

In release 1.1 ``scan_en`` drove every gate's test enable and, in the netlist, every scan flop's SE pin,
straight from its port buffer. A pulse on it outside test therefore opened every gate and shifted every chain
while the monitor was armed (E1). Release 1.2 qualifies it inside the block:

- ``scan_enable = scan_en && test_mode`` drives every gate's test enable, and in the layout the same AND sits
  between the port buffer and the scan-enable buffer tree, so it also drives every SE pin.
- ``test_mode`` comes straight from the unscanned IR bit, as before. It passes no scanned flop, so it holds
  through shift and capture, and the AND is not on a chain.
- Outside SCAN_MODE, ``scan_en`` changes no register and opens no gate, whatever its level.

We chose this over a synchroniser on ``scan_en`` or a second enable port. A synchroniser would put scanned flops
in the enable's own path, and a second port would leave the first one as exposed as it is now.

The chip's test procedure changes in one step. The TAP loads SCAN_MODE before any shift, with ``scan_en`` low,
and ``scan_en`` stays low whenever the IR enters or leaves SCAN_MODE, since ``test_mode`` changes on a ``tck``
edge that has no phase relation to ``clk``. The rule that the chip holds ``rst_n`` asserted while the IR leaves
SCAN_MODE stays.

The constraints keep their constants. Shift holds ``scan_en`` at 1 and the IR at SCAN_MODE, so the qualified
enable is 1. Capture holds ``scan_en`` at 0, and func, bist and jtag do the same, so it is 0 there. No new path
is timed in any sign-off mode. Capture observes what it observed in release 1.1: every SE pin is 0 and each
gate follows its functional enable. A stuck-at-0 on the AND's ``test_mode`` input stops every chain from shifting,
so the first flush finds it. A stuck-at-1 there passes every scan pattern and would leave E1 open, so the
chip's test program adds one functional pattern with ``scan_en`` pulsed outside SCAN_MODE, which the
integration notes ask for.

Other findings
~~~~~~~~~~~~~~

- E2. The plan load ends two cycles later, so that ``stream_ok``, which lags the ports by two cycles, has seen
  every error presented during the load when the ARM is decided. An error in cycles 1 to 6 after the key word
  refuses the ARM with NOT_READY and ``ilk_active`` stays asserted. not_armed falls in cycle 9 instead of 7. An
  error in cycle 7 or later meets an ARM already decided and raises the fault interlock with its usual latency.
- E3. An ack is judged against ``spot_done`` as it was in the cycle the ack reached the port. One new
  register holds that value.
- E4. An ack of a spot whose ``spot_done`` is high is taken after a trip as well, and clears ``spot_done``.
- E5. FRAME_COUNT keeps its behaviour (cleared by reset and by a BIST start, wrapping at 2^32). The register
  table now says so.

The interface specification gives the exact behaviour of each in its section on release 1.2.

ECO method
~~~~~~~~~~

No tool computes a functional patch here, and synthesis of the patched RTL does not reproduce release 1.1's
gates: a two-line change moved cell counts in every fit engine, since the whole block is mapped together.
So the ECO works endpoint by endpoint, where an endpoint is a register's D pin or a clock gate's enable:

- The patched RTL is synthesized with release 1.1's script. Each endpoint that a cell of a changed unit (the
  tracker and the top) reaches without passing a register is compared between release 1.1's routed netlist
  and the patched one. Its fan-in cone, back to registers, ports and macro outputs, is simulated in both with
  the same values at those anchors. It counts as changed when the two differ on any of 16,384 vectors, drawn
  in blocks with their own chance of a 1 so that conditions needing many inputs at once are met, or when the
  two cones read different anchors. Registers keep their names, gates do not.
- Within a changed cone, a net of the patched netlist whose values equal those of a net of release 1.1's cone
  on every vector is taken from release 1.1 and not copied. A net that is 1 on fewer than 2% or more than 98%
  of the vectors is never matched so, since a rare condition can agree by chance.
- The rest of each changed cone is created in the database under new names, and the endpoint's pin moves onto
  its output. Gates of the old cones that then drive nothing are removed, by the flow's own removal step.
- The scan enable's AND and its ``test_mode`` decode are brought in the same way, from the cone of a gate's
  test enable, and take over every load of the ``scan_en`` port buffer.
- A reused net of release 1.1 keeps its driver. Where the new loads take it over the fanout limit of 8, one
  new buffer takes them. Slew, capacitance and fanout are then repaired on the new nets only, with every
  start cell and net held.
- A new register is a scan flop. It goes into a chain of the shortest length, just ahead of that chain's flop
  nearest to it whose clock comes from the same source (the free tree or the same gate) and whose leaf net
  has room. It shares that flop's leaf net and scan enable net, so it sits on the same branch of the tree as
  the flop after it, and no lockup latch is needed. It stands beside that leaf's buffer, so that its clock
  arrives with the leaf's other flops. The run record lists its clock path.
- New cells start at the mean of the centres of their nets (nets of more than 16 pins left out), moved out of
  any macro halo, and are legalized with every start cell locked. Filler cells are taken out first and come
  back under their own names wherever no new cell stands. New fillers close the gaps.
- Only nets whose pins changed are routed again. Then metal fill, the final reports, the GDS, the chain
  description and the hand-off views are made again.

The sign-off configuration of release 1.2 includes the same locked limits and a ``[frozen]`` table whose
start is release 1.1's final layout. It keeps ports, pins, pin order, outline and placement, so no start cell
may move. The removed cells are listed under ``except`` from the ECO's own report.

Estimate
~~~~~~~~

The synthesized patch changes the next state of 74 registers and the enables of 3 gates of the tracker, adds
one register (``ack_ready``) and the scan enable's AND. Most of the changed registers are the 50 bits of the
spot dose and the 9 of the spot index, whose clear and step follow the ack. With release 1.1's nets reused where
they compute the same function, the cones come to 238 cells, and 172 cells of the old cones are left without a
load. Buffers on nets that reach far across the crowded tracker and repair add to that. We take 300 added cells
as the estimate, so the ECO's goal is at most 600 cells added and none moved. The new register adds one flop to a
chain of 873, so the chains stay at 873 and 874.

Verification of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

- The bench, patched with cases for E1 to E5, on the patched RTL, the patched synthesized netlist and the final
  netlist. Each new case fails on release 1.1's RTL.
- A netlist simulation of the routed ECO'd layout that runs an armed treatment twice, once with ``scan_en``
  pulses with SCAN_MODE not loaded, and compares every register and port in every cycle. On release 1.1's
  netlist it fails.
- The scan shift, four-state reset and BIST netlist simulations on the ECO'd layout, with SCAN_MODE loaded
  before the shift.
- Sign-off's equivalence of the final netlist with the patched synthesized one and with the patched RTL, and
  the mutant draws and coverage on the patched RTL and bench.

Release 2.0
-----------

Release 2.0 is the next base-layer revision. Release 1.2's RTL and bench are the mainline, and the layout is
built again from synthesis on the frozen outline. The function does not change. Three things change in the
layout, all of them found by release 1.2's ECO: spare cells for metal-only ECOs, a top of the ``clk`` tree of
the project's own, and room beside the tracker and the packet unit. The seventh review round read this section
before the layout work, and its findings V1 to V13 are answered here.

What stays
~~~~~~~~~~

- The outline (die 2574.0 x 1930.5 um, core from (10.08, 11.34)), the 17 macros and their halos, the pins and
  their order, and the power grid with its ten taps.
- The constraints of every mode and the clock gating (239 gates in the RTL, one for each enable, with
  ``scan_en && test_mode`` at every test enable). The scan swap now puts every SE pin on that same qualified
  enable, which synthesis builds as one NAND with inverters behind it. In release 1.2 the ECO moved the SE
  pins there, and a plain rebuild of release 1.1's flow would have left them on the ``scan_en`` port.
- The chains' plan of section Test: 16 chains stitched after the tree, lockup latches between distant branches
  and into the TAP's ``tck`` flops, chain lengths within one flop.
- The macro branch of the tree and its advance of 0.8 ns.
- Release 1.2's two open items. An error in cycle 7 or 8 after an ARM's key word meets an ARM already decided,
  so the ARM replies OK and the fault interlock follows within its usual latency, inside the 12 cycles that the
  interface allows. The exit from SCAN_MODE relies on the chip holding ``rst_n`` asserted. Both are left for a
  metal-only ECO on the spares, since this release does not change the function (V11).

Spare cells
~~~~~~~~~~~

Release 1.2's ECO brought in 238 cone cells, 13 of which were left unread and removed, and one flop. 122 buffers
carried their outputs to loads up to 630 um away, because the tracker had no free site near them, and repair
added 11, so the ECO left 358 cells in the layout. Mapped onto the kinds a spare can stand for (an AND2 is a
NAND2 and an inverter, an A21O an AOI21 and an inverter, an XNOR an XOR), the cone needed 41 NAND, 26 NOR,
59 AOI, 33 OAI, 9 XOR, 71 inverters, 18 buffers and one flop, 258 cells. 256 of the 358 cells sat in the tracker
and 82 in the packet unit. We size the spares so that this ECO could have been made from spares near the places
its cells wanted. The spares serve the function in that way: the requirements ask for metal-only ECOs, and
without spares none is possible.

=================  ==========  ===========
cell               base group  dense group
=================  ==========  ===========
sg13g2_nand2_1     2           3
sg13g2_nor2_1      2           2
sg13g2_a21oi_1     1           2
sg13g2_a22oi_1     1           2
sg13g2_o21ai_1     2           2
sg13g2_xor2_1      1           1
sg13g2_mux2_1      1           1
sg13g2_inv_1       2           4
sg13g2_buf_1       1           1
sg13g2_buf_4       1           1
sg13g2_sdfrbpq_1   1           1
sg13g2_tielo       5           6
sg13g2_tiehi       1           1
=================  ==========  ===========

- Spread. Base groups stand on a 140 um grid over the whole core, so that no free point is more than 99 um from
  one. Dense groups stand on a 70 um grid over the boxes that hold the middle 90% of the cells of the tracker and
  of the packet unit. The top level has only about 30 cells of its own, spread from the south pins to the east
  column, and release 1.2's ECO put none there, so it gets no dense box. A grid point inside a macro or its halo
  moves to the nearest free point, and points closer than 35 um merge, so dense groups line the halos of the
  history and plan macros, where the ECO's cells wanted to go.
- Targets. Every group holds its cells as in the table, every register of the tracker and of the packet unit
  has a spare group within 100 um, and the groups' count follows from the grid (about 300 on this floorplan). A
  project check measures all three on the final layout. Matching each of the 258 cells of release 1.2's cone to
  the nearest unused spare of its kind, from the place it wanted, gave 92% within 100 um on the grid points and
  83% once the groups were legalized, all within 230 um. The misses fall in one spot under the dose history
  macro, where the tracker's spot-dose sum wanted 77 cells and the halo leaves few free sites. We report this
  matching for the new layout in the run record and do not make it a bar (V4).
- Ties. The clock, D, scan input and scan enable of a spare flop and every input of a spare gate are tied low
  through sg13g2_tielo, with at most 8 inputs on a tie net, since the kit's fanout limit binds tie nets too.
  The flop's reset is tied high through one sg13g2_tiehi a group, which also gives an ECO a logic 1 in every
  group (V3). Outputs are left open. The tie cells sit in their group.
- Names. A spare is named ``spare_<x>_<y>_<cell>_<n>`` after its group's point in um, its tie cells likewise.
  The hand-off lists every spare with its cell and place (integration notes, section Hand-off views).
- Flops. A spare flop's clock is tied low like its D, scan input and scan enable, so it is no sink of the tree.
  As sinks, the spare flops of a trial run joined the leaves near them and widened those leaves' spread, and
  they took clock power in every cycle. Sign-off's constraint check accepts a flop with a tied clock. The skew
  over every ``clk`` flop is therefore taken over the design's flops. A spare flop stays off the chains: on them
  the 311 spare flops of a trial run took the scan wiring from 3.98% to 4.25% of the signal wire, over the 4%
  limit. The interface specification's statement that every ``clk`` flop is on a chain excepts them.
- Using a spare flop. An ECO connects its clock to the nearest free leaf of the ``clk`` tree, its reset stays on
  the group's tie-high, and it inserts the flop into the shortest chain of its own quadrant, judged by that
  leaf's clock path, so that no new lockup latch is needed. Its scan enable comes from the nearest leaf of the
  qualified scan-enable tree, through a spare buffer where that leaf already drives 8 pins. The chains then
  differ by two flops at most until a second spare balances them, and the chain description is traced again
  from the database, so it follows. The flow's stitch leaves spare flops out by name, but the chain balance
  check leaves out only spare flops whose output drives nothing, so a used spare counts (V2).
- Holding. Every spare is ``dont_touch``, so repair neither resizes nor removes it.

The design is legalized after global placement and its repair, and then the spares take free sites near their
grid points with every other cell locked, so no design cell moves for them. They are held through the rest of
the flow. They meet the project's checks as follows:

- The unloaded-cell check counts the spares apart, by name and by their inputs tied within the group, and fails
  on any other cell that drives nothing. A metal-only ECO leaves the cells of the old cones in place without a
  load, and connects spares to logic, so the ECO writes a list of the spares it connects and of the cells it
  retires, with their inputs tied again, and the check reads that list (V1).
- Utilization counts the spares: their area joins the plan's count of the frozen core, which must stay under
  the freeze's ceiling of 67%, at about 64.5% without and 66.1% with them. The floorplan step's own stop at 67%
  runs before the spares exist, so the utilization check on the final layout is the one that holds the ceiling.
  The release's cell area target is sign-off's cell area less the spares' area, and the hold buffer share is
  taken against the whole cell area with the spares (V13).
- Sign-off's structure and equivalence checks see the spare gates as logic that reaches no output and the spare
  flops as registers without an RTL partner whose D and clock are constant. Trial runs passed sign-off's
  placement, structure and constraint checks without a setting, and the flow's equivalence run shows it for the
  routed netlist.
- Antennas. The groups hold no diode. A metal-only ECO repairs an antenna on a long new net by a jump to a
  higher metal near the spare's input (V1).

A metal-only ECO on release 2.0 keeps every cell in place. Its sign-off configuration will name release 2.0's
final layout as the start of a ``[frozen]`` table that keeps the base layers, ports, pins, pin order and
outline, and lists the spares it connects under ``except`` by their names, with the reason.

Placement room
~~~~~~~~~~~~~~

On release 1.1's layout the tracker's box was filled to 71% of its free sites once routed, with tiles up to 81%
beside the history macros, so a new cell found no site near its loads. In release 2.0 the dense spare groups are
the reserved room. They take about 28% of the tracker box's free sites and leave the design where global
placement put it, so that a functional ECO can remove the unused spares near its loads and take their sites.
Re-spreading the design around the spares by incremental global placement was tried and dropped, since it cost
0.5 to 1 ns of setup at global routing. The tracker box's density, spares included, came to 71% placed and 84%
routed on a trial layout, where repair grew the tracker's buffers from 13,500 to 61,000 um2 after placement. The halos in front of the SRAM pin edges stay free of cells, since the groups that a grid point pushes
out of a macro stand outside its halo. The run record gives the densest 100 um tile along each pin edge with
and without the spares (V5).

Top of the clk tree
~~~~~~~~~~~~~~~~~~~

The flow's own script builds the ``clk`` tree from the port down to 16 taps, and the tree builder works only
below them. In release 1.2 the builder made the whole tree: 11 to 13 cells from the port to a flop, 2.20 ns of
mean insertion delay and 0.277 ns of skew at the slow corner. Its upper levels split by two to four, and its
estimates of the long clock wires differ most from extraction.

- Regions. The core is cut into four by four regions of about 640 x 480 um. A region's tap stands at the centre
  of its sinks (free flops and clock gate pins), which hold 500 to 1,600 each on this floorplan.
- Gates. A gate whose registers fall in several regions is copied into each region that holds at least 8 of
  them (a leaf's worth), and fewer join the copy nearest to them. Release 1.1's gates were copied per leaf
  cluster, 2,365 copies, which cost too much area and clock power. Per region they are about 80 copies, and no
  gated subtree crosses the core. Each gate or copy stands at the centre of its registers, as in release 1.1,
  shares the original's enable and test enable, and gets its own subtree from the builder first, so that each
  tap's tree counts the gate's delay and subtree.
- H-tree. A buf_16 beside the port on the south edge drives an unrepeated trunk of about 1,600 um to the centre
  of the core. There a buf_16 for each quadrant drives about 1,100 um to the quadrant's middle, where a buf_16
  for each of its four regions drives 300 to 560 um to the region's tap, a buf_16. Every long wire has a driver
  of its own, since one cell driving two long wires gave slews of 0.3 to 0.65 ns. Repeaters every 600 um cost
  more than the wire delay they saved. The top's nets run on Metal4 and Metal5 at double width and spacing, and
  Metal5 is the only layer that crosses the SRAMs.
- Deep gates. A gate whose subtree is deeper than the deepest gate less one branch stage gets a root of its own
  beside it, driven by its quadrant's buf_16, so that it leads the taps by that stage. Each such root is one more
  long wire of the quadrant buffer, which drives four region buffers already, so a quadrant takes its four deepest
  such gates at most and stays within the fanout limit of 8. Where one gate stands out the rule picks it alone;
  where none does, as on one trial layout that gave 21 in one quadrant, the cap holds. The slew check reads every
  pin of those roots (V9).
- Balance. The builder balances each root's tree alone. The script then brings every root to the latest one by
  the midpoint of its registers' latencies, with buf_8 delay cells ahead of the root while it is early by more
  than 0.08 ns and then by the size of the root and its last delay cell (buf_16, buf_8 or buf_4), on placement
  estimates. A root takes up to three delay cells (an early root beside a shallow gate), and the clock report
  lists them.
- Lockup latches. A latch takes its clock from the nearest leaf of the launching flop's branch that has a free
  load, a free leaf first. Inside the tracker nearly every register is gated, and a latch once took a free leaf
  560 um away, which cost that leaf 0.25 ns of latency and 0.41 ns of slew. So a gated leaf of the branch within
  150 um comes before a farther free one. Its gate is open in shift, the only mode whose data the latch carries.
- First split. The trunk's four quadrant buffers are the first split below the root, so the four quadrants are
  the distant branches of section Test, and a deep gate's root counts with its quadrant. A chain link inside a
  quadrant can span two of its regions, whose roots are balanced only to the skew below. Shift runs at 40 ns,
  so such a link needs no latch, and hold repair in shift covers it, which sign-off's shift-mode hold at the fast
  corner checks on every link (V10).

Insertion delay at the slow corner, stage by stage on the trial layouts: the port buffer 0.16 ns, the trunk
0.06 ns, the quadrant buffer with its 1,100 um 0.22 to 0.26 ns, the region buffer 0.17 to 0.21 ns, up to two delay
cells of 0.11 ns each, the tap 0.14 to 0.22 ns and the builder's tree below the tap 0.85 to 1.0 ns (a gate of
about 0.25 ns and three or four levels of fanout 8, or the same delay in buffers ahead of free flops). Every root
is balanced to the latest, so the mean is about the latest root's path: 0.16 + 0.06 + 0.26 + 0.21 + 0.22 and
0.85 to 1.0 ns below, that is 1.76 to 1.91 ns. The target of 1.75 ns is met only if the latest root's tree stays
under about 0.84 ns, which the largest taps (1,000 sinks and more) do not reach. We expect a miss of up to
0.15 ns (V6).

Skew at the slow corner adds two parts. The roots' midpoints are within 0.03 ns of each other at the estimates,
and routing moves each root's tree by 0.03 to 0.05 ns against its estimate, so two roots can end up to 0.13 ns
apart. Each root's own spread, 0.06 to 0.15 ns between its earliest and latest register, adds half of itself at
each end. That gives 0.19 to 0.28 ns over every ``clk`` flop, against the target of 0.15 ns, which only a
balance of the roots on the routed and extracted tree and trees of less spread below the taps could reach. The
target stands, and the release lists the figure that it reaches (V7).

Single-fanout buffers above the gates come from five causes, and the clock report lists them by the cell they
drive: the 16 region buffers, the deep gates' roots and up to three delay cells a root (designed, so that a
region buffer, its delay cells and the tap make up to five in series); a leaf that holds a single register, where the
builder's clusters end; a buffer ahead of a single gate, which
delays a shallow gate to its neighbours' depth; and buffers ahead of free leaves, which delay them to the gated
subtrees' depth. The last two are the builder's balance of gated against free registers (V12).

Every pin of both clock trees, ``clk`` and ``tck``, is held to 0.3 ns of slew in every mode at both corners by
the constraints (``set_max_transition -clock_path``). The SRAMs' clock pins allow 0.595 ns at the slow corner
and 0.38 ns at the fast one. A project check reads the slew at every tree pin in every mode at both corners.

Verification of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench of release 1.2, unchanged, on the RTL and on the synthesized and final netlists in sign-off, with the
  mutant draws and coverage at the same bars.
- Synthesis, the flow's equivalence of the routed netlist with the RTL, and sign-off's equiv and rtl.
- The scan shift, four-state reset, BIST and scan-enable pulse simulations of the routed netlist, each with its
  fault run. The pulse test's bad input is a copy of the netlist under check with every SE pin and gate test
  enable moved onto the ``scan_en`` port, since release 1.1's netlist is no longer built.
- The layout checks of release 1.2, with the unloaded-cell check counting the spares apart and a spare with an
  input taken from logic as a new bad input, the spare check of the targets above with its own bad inputs, and
  the clock slew check with a limit below the tree's worst pin as its bad input.
- Not in this release: a trial metal-only ECO on the spares, which V1 and V2 ask for. Its procedure is written
  above, and it stays open.

Release 2.1
-----------

Release 2.1 is a metal-only ECO on release 2.0's layout. It corrects the two faults that release 2.0 left for
the spares, the ARM's reply to a stream error in cycles 7 and 8 after the key word and the exit from SCAN_MODE
(F3 of the sixth round), and it tried the clock pins over the slew limit (section Clock slew). Release 2.0's
base layers stay as they are: no cell is added, removed, moved or resized, and the new logic is wired from spare
cells on the metal and via layers. The RTL and bench of release 2.0 stay the mainline, so that the build makes release 2.0's routed
database. The RTL and bench changes are patches that the build applies to a copy, and a scripted stage makes the
edits on the routed database and routes the nets that they touch.

Load tail
~~~~~~~~~

The ARM's plan load ends with the limit update in cycle 8, and ``stream_ok`` lags the stream ports by two cycles,
so an error presented in cycle 7 or 8 reaches the abort only once the monitor is armed. Two flops now carry the
limit update of the load two cycles on (``load_tail``), and the load ends with the second of them. The abort
then sees every error presented up to cycle 8, the ARM is refused with NOT_READY and ``ilk_active`` stays
asserted. not_armed falls in cycle 11 instead of 9, and the first frame that an ARM charges ends in cycle 10 or
later. A test mode or BIST start during the two added cycles refuses the ARM as it did during the rest of the
load.

In release 2.0's netlist the term ``loading && limit_update`` is one NAND2 (``u_tracker/_07659_``) with two
loads, the NOR3 of ``arm_ok``'s next state and an OAI21 in ``armed``'s, whose other inputs carry the abort and
reset terms. ``loading`` clears through a NAND2B (``u_tracker/_08139_``) that reads ``limit_update || rst``,
which the limit register's clock gate shares. The cone is therefore:

=============================  ================================================  ==================
spare                          function                                          takes its input at
=============================  ================================================  ==================
sdfrbpq_1, nor2_1              ``load_tail[0]``, next state ``!rst`` and the     the NAND2's output
                               NAND2's term
sdfrbpq_1, inv_1, nor2_1       ``load_tail[1]``, next state ``!rst`` and         ``load_tail[0]``
                               ``load_tail[0]``
nand2_1                        ``!(loading && load_tail[1])``                    ``loading``
nor2_1, inv_1                  ``load_tail[1] || rst``                           ``load_tail[1]``
=============================  ================================================  ==================

The NOR3 and the OAI21 move from the old NAND2 to the new one, and the NAND2B moves to ``load_tail[1] || rst``.
The old NAND2 keeps one load, ``load_tail[0]``'s NOR2, so no cell is retired. Reset comes from the nearest nets
of the reset tree of the right polarity with room under the fanout limit of 8. The spares stand in the dense
groups at (1770, 1268) and (1840, 1268), within about 35 um of the moved pins.

Scan exit
~~~~~~~~~

Release 2.0 relies on the chip holding ``rst_n`` while the IR leaves SCAN_MODE. A flop that shifts ignores its
reset, so a chip that lets ``rst_n`` go early, or pulses ``trst_n`` under SCAN_MODE, leaves every register as the
last unload loaded it, the tracker possibly armed and ``ilk_active`` low. Release 2.1 resets the ``clk`` domain
by itself when ``test_mode`` falls (``bsm_scan_exit``):

- A two-flop synchroniser takes ``test_mode`` into the ``clk`` domain (``test_seen``). It takes no reset and
  stands on no chain, so the shift cannot clear it, and it is 1 from the second ``clk`` edge under SCAN_MODE.
- A counter of five bits and a done flag is cleared while ``test_seen`` is 1 and then counts 32 ``clk`` cycles.
  It does not take the block's reset, which the hold drives, but the ``rst_n`` synchroniser's output sets done,
  so that done is known after power-up and a reset by ``rst_n`` ends the count (eighth round, W1).
- ``pending = test_seen || !done`` joins the port gates' reset ``port_rst``, so the ports are closed from the
  second edge under SCAN_MODE to the end of the count, and nothing at a port changes when ``test_mode`` falls.
  ``hold = !test_mode && pending`` joins the block's reset ``rst``, so every register is cleared from the fall
  of ``test_mode``, from the state that the last edge under SCAN_MODE left, through 34 more edges.
- ``test_mode`` masks the hold for the registers, so shift and capture see them as before. The ports carry no
  chain data in shift any more, which no test reads.

The block's reset thus asserts at once and releases on a ``clk`` edge, through the existing synchronous
resets. The only asynchronous step is ``test_mode`` itself, which reaches every register's next state through
the reset tree at its fall. The first version of this section put the hold on the port gates behind
``test_mode`` as well. ``ilk_active`` would then have fallen for the few tenths of a ns between ``test_mode``'s
fall and the hold's arrival through the reset roots (W2). The ports now take ``pending``, which stays 1 across
the fall. We chose the counter over a reset that asserts only at the synchroniser's output, which would leave
two ``clk`` edges in which the chains' contents run the block.

In release 2.0's netlist ``rst`` is the inverse of ``u_reset_sync/second_stage``, whose output feeds the scan
chain and one inverter (``rebuffer25931``) at the root of the reset tree, and ``port_rst`` likewise through one
buffer (``rebuffer37202``). The block's root moves to ``second_stage && (test_mode || (!test_seen && done))``,
an OAI21 and an inverter, and the ports' root to ``second_stage && !test_seen && done``, a NAND2 and an
inverter. ``test_mode`` is the output of the IR decode (``u_tap/_345_``), and a spare buffer carries it from the
TAP to the synchroniser and the block's root.

=================  =====  ===================================================================
spare              count  use
=================  =====  ===================================================================
sdfrbpq_1          8      synchroniser (2), counter (5), done (1)
xor2_1             5      counter bits
nand2_1            7      carry chain (5), done under ``rst_n``, port root
inv_1              9      carry chain (4), ``!done`` (2), done under ``rst_n``, roots (2)
nor2_1             6      clear of the five bits, ``!test_seen && done``
a21oi_1            1      done
o21ai_1            1      block root
buf_4, buf_1       3      ``test_mode`` from the TAP, the counter's clear, the port root's input
=================  =====  ===================================================================

The hold's release is a single-cycle path from ``done`` into every register through the reset tree. A first
trial put the flops where the counter found room and took ``test_seen`` to seven loads over 300 um, and setup
missed by 0.216 ns at ``u_packet/pkt_out_tdata[12]`` (W10). ``test_seen``, ``done``, the gate between them and
the block's root therefore take the group nearest the root (1560, 918), and the counter's clear takes
``test_seen`` through a buffer of its own. The counter spreads over the base groups around it within about
200 um, since a group holds one flop and one XOR.

Spare flops
~~~~~~~~~~~

The ten new flops take their clock from the nearest leaf net of the free ``clk`` tree (no clock gate between
the port and the leaf) that drives fewer than 8 pins, clocks flops alone and is driven by a buf_2 or stronger
(section Timing and tests without new cells), and they stay on no chain. The synchroniser and the
counter must, since a shift would clear them. The load tail stays off as well: the only chains with room are
the three of 873 flops, which run through plane 1's fit engine in another quadrant, so stitching a tracker flop
into them would cross distant branches with no latch in the groups and add about 1 mm of scan wire, and a chain
of 874 would go to 875. A spare flop keeps its reset on its group's tie-high and its scan input and scan enable
on its tie-low.

No scan pattern therefore tests the ten flops and their gates. Every pattern holds ``test_mode`` at 1, so the
hold would go untested on a chain as well. A ``done`` stuck at 1 removes the exit's reset, and a
``load_tail[1]`` stuck at 1 arms the monitor before its plan entries are in (W4). The integration notes add two
functional patterns for the chip's test program: an exit from SCAN_MODE with ``rst_n`` high after a load that
leaves the tracker armed, with the ports read for 35 cycles, and an ARM with a stream error in cycle 8, which
must be refused. The README lists the ten flops off the chains against the requirements' full scan.

The chain balance check counts every used spare flop as a scan flop that must be on a chain, unless the ECO's
list of used spares names it. The unloaded-cell check and the spare check read the same list, since a used
spare takes inputs from logic. Each keeps a bad input: a used spare that the list leaves out.

Clock slew
~~~~~~~~~~

The pins over 0.3 ns on release 2.0 are not behind a long wire from a gate. The log gate of the tracker
(``u_tracker/u_log_gate``) stands at (2142, 692), between its registers beside the two history SRAMs, and its
subtree's first buffer (``clkbuf_0_u_tracker__00192_``, a buf_4 at (2050, 662)) drives a short branch and a
510 um wire over the SRAMs to the north branch at (2043, 1172). That buffer's output is at 0.303 ns and the two
branch inputs at 0.318 and 0.303 ns, the three pins over the limit. We listed the wires from each of the 320
``sg13g2_slgcp_1`` gates (the region copies included) and from each gated subtree's first buffer by the distance
from driver to load. None from a gate runs over 300 um. Ten from a first buffer run over 420 um, the longest
622 um (the limit register's gate, ``u_tracker__00176_``), and the clock slew check of release 2.0 puts every
pin of them but this net's under 0.3 ns in every mode at both corners.

No spare stands over the SRAMs, so the wire cannot be split in the middle. The trials on the ECO'd layout, read
by the project's clock slew check at the slow corner, were:

====================================================================  ===============  =====================
change                                                                before metal     final layout, setup
                                                                      fill (ns)        and hold (ns)
====================================================================  ===============  =====================
none (release 2.0)                                                    0.318            0.318
a spare buf_4 beside the first buffer on each branch                  0.314
the same, north net at twice the spacing                              0.272
the same, north net at three times the spacing                                         0.279, +0.515, +0.017
a spare buf_4 on the north branch only, three times the spacing                        0.279, +0.493, +0.014
the original net at twice the width and spacing                       0.311
the original net at twice the spacing                                 0.295
the original net at three times the spacing                           0.291            0.304, +0.628, +0.064
the original net at five times the spacing                                             0.345
====================================================================  ===============  =====================

The wire's capacitance sets the slew, not its resistance: a buf_4 of its own barely helps, wider metal makes it
worse and wider spacing takes coupling off. The first trials were judged before metal fill, and the flow's fill
then takes the freed tracks, so that three times the spacing gives 0.304 ns on the final layout instead of 0.291.
A spare buffer on the long branch with wider spacing meets the slew, but that half of the subtree then runs
0.2 to 0.3 ns behind the other, and hold falls to +0.017 ns and setup to +0.515 ns or less, under the targets.
The wider spacing alone also moved the subtree: in the second closing attempt, where the incremental router laid
the net on another path, hold into ``u_tracker/log_slot``, a register of this subtree, fell to -0.088 ns at the
fast corner. The ECO therefore leaves the net as release 2.0 routed it, and the release lists the slew miss at
0.318 ns after these three kinds of attempt. Keeping fill off the net's neighbour tracks, or a buffer in the base
layers beside the north branch, would meet it in the next base-layer revision. The skew and insertion misses of
release 2.0 stay listed as well: a balance of the roots on the extracted tree needs cells in the base layers, so
it belongs to that revision too.

Frozen layout
~~~~~~~~~~~~~

The sign-off configuration of release 2.1 includes the locked limits and a ``[frozen]`` table whose start is
release 2.0's final layout. It keeps the base layers (the same cells in the same places, fill included), the
ports, pins, pin order and outline. The metal and via layers may change. Its goals are no cell added, removed,
moved or resized. The used spares keep their names, so the table needs no except entry. The ECO runs on release
2.0's routed database before metal fill, and the flow's finish step makes fill, the final database and the GDS
again.

Timing and tests without new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup. The load tail's paths are one gate between flops within 100 um. The reset roots gain an OAI21 and an
  inverter, about 0.15 ns plus their wires, ahead of the reset tree, and the ECO's timing run gives the reset
  paths' slack. Nothing can be resized, so a path that misses is mended by moving a pin to another net of the
  same function or to a spare nearer its load.
- Hold. The new flops sit on free leaves beside logic that the same leaves clock. The two reset roots add delay,
  which helps hold.
- Electrical. Every moved or new net stays within the fanout limit of 8, and each spare drives no more than
  about 210 um, but ``test_mode``'s copy from the TAP (360 um), which is static in every mode.
- Clock leaves. A spare flop takes the nearest leaf of the free tree that clocks flops alone and is driven by a
  buf_2 or stronger. Leaves that also clock gates run early by the depth of the gated subtrees, and a first run
  that let two counter flops onto such leaves put them 0.7 ns ahead of the tree. A buf_1 leaf is sized for the
  flops beside it, and the first closing run found 16 clock pins of three such leaves at 171 ps at the typical
  corner, over sign-off's 150 ps, once spare flops 70 to 150 um away had joined them.
- Antennas. Spare inputs are small, so a new net of more than about 400 um can break the antenna rule with no
  diode to add. The router's antenna repair by a jump to a higher metal is the only remedy, and sign-off's
  antenna check reads the result.
- Equivalence. The flow proves the ECO's routed netlist equal to the patched RTL in two steps through the
  patched RTL's synthesized netlist, each step by the equivalence tool (run record of the equivalence).
- Netlist tests. The four-state reset simulation gains a scan exit without ``rst_n`` and one with ``trst_n``
  first, both failing on release 2.0's routed netlist. The scan shift, BIST and scan-enable pulse simulations
  run on the ECO'd layout as before.

Other items of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutant 9 of the draw over all modules opens a fit-lane stage's clock gate in every cycle after reset. The bench
  patch adds the rule of section Clock gating, that a stage's gate enable is low in every cycle outside reset in
  which that stage takes no valid data, as a check on the RTL over the workload and an idle interval.
- The parasitics row of release 2.0 is traced to the shapes where the spare tie net's two pieces meet, and the
  ECO routes that net again if the joint is a shape that an extractor need not join.

Release 3.0
-----------

Release 3.0 is the next base-layer revision. Release 2.1's RTL and bench are the mainline, and the layout is
built again from synthesis on the frozen outline. The function does not change: the load tail and the scan-exit
hold of release 2.1 are now plain RTL, synthesized and scanned with the rest. Four things change in the layout,
all of them left open by release 2.1: every register that can sit on a chain does, the ``clk`` tree keeps its
pins within the slew limit by a rule, a stage on the routed database balances the tree's leaves, and the spares
are sized from both ECOs. The ninth review round read this section before the layout work.

What stays
~~~~~~~~~~

- The outline (die 2574.0 x 1930.5 um, core from (10.08, 11.34)), the 17 macros and their halos, the pins and
  their order, and the power grid with its ten taps. No pin moves, so the integration notes' pin table stands.
- The constraints of every mode, with the one change that their comments now describe the mainline, and the
  clock gating: 239 gates in the RTL, ``scan_en && test_mode`` at every test enable and every SE pin.
- The top of the ``clk`` tree (section Clock tree of release 2.0), the gate copies by region, the macro branch
  and its advance of 0.8 ns, and the builder's cell list (buf_1 to buf_4 below the taps).

Scan
~~~~

The block has 14,005 registers. 13,989 sit on the 16 chains, 874 or 875 flops to a chain (lockup latches not
counted, so a chain's shift length is its flops plus its latches), the counter and done flag of the scan-exit
hold and the two load-tail flops among them. The four lockup latches sit where the stitch puts them (section
Test), and the chain balance check counts flops. Sixteen registers stay off:

=======================================  =====  ==============================================================
registers                                count  reason, and the test that covers them instead
=======================================  =====  ==============================================================
TAP controller state, both instruction   14     ``trst_n`` clears them asynchronously, and shifting through
stages, BIST start bit, ``tdo`` flop            them would walk the TAP out of SCAN_MODE and drop
                                                ``test_mode`` in the middle of a pattern (IEEE 1149.1 keeps the
                                                TAP out of the scan path). The bench's JTAG runs (IDCODE,
                                                BYPASS, every instruction, ``trst_n`` at random phases) and the
                                                netlist reset simulation's TAP exits cover them.
``test_mode`` synchroniser of the        2      they must read 1 after any shift, so that the hold restarts
scan-exit hold (``meta``, ``q``)                from the synchronised fall whatever the last unload left in
                                                the counter (below). The netlist reset simulation's three scan
                                                exits, run after random chain contents, cover them in
                                                simulation, and the exit pattern of the integration notes on
                                                the tester (below).
=======================================  =====  ==============================================================

How the exit comes out the same whatever a shift leaves. The counter and ``done`` are cleared in every cycle in
which the synchroniser's output ``test_seen`` is 1. Its two flops sample ``test_mode``, which is 1 through every
shift and capture, so they hold 1 when SCAN_MODE ends, whatever the chains carried; the hold (``!test_mode &&
pending``, with ``pending = test_seen || !done``) starts at the fall itself, and for the two ``clk`` edges until
the synchroniser lets go the counter and ``done`` are cleared again. The count then runs 32 edges from 0, and the
hold ends on the edge after ``done`` rises, 34 edges after the fall as in release 2.1. The counter's own state
at the fall, which the last unload decides, never reaches the exit. The price is test coverage: in capture,
``test_seen`` is 1, so the counter's increment and ``done``'s set terms capture constants and their faults are
untestable by scan. The exits of the netlist reset simulation exercise those terms, and the scan simulation
shifts through the counter and ``done`` like every other chain flop.

What scan and the tester see of the exit logic:

- A synchroniser stage stuck at 0 is seen by scan: in capture the counter then takes its count plus one where
  the good die takes 0.
- A stage stuck at 1 keeps the block in reset after the exit. Scan cannot see it, since the good die also reads
  1 in every capture, and the exit pattern does.
- ``done``'s set terms stuck at 1 end the hold after two or three edges and open the ports some 31 edges early.
  Neither scan nor BIST sees it. The exit pattern of the integration notes (leave SCAN_MODE with ``rst_n`` high
  and read the ports for 37 cycles: closed through the 34th or 35th edge, ``pkt_in_tready`` up from the 35th or
  36th) is the only production test of the count, and the netlist reset simulation checks the same length in
  every exit.
- The unused spare flops are not registers of the design: they hold 0 and drive nothing, and stay off the
  chains (section Release 2.0, Spare cells). A later ECO that uses one puts it on a chain or lists it.

Scan exit in the mainline RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` reaches the reset roots directly, not only through the synchroniser: ``rst = sync_rst ||
(!test_mode && pending)``. The hold must start at the fall. Through the synchroniser alone, the two ``clk``
edges after the fall would run the registers from the last unload's state, the BIST collars' handshake and the
TAP's start synchroniser included, before the reset took over. The direct path makes the first edge after the
fall a reset edge for every register. It does not hold back the macros at that edge: their enables come from
registers, so an access that the last unload set up can still happen at the first edge. That is harmless,
since SCAN_MODE leaves the memories' contents undefined and the tables must be loaded again after it
(integration notes, exit procedure).

Every register behind the reset roots is therefore an endpoint of the ``test_mode`` crossing. Release 2.1's
sign-off counted 26,176 excepted endpoints against release 2.0's 322, which reached only the interlock outputs,
the arming check and the gate enables. The reset tree reaches the data pins of the scanned registers through
synthesis's folded resets, and sign-off's count, which is larger than the register count, holds more than those
pins. Release 3.0's closing run counts 26,198.

The constraint stays one ``clk`` period with no hold check (section Clocks, resets and modes). It is safe
because nothing at a port or in a register depends on the edge at which a register first sees the reset: the
ports are closed by ``pending``, a flop output that is 1 from the second edge under SCAN_MODE to the end of the
count (``test_seen`` until it lets go, then ``!done``), and ``rst`` stays 1 for the same 34 edges, so a register
that misses the reset at the first edge takes it at the second. A fall by ``trst_n`` passes the IR's
asynchronous clear first and is asynchronous anyway; the hold absorbs it the same way. A visit with a single
``clk`` edge under SCAN_MODE arms the hold one edge late: the ports show that edge's result until the first edge
after the fall, which closes them through the 34th, and the hold runs from the second to the 34th edge (interface
specification, Resets).

Clock slew
~~~~~~~~~~

Release 2.1 left one pin at 0.318 ns at the slow corner (limit 0.3 ns): the first buffer of the log gate's
subtree drove 510 um of wire over the history SRAMs. The builder aims at 0.2 ns with placement estimates, and
those miss the wire that the router lays. Release 3.0 puts a rule on every clock net: its wire may not be longer
than its driver can take within 0.22 ns of slew at its loads at the slow corner. That leaves 0.08 ns under the
limit for coupling beside metal fill and for the spread between layouts; a buffer passes on almost none of its
input slew, so the margin is not spent along a chain of them. The lengths come from the first routed, filled
and extracted layout of this release (run record of the clock slew rule): the wires are sorted into 50 um bins
by routed length, and a driver's length is the upper end of the last bin whose worst load stayed at or under
0.22 ns before the first bin over it. buf_8 and buf_16 drove few long nets there, so their lengths come from a
straight-line fit of the worst slew on length, plus the fit's largest miss.

==============  ===============  ====================================================
driver          longest wire um  first layout, worst slew at the loads by wire length
==============  ===============  ====================================================
buf_1           100              0.209 ns in 50 to 100 um, 0.255 in 100 to 150, 0.302 at 239
buf_2           400              0.208 ns in 350 to 400 um, 0.252 in 500 to 550
buf_4           800              0.216 ns in 750 to 800 um, 0.229 in 800 to 850, 0.287 at 1,250
buf_8           1,400            0.133 ns at 963 um; fit 0.20 ns at 1,400
buf_16          1,900            0.203 ns in 1,850 to 1,900 um
clock gate      150              0.208 ns in 100 to 150 um, 0.270 in 150 to 200, 0.286 at 299
==============  ===============  ====================================================

Register clock pins are also held to sign-off's 150 ps at the typical corner, about 0.23 ns at the slow corner
by the cells' ratio of 1.54. Their nets are the builder's leaves, within its cluster diameter of 60 um and its
aim of 0.2 ns, and on the first layout no leaf passed 0.190 ns at the slow corner; the rule only ever makes a
driver stronger, so it cannot raise them. The project's check reads the slow and fast corners and sign-off's
clocks check the typical one.

- Pricing. A net's wire is priced by a rectilinear spanning tree over its pins. Over a macro only Metal5 is free
  for signals, and it runs east to west, so an edge that must pass a macro from below to above runs round its
  nearer side and is priced with twice that distance added. On the first layout the worst pin (0.449 ns) was on
  a two-load net of the slot-0 entry gate's region copy whose pins lay 596 um apart across the history SRAMs: the
  router laid 1,826 um round them.
- Action. A buffer over its length is replaced by the smallest buffer that takes the wire. A clock gate's output
  net over 150 um gets a buffer of that size beside the gate. The rule runs after the builder has built the gated
  subtrees, so that their depth is known when the early roots are chosen and the taps' trees are balanced, again
  after the taps' trees, before the roots are split and balanced, and once more over every clock net after the
  macro branch and the ``tck`` tree are built.
- The top obeys it: its legs are buf_16 on double-width Metal4 and Metal5. One quadrant leg and two tap nets
  are priced just over 1,900 um with their detours; the rule names them in the tree stage's log, and the check
  on the final layout reads them (0.213 ns at worst on the first layout with the rule).
- Cells. The builder still works with buf_1 to buf_4 below the taps; the rule may put buf_8 or buf_16 on a net
  that it prices long, which section What stays does not bar.
- Worked case. The log gate (``u_tracker/u_log_gate``) drives its subtree's first buffer over 299 um, which
  takes a buffer beside the gate, and that buffer drives 1,103 um across the history SRAMs, which takes a buf_8
  in place of a buf_4.
- The project's clock slew check reads every clock pin of both trees in every mode at the slow and fast corners
  on the final filled layout, extracted as sign-off extracts it (section Release 3.2), and sign-off's clocks check
  reads the register clock pins at the typical corner.

Skew and insertion
~~~~~~~~~~~~~~~~~~

Release 2.0's closing layout read 0.384 ns of skew over the ``clk`` flops and 2.023 ns of mean insertion at the
slow corner, routed and extracted, against 0.15 ns and 1.75 ns. The tree step balances the roots by their
latencies on placement estimates, and extraction then moves the roots apart by up to 0.1 ns (clk tree record of
release 2.0). Release 3.0 adds a stage on the routed database: it extracts the tree, measures each leaf's
registers, and brings early leaves towards the window round the tree's middle with delay cells ahead of them
and late ones with larger drivers, then places the new cells with all others locked, routes only the touched
nets and measures again. This is the third kind of attempt, after the builder's own limits and the balance of
roots on estimates. What it can reach follows from the spread inside the leaves and under each root, which no
cell ahead of a leaf changes: the run record of the balance gives that floor, and the release lists the best
figure if it misses.

- Steps. The smallest delay cell ahead of a leaf adds about 0.2 ns at the slow corner, more than most early
  leaves lack, so the stage takes a buffer where a smaller step fits and leaves a leaf alone that no step brings
  nearer the window.
- Timing. A leaf made later loses hold on every path it captures and setup on every path it launches, by about
  0.1 ns at the fast corner and 0.2 ns at the slow one for a delay cell, and the stage runs after the last
  repair. It therefore keeps a change only where the paths through that leaf keep the release's margins (hold
  +0.05 ns at the fast corner, setup +0.5 ns at the slow corner, both with the touched nets extracted), and the
  layout's sign-off slack, clocks and clock slew checks judge the result. Lockup latches sit by the chain's
  crossings between the top's branches, which the stage does not move.
- Insertion. Delay cells can only raise the mean; larger drivers on the late leaves lower it a little, and so
  does taking out the tree step's own delay cells ahead of roots that the extraction shows late (the root
  balance set them on placement estimates). The tree is about ten cells deep from the port, which the kit's
  fanout limit of 8, which sign-off's electrical check holds, sets with buf_4 below the taps: 14,005 sinks take
  five levels of eight below the taps' four top levels. So 1.75 ns is out of this stage's reach unless the
  gated subtrees get shallower; the figure before and after is reported, and a miss stays listed.
- Method as built (run record of the post-route balance): six rounds, each extracting at the slow corner, with a
  window of 0.12 ns below an aim of 1.84 ns (or below the latest sink that cannot be made earlier), buffers above
  late sinks one size up where that helps, the tree step's delay cells out within the fanout limit, and buf_1,
  buf_4 or delay cells of 0.13 to 0.62 ns ahead of early subtrees, each cell's measured effect fed to the next
  round. New cells are ``clk_balance_<n>``, legalized with every other cell locked, fill placed again and only the
  changed nets routed; the stage stops on a router violation or a changed net left without wire. The timing
  guard takes a balance cell out above any register whose paths fall under its margins, in func mode. Its
  session holds both corners, and on the first balanced layout sign-off's fast corner alone read hold up to
  0.03 ns worse than the guard, so a guard margin of 0.1 ns would have left registers early (skew 0.258 ns).
  The guard therefore keeps 0.05 ns, and the stage ends with hold buffers on the data paths under 0.07 ns in
  its reading, placed and routed like the balance cells.

Spare cells
~~~~~~~~~~~

The spare groups of release 2.0 are sized again from both ECOs: release 1.2's 258 cone cells, 45 of which found
no spare of their kind within 100 um, and release 2.1's 48 spares. Each cell of either ECO must find a like
spare within 100 um of the place it wanted, each spare serving one cell. The place a cell wanted is where the
cells of its cone stand in release 3.0's own placement, found by the registers of the cone, which keep their
names from layout to layout, and the utilization with the spares
must stay within 67% of the frozen core by the plan's count (section Release 2.0, Spare cells). Names, ties,
``dont_touch`` and the spare checks stay as in release 2.0, and the hand-off's spare list is written again from
the final layout.

On release 3.0's placement release 2.0's groups served 257 of release 1.2's 258 cells and 46 of release 2.1's 48
spares: the spot-dose logic lies at the east and south edges of the tracker's box, beyond the last dense row
and column, the scan-exit hold wants eight flops at one reset root where about six dense groups of one flop
each lie within 100 um, and nine packet registers at the north pins stood up to 123 um from a group, since the
base lattice's top row sat 114 um inside the core (run record of the spares of release 3.0). So:

- Base groups stand on a lattice that spans the core less half a pitch, at a step of at most 140 um (134.1 by
  136.1 um on this core), so that every free point lies within 99 um of one.
- Dense groups stand on a 70 um lattice over the boxes of the middle 90% of the tracker's and the packet unit's
  cells, each box widened by 35 um on every side.
- A dense group holds two flops, three NAND2, two NOR2, three A21OI, two A22OI, three O21AI, two XOR2, a MUX2,
  six inverters, a buf_1 and a buf_4, tied through eight tie-low cells and one tie-high; a base group stays as
  in release 2.0.
- Each ECO, replayed alone, then finds a distinct spare of each needed kind within 100 um of every cell it
  needs (258 of 258 within 69.2 um, 48 of 48 within 69.6 um), which a project check measures on the final
  layout (``scripts/spare_reach.py``). The 307 groups take 99,066 um2, and the plan's count of the frozen core
  comes to 66.62% with them and 64.59% without, under the ceiling of 67%.

Power figure
~~~~~~~~~~~~

The load script gave 92.6 mW on release 2.1's layout against 100.3 mW on release 2.0's at the same activity. The
release traces that difference to the cells and nets that lost power and to the script's inputs before it quotes
a workload figure, and the figure's bar is 101.1 mW by the script as it then stands.

Tests
~~~~~

- The netlist tests (scan, reset with release 2.1's three exits, BIST, scan-enable pulse) run on the new routed
  netlist with their fault runs; the scan simulation shifts through every chain flop, the exit logic included.
- The eighth round's cases that were not run become tests: the scan exit on the routed netlist with extracted
  delays, test mode or a BIST start in cycles 9 and 10 of an ARM, and the fall of ``test_mode`` at ten phases
  or more across one ``clk`` period, each exit checked for a hold of 34 edges or 35 with the ports closed
  throughout. A phase within the synchroniser's setup window may come out as either length; the test accepts
  both there and no other.
- The exits also run with ``clk`` stopped across the fall, with a single ``clk`` edge under SCAN_MODE (the hold
  one edge late, interface specification, Resets), and straight after a shift with no capture edge, so that the
  counter's state at the fall is whatever the last unload left.
- Every survivor of both mutant draws is traced one by one (run record of the mutants of release 3.0).

Release 3.1
-----------

Release 3.1 mends five RTL faults of release 3.0 and two faults of the flow that CI runs. We build its layout
again from synthesis on the frozen outline, with the flow and settings of release 3.0, rather than as a functional
ECO on release 3.0's routed database. The mends reach the tracker's slot logic, the fit engine's window and the
reset roots, which an ECO would have to cut into the placed cones of three units, while a run from synthesis
takes about six minutes on this flow and keeps one script for every release. The outline, macros, pins, grid,
clock tree top, clock rule, balance stage and spare plan stay as in section Release 3.0.

- The tracker refuses an ARM with NOT_READY when a position or width trip shows during the plan load, up to
  cycle 11 (interface specification, Arming).
- Each plane's fit goes to its own frame's slot however early or late it ends within the 512 cycles of section
  Latency and throughput. A slot takes a plane's fit while it lacks that plane and its frame ended at most 512
  cycles ago, and the newest slot takes it otherwise.
- A BIST start stops the dose and fit history logs still pending, so HISTORY_POINTER reads 0 after the run until
  the first frame is logged (interface specification, BIST register).
- The fit window starts at an even strip at every L (section Number formats), so the accuracy of section
  Accuracy holds at L = 5 and 6. The fits at L = 2 are unchanged.
- The port gates take their root from the logic synchroniser's second stage, so they close at the edge at which
  the reset takes hold, whatever the timing of ``rst_n`` (interface specification, Resets).
- The test command times the routed layout after the clock balance, setup at the slow corner and hold at both in
  every mode, and fails on negative slack that ``signoff/pending`` does not list. The synthesis stage's hash reads
  every constraint file, so a changed budget or exception builds the layout again.

The block has 14,016 registers: the port gates' synchroniser gives up two and the tracker's slot ages take 13
more. 14,000 sit on the 16 chains, 875 to a chain, and the same 16 stay off as in release 3.0.

Scan wiring now counts the scan-only part of the scan-enable tree (section Test). That tree is about 200 mm of
routed wire against some 250 mm of chain wire, so the share is near 7% and the requirement's 4% is missed. We
see no layout change that brings the tree to the 50 mm or so that 4% would leave it, since each of the 14,000
SE pins needs the net and the registers cover the whole core. The miss is listed in ``signoff/pending`` under the
check's key and in the README.


Release 3.2
-----------

Release 3.2 keeps release 3.1's RTL, constraints, outline, floorplan, placement and the tree stage's clock tree,
and changes the clock balance stage so that no clock pin passes the constraints' clock-path slew limit of 0.3 ns
in sign-off's view. Release 3.1 had one pin at 0.313 ns at the slow corner there, in every mode: the input of a
buffer in a tracker gate's region subtree, whose driver stands beside the history SRAM column with about 700 um of
routed wire to it (runs record of the clock slew of release 3.2). The project's clock slew check read the flow's
own extraction, which gave 0.256 ns on that layout, and the lengths of the clock rule (section Release 3.0, Clock
slew) were measured on that extraction too.

- After its rounds, the balance stage reads sign-off's view (OpenROAD's extraction at sign-off's RC corners, as
  its final repairs do) and moves the driver of each clock pin over 0.285 ns at the slow corner to the middle of
  its loads along the side where it stands, where that point is clear of the macros, and then runs its rounds
  again. The aim leaves 0.015 ns under the limit and lies above the designed top's port net (0.282 ns), which is
  not to move. A repeater ahead of the pin also met the slew, but made the subtree 0.12 ns later and the skew
  0.245 ns by the clock report.
- The project's clock slew check reads sign-off's view of the final layout, and the test command runs the same
  check on the routed layout with the routed slack check's extraction.
- The moved buffer brings its registers earlier in sign-off's view: the latest register there arrives at
  2.362 ns against 2.465 ns, and the registers spread over 0.335 ns against 0.438 ns. The flow's view, on which
  the balance plans, keeps its skew of 0.130 ns.

Power
-----

The grid has Metal1 rails under the cells, TopMetal1 straps north to south and TopMetal2 straps east to west.
The rails take via stacks straight up to TopMetal1. Over the macros, Metal5 straps east to west pick up their
Metal4 VDD, VDDARRAY and VSS pins and join the TopMetal1 straps above. Over the cells Metal5 carries no supply,
since its straps would run parallel to the rails and join nothing. Five taps
per rail are the block's only supply pins, on TopMetal2. VDD has three on the north edge (1/6, 1/2 and 5/6 of the
width) and two on the south (1/3 and 2/3), and VSS is mirrored, so each edge carries five taps. Parallel
TopMetal2 lines wider than 5 um stand at least 5 um apart (the kit's TM2.bR).

The limit is 2% of the supply at 1.25 times the heavier of two loads, the sustained treatment with all six
streams or BIST on all 17 macros at once. The project's load script measures both on the final layout, the
sign-off configuration names the heavier as its power load, and sign-off measures the drop at that load's own
power, so the limit there is 2% / 1.25 = 1.6%. Gating takes more power off the idle datapath of BIST than off
the workload, so the two loads are measured again at every release. The lighter load draws its current in the
fit lanes and the corrections rather than at the macros' pin edges, so its own drop is measured once a release
by a sign-off run of power and ir with it as the load.
