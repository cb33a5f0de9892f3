Ebetsu-BSM interface specification
==================================

Ebetsu-BSM (level and top module ``bsm``) is the beam safety monitor of one nozzle. It takes six chamber
streams, corrects them, fits position and width on the four strip planes, sums the two pad planes into frame
dose, follows the treatment plan spot by spot and holds the interlock asserted whenever dose, position, width
or its own ability to measure leave the plan. This document gives what is seen at the ports and in the
registers, fully enough to verify the block from. The plan gives the architecture and the derivation of the
sizes and budgets.

Clocks and parameter
--------------------

================  =========  ==========================================================
name              period     use
================  =========  ==========================================================
``clk``           7.8125 ns  every function, the packet and result streams, memory BIST
``tck``           50 ns      the 1149.1 TAP, asynchronous to ``clk``
================  =========  ==========================================================

All ``clk`` ports are sampled and driven on the rising edge of ``clk``. ``tdi`` and ``tms`` are sampled on the
rising edge of ``tck`` and ``tdo`` changes on its falling edge. The top has one parameter, ``FIT_LANES`` (L),
legal from 2 to 6. It sets the number of frame buffer macros and so the number of BIST fail bits. With
M = max(2, ceil(L/2)) frame buffers per strip plane the block holds N = 9 + 4M macros (17 for L up to 4).

Ports
-----

=====================  ===  =====  =================================================================
port                   dir  width  description
=====================  ===  =====  =================================================================
``clk``                in   1      main clock
``rst_n``              in   1      reset of the ``clk`` domain, active low, synchronised inside
``cs<k>_valid``        in   1      stream k sample valid, k = 0 to 5
``cs<k>_first``        in   1      stream k channel 0 marker
``cs<k>_data``         in   20     stream k sample, unsigned ADC code
``pkt_in_tvalid``      in   1      command stream
``pkt_in_tready``      out  1
``pkt_in_tdata``       in   32
``pkt_in_tlast``       in   1
``pkt_out_tvalid``     out  1      reply stream
``pkt_out_tready``     in   1
``pkt_out_tdata``      out  32
``pkt_out_tlast``      out  1
``res_tvalid``         out  1      result stream, one record a frame
``res_tready``         in   1
``res_tdata``          out  64
``res_tlast``          out  1
``ilk_active``         out  1      interlock, 1 = beam must be off
``ilk_cause``          out  6      interlock causes, see section Interlock
``spot_done``          out  1      the current spot has received its planned dose and is not acked
``spot_index``         out  9      current spot of the plan
``spot_ack``           in   1      the beam sequencer has moved to the next spot
``scan_in``            in   16     scan chain inputs
``scan_out``           out  16     scan chain outputs, 0 in the RTL, stitched by the flow
``scan_en``            in   1      scan shift enable, acts only under SCAN_MODE
``tck``                in   1      test clock
``tms``                in   1      test mode select
``tdi``                in   1      test data in
``tdo``                out  1      test data out
``trst_n``             in   1      TAP reset, active low, asynchronous
=====================  ===  =====  =================================================================

Streams 0 to 3 are the strip planes X1, Y1, X2 and Y2, and streams 4 and 5 are the pad planes of chambers 1 and
2. ``scan_in`` is used only by the scan chains that the flow inserts. ``scan_en`` shifts the chains and opens
every clock gate, but only while the IR of the TAP holds SCAN_MODE (section TAP). Otherwise it has no effect at
the ports or in the registers, whatever its level. Both are held at 0 in functional operation.

Chamber streams
---------------

Each stream delivers the 256 channels of its plane in order, channel 0 first, one sample on every other cycle,
so that a frame is 512 cycles. ``cs<k>_valid`` is high in every second cycle and ``cs<k>_first`` is high together
with the valid of channel 0. Frames follow each other without a gap. The six streams run in lockstep: their valid
and first signals are equal in every cycle. A sample is an unsigned 20-bit code.

The frame of a sample is counted from its channel 0. The last sample of a frame is its channel 255, and the frame
ends in the cycle in which that sample is presented at the port. Frame numbers count from 0 for the first frame
whose channel 0 comes after reset (or after a BIST run). A partial frame after reset gives no record and no
history entry.

Stream supervision
~~~~~~~~~~~~~~~~~~

Each stream has a checker that runs at all times, armed or not. After reset, and after any error, the checker
waits for a valid sample with ``first`` set. From there it expects exactly the pattern above. Each of these is an
error of stream k:

- a valid cycle directly after a valid cycle, or two cycles in a row without valid
- ``first`` on any sample but the one that follows 255 samples since the last ``first``, or a missing ``first``
  there
- ``first`` without ``valid``
- ``cs<k>_valid`` or ``cs<k>_first`` different from stream 0's in the same cycle (streams 1 to 5)

A stream is ``ok`` once it has delivered one whole frame without error, that is at the second ``first`` after the
checker started. An error clears ``ok`` at once. Arming needs all six streams ``ok``. While armed, a stream that
leaves ``ok`` raises the fault interlock, so a lost link, a dropped sample or a slipped frame stops the beam.

Correction
----------

Each stream has a calibration table of 256 words, one per channel.

==========  ======  ======================================
bits        field   format
==========  ======  ======================================
[15:0]      ped     pedestal, unsigned counts
[31:16]     gain    unsigned Q2.14 (0x4000 is 1.0)
==========  ======  ======================================

The corrected sample of channel c is ``q = floor((d - ped[c]) * gain[c] / 2^14)``, computed exactly in signed
arithmetic and kept as a 24-bit signed value. It is never clamped. With the ranges above it cannot overflow. While a stream's
table is not valid (section Table valid bits) its corrected samples are 0.

Strip plane fits
----------------

Each strip plane gives one fit a frame: a mean and a width in strips, both unsigned Q8.8, and three flags.

========  ==========================================================================================
flag      meaning
========  ==========================================================================================
beam_on   the unweighted sum S0 of the frame's corrected samples is at least ``BEAM_ON_THRESHOLD``
sat       the width could not be measured within the fit's range (too wide for the window)
bad       a weighted pass found no charge in its window (its weighted S0 below a quarter of
          ``BEAM_ON_THRESHOLD``) or a variance that is not positive
========  ==========================================================================================

Strip x of a plane has its centre at x + 0.5 strips, so the mean of a plane lies between 0 and 256. The fit
method, its fixed-point formats and its accuracy are given in the plan, section Fit engine. For a Gaussian beam
of width 1 to 8 strips whose mean lies at least four widths inside the plane, the mean and the width are within
1/16 strip of the true values, with no noise. If pass 1 gives a variance that is not positive while beam_on is
set, the weighted passes start from ``START_WIDTH``. A fit with beam_on clear, or with bad set, reports mean and
width as 0. A fit with sat set reports the mean of its window and the width 0xFFFF.

Dose
----

The frame sum of a pad plane is the 32-bit signed sum of its 256 corrected samples. The frame dose is the 33-bit
signed sum of the two pad planes' frame sums of the same frame. Dose is in counts of corrected samples. A frame
that the two pad planes do not start and end together gets no frame dose and no dose history entry, and its
result record carries frame dose 0, D 0 and ``spot_done`` 0.

Treatment plan and tracking
---------------------------

The plan holds up to 512 spots, entry i for spot i.

==========  ============  ==========================================================
bits        field         format
==========  ============  ==========================================================
[11:0]      target_x      unsigned Q8.4 strips, checked against planes X1 and X2
[23:12]     target_y      unsigned Q8.4 strips, checked against planes Y1 and Y2
[31:24]     width_limit   unsigned Q5.3 strips, the largest width allowed
[63:32]     dose          unsigned, units of 2^16 counts
==========  ============  ==========================================================

While armed, the monitor keeps the current spot ``spot_index`` and its 48-bit signed spot dose D. Each frame
belongs to the spot that is current in the cycle in which the frame ends. A frame counts as ended while armed when
the monitor is armed in the cycle after its end, as ``ilk_cause[3]`` shows it in that cycle, and only such a frame
is charged. When the frame dose F of that frame is known, D becomes D + F and, in the same step, with
``Dh = floor(D / 2^16)``:

- ``spot_done`` rises when Dh >= dose
- the overdose interlock rises when Dh > dose + ``OVERDOSE_MARGIN`` (computed without overflow)

A trip that shows at the ports by cycle 8 after a charged frame's end drops that frame's add, so D, ``spot_done``
and the overdose check stay as they were and the frame's record carries D 0. A later trip leaves the add to run.

The spot then stays current, and keeps adding its frames and checking overdose, until the beam sequencer acks it.
``spot_ack`` is taken on its rising edge, and each edge is judged by ``spot_done`` as it is at the port in the
cycle in which the edge arrives. A rising edge while ``spot_done`` is high is an ack. The spot index then advances
by one, D returns to 0, ``spot_done`` falls, and the next entry's targets, limits and dose take effect together.
``spot_index`` and ``spot_done`` change at the ports two cycles after the edge arrives. A rising edge while
``spot_done`` is low (early, or a second ack) is ignored and counted in ``ACK_ERROR_COUNT``, also when
``spot_done`` rises in the very next cycle. An ack that arrives before the cycle in which a frame ends moves that
frame to the next spot. One that arrives in that cycle or later, but before the frame's dose has been added, is
held and takes effect right after the add, so that the frame is charged to the spot in which it ended. The ports
show a held ack's ``spot_index`` and ``spot_done`` at the latest in cycle 12 after its frame's end. A rising edge
while an ack is held is a second ack, although ``spot_done`` is still high. An ack of the last spot of the plan
completes the plan and disarms the monitor, and ``spot_index`` keeps the last spot. not_armed then rises with the
fall of ``spot_done``, two cycles after the edge for an ack that is not held.

Whether an ack finds the monitor armed is decided in the cycle after the edge arrives, by the armed state that
``ilk_cause[3]`` shows in that cycle, as for a frame end. While the monitor is disarmed, ``spot_done`` can still be
high (after a trip, test mode or the start of a BIST run). An ack then lowers ``spot_done`` and does nothing else:
``spot_index``, D and the entries keep their values until the next ARM sets them, and nothing is counted. Acks
are held only while the monitor is armed, so an ack that finds it disarmed, also during an ARM's plan load, is
never held and an ARM never meets a held ack. An ack that is held when the monitor disarms ends in the same way,
and ``spot_done`` falls in the cycle after the disarm shows at the ports.

Around a trip this gives one outcome for each cycle. Let the trip show at the ports in cycle p, where
``ilk_active`` and ``ilk_cause[3]`` rise:

- An ack that arrives in cycle p - 2 or earlier finds the monitor armed and advances the spot, unless it is held
  for a frame whose own add trips the monitor. Such a held ack ends as a disarmed ack, so no ack between the end
  of an overdosing frame and its trip advances the spot.
- An ack that arrives in cycle p - 1 or later finds the monitor disarmed. It lowers ``spot_done`` if
  ``spot_done`` was high in the cycle in which it arrived, and is counted otherwise. When the add that trips also
  raises ``spot_done`` in cycle p, an ack before cycle p is counted.

After a disarmed ack the ports show the spot at which the monitor stopped, with ``spot_done`` low, as they do after
a trip in mid-spot.

Each fit is checked against the entry of its own frame's spot, even if the spot has been acked since. Every
frame that ended while armed is checked, even if the monitor has disarmed since (after the ack of the last spot
or another trip). A fit of such a frame with beam_on set raises:

- the position interlock when bad is set, or when ``|mean - target| > POSITION_TOLERANCE`` (target_x for
  planes X1 and X2, target_y for Y1 and Y2)
- the width interlock when sat is set, or when width > width_limit

A fit with beam_on clear is not checked. ``spot_done`` stays high until the spot is acked, armed or not, or until
an ARM starts its plan load (section Arming), even if later negative frame doses lower Dh again or the monitor
trips. The record of a tripping frame carries its D. Dh is at most 2^31 - 1, so a plan must keep dose + ``OVERDOSE_MARGIN`` below
2^31. The floor of the correction lowers each sample by half a count on average whenever the gain is not a power
of two, which errs towards a lower dose.

Latency
~~~~~~~

===========================================================  ==================
event                                                        ilk_active within
===========================================================  ==================
overdose, from the last pad sample of the frame              12 cycles
position or width, from the last strip sample of the frame   400 cycles
fault, from the first cycle of the stream error              12 cycles
===========================================================  ==================

A latency counts from the cycle in which that sample, or the stream error, is presented at the port to the first
cycle in which ``ilk_active`` shows the cause. ``spot_done`` rises within the same 12 cycles as the overdose
interlock, counted in the same way.

Interlock
---------

``ilk_active`` is the OR of the bits of ``ilk_cause``.

=====  ==========  =========================================================================
bit    cause       set by
=====  ==========  =========================================================================
0      overdose    overdose while armed, see Treatment plan and tracking
1      position    a position check while armed
2      width       a width check while armed
3      not_armed   the monitor is not armed (after reset, BIST, a trip or the end of the plan)
4      test        ``test_mode`` (the TAP's SCAN_MODE instruction) or a BIST run
5      fault       a stream leaving ``ok`` while armed
=====  ==========  =========================================================================

Bits 0, 1, 2 and 5 are sticky. Each also disarms the monitor, so later frames are not charged (section Treatment
plan and tracking). They are cleared only by a CLEAR packet. Bit 3 follows the armed state and bit 4 follows the
test state. While bit 4 is set the other outputs are not monitoring.

``test_mode`` is applied to ``ilk_active`` and ``ilk_cause[4]`` after their output registers. Both are therefore 1
in every cycle in which the IR holds SCAN_MODE, shift and capture included, whatever the chains load into the
registers. From the second ``clk`` edge under SCAN_MODE the other outputs of the ``clk`` domain are closed as in
reset (section Resets), and none of them has a meaning while ``test_mode`` is set.

Arming
~~~~~~

An ARM packet arms the monitor when all of these hold: its key is right, all six calibration tables and the
plan are valid, all six streams are ``ok``, no sticky cause is set, and no BIST run or test mode is active.
``START_SPOT`` must be below ``SPOT_COUNT``. An ARM while armed is refused with status ARMED and changes nothing.
Dose accumulates only while armed, and frames that ended before arming are not charged. Test mode and the start
of a BIST run disarm the monitor.

Cycles here count from the one in which the key word moves on ``pkt_in`` (cycle 0). The ARM is taken in cycle 2
and its conditions are judged there, on the streams as they were presented up to cycle 0. An ARM refused there
changes nothing, so ``spot_done`` and ``spot_index`` keep their values. An ARM that passes sets the spot index to
``START_SPOT``, D to 0 and ``spot_done`` to 0, which the ports show from cycle 3, and starts its plan load.
During the load the streams stay under watch:

- A stream error presented at a stream port in cycles 1 to 8 refuses the ARM with NOT_READY. Test mode or a BIST
  start that takes effect during the load does the same. The values set at the start of the load stay. Test
  mode takes effect two ``clk`` cycles after the TAP's Update-IR that loads SCAN_MODE, and a BIST start four
  cycles after the Update-DR that writes the start bit, through their synchronisers; one that takes effect in
  cycle 11 or later finds the monitor armed and disarms it, as at any other time.
- A position or width trip of an earlier frame that shows at the ports up to cycle 11 refuses the ARM with
  NOT_READY as well, and not_armed stays 1. One that shows in cycle 12 or later finds the monitor armed and
  disarms it.
- Otherwise the monitor arms: ``ilk_cause[3]`` (not_armed) falls in cycle 11, and the OK reply follows.
- A stream error presented in cycle 9 or later finds the monitor armed. The ARM replies OK, and the error raises
  the fault interlock within the latency of section Latency, as any error while armed.

``ilk_active`` stays asserted through every refused ARM. The first frame that an ARM charges is one that ends
in cycle 10 or later, since not_armed falls in cycle 11 (section Treatment plan and tracking).

An ack during an ARM is judged like any other. Up to cycle 2 the ports still show the ``spot_done`` of before the
ARM, and an ack is judged by it. From cycle 3 they show 0, so an ack is ignored and counted. No ack is held, and
none changes the ``spot_index`` and D that the ARM sets.

Packets
-------

Commands arrive on ``pkt_in`` and replies leave on ``pkt_out``, both AXI4-Stream with 32-bit data. A word moves
in a cycle with tvalid and tready both high. A packet is one header word and its payload words, with tlast on its
last word. A reply keeps tvalid, tdata and tlast stable until it is taken.

Header
~~~~~~

=========  ========  ====================================================================
bits       field     meaning
=========  ========  ====================================================================
[31:28]    marker    4'hA
[27:25]    opcode    see below
[24:22]    target    table number, where the opcode has one
[21:13]    address   first register, spot or history entry
[12:4]     count     number of items less one
[3:0]      check     XOR of the seven nibbles [31:28] to [7:4]
=========  ========  ====================================================================

============  ======  ===============================================  ==============================
opcode        value   items                                            payload
============  ======  ===============================================  ==============================
WRITE_REG     0       one register (count 0)                           1 word
READ_REG      1       registers from address, address + count < 16     none
WRITE_CAL     2       target stream 0 to 5, address 0, 256 channels    256 words
WRITE_PLAN    3       address 0, 1 to 512 spots                        2 words a spot, low word first
READ_HIST     4       target 0 fit history, 1 dose history, entries    none
                      from address, address + count < 512
ARM           5       address 0, count 0                               1 word, ``ARM_KEY``
CLEAR         6       address 0, count 0                               1 word, ``CLEAR_KEY``
============  ======  ===============================================  ==============================

Fields that an opcode does not use must be 0, and WRITE_CAL must have count 255; otherwise the status is
BAD_ADDRESS. ``ARM_KEY`` is 32'h9E3A71C5 and ``CLEAR_KEY`` is 32'h61D42B8F. The payload length follows from the header. A
header whose marker or check is wrong, and a packet whose tlast comes before or after the length that its header
gives, are discarded up to and including tlast. A word after a reset therefore starts a packet only if it is a
well-formed header, and a stray payload word fails the check and the length in all but rare cases. Arming and
clearing also need their key.

Reply
~~~~~

Every packet gets one reply, sent after the packet's tlast has been taken. Its header is offered in the third cycle
after the packet's tlast moves, and an ARM's once the ARM is decided, at the latest in cycle 13 after its key word
(section Arming). The next packet's header is not taken until the reply has left. The reply header is
``{4'h5, opcode, target, address, count, status}`` with the fields as received (for a bad header, the received
bits). Replies of reads with status OK carry the data words after their header: one word a register, two words a
history entry (low word first). tlast is on the last word.

======  ==============  ===============================================================================
value   status          meaning
======  ==============  ===============================================================================
0       OK              done
1       BAD_HEADER      marker or check wrong
2       BAD_OPCODE      opcode 7
3       BAD_ADDRESS     target, address or count out of range, or a write to a read-only register
4       LENGTH          tlast early or late
5       ARMED           a write of a register, calibration table or plan, or an ARM, while armed
6       BIST            a packet that touches a memory, or ARM, during a BIST run
7       BAD_KEY         ARM or CLEAR with a wrong key
8       NOT_READY       ARM refused: a table invalid, a stream not ok, a sticky cause, test mode, or START_SPOT not below SPOT_COUNT
======  ==============  ===============================================================================

Every reply with a status other than OK counts one in ``ERROR_COUNT``. A packet with status 1 to 6 changes no
register and no valid bit, apart from what section Table valid bits gives. A packet found to be bad at its
header (status 1, 2, 3, 5, 6, judged in that order) writes nothing and is discarded up to tlast with that status.
A LENGTH error can come after some table words have been written, the word with an early tlast included.

Table valid bits
~~~~~~~~~~~~~~~~

Each calibration table and the plan has a valid bit. Reset and the start of a BIST run clear them all. The first
payload word of a WRITE_CAL or WRITE_PLAN packet clears its table's bit before anything is written. The bit is set
again only at the tlast of a packet with status OK, which has written every entry (256 channels, or the number of
spots that becomes ``SPOT_COUNT``). A table left half written after a LENGTH error or a reset stays invalid, and
arming is refused until it is loaded again.

Registers
~~~~~~~~~

Registers are 32 bits wide; unused bits read 0 and are ignored on write. Writes are refused while armed.

=======  ======================  ====  ============  ====================================================
address  name                    type  reset         content
=======  ======================  ====  ============  ====================================================
0        ID                      R     32'hB5A00001  block identifier and version
1        STATUS                  R                   [5:0] ilk_cause, [6] armed, [12:7] calibration valid
                                                     0 to 5, [13] plan valid, [19:14] stream ok 0 to 5,
                                                     [20] BIST running, [21] spot_done, [30:22] spot_index
2        BEAM_ON_THRESHOLD       RW    32'd65536     unsigned counts, compared with the pass 1 S0
3        POSITION_TOLERANCE      RW    12'h0A0       unsigned Q8.4 strips
4        OVERDOSE_MARGIN         RW    0             units of 2^16 counts
5        START_WIDTH             RW    16'h0400      unsigned Q8.8 strips
6        START_SPOT              RW    0             [8:0]
7        SPOT_COUNT              R     0             [9:0] spots in the plan
8        FRAME_COUNT             R     0             frames ended since reset or the last BIST start,
                                                     wrapping modulo 2^32 (about 4.8 hours at 128 MHz)
9        DROP_COUNT              R     0             [15:0] result records dropped, wrapping
10       ERROR_COUNT             R     0             [15:0] replies with a status other than OK, wrapping
11       ACK_ERROR_COUNT         R     0             [15:0] ignored spot_ack edges, wrapping
12       HISTORY_POINTER         R     0             [8:0] next fit history entry, [24:16] next dose entry
13-15    reserved                R     0
=======  ======================  ====  ============  ====================================================

A register written while its value is in use takes effect from the next check that reads it, since writes are
only allowed while disarmed.

History
~~~~~~~

Two ring buffers of 512 entries of 64 bits log the frames from reset on, armed or not. The dose history gets entry
``n mod 512`` for frame n when its frame dose is added (none for a frame without frame dose, section Dose): [32:0]
frame dose, [41:33] spot index, [47:42] ``ilk_cause`` after the check, [63:48] frame number [15:0]. The fit history
gets two entries for frame n when its record is formed: entry ``2n mod 512`` holds {width1, mean1, width0, mean0}
and ``2n+1 mod 512`` holds {width3, mean3, width2, mean2}, each 16 bits with mean0 in [15:0]. Entries never written
since power-up read undefined data.

Result stream
-------------

One record of five 64-bit words leaves on ``res`` for every frame whose four fits are done, in frame order,
with tlast on the fifth word.

=====  ===========  ===================================================================================
word   bits         content
=====  ===========  ===================================================================================
0      [31:0]       frame number
       [40:32]      spot index of the frame
       [46:41]      ``ilk_cause`` after the frame's checks
       [47]         ``spot_done`` as it stands when the frame's dose is logged, whether the frame is
                    charged or not
       [59:48]      fit flags, plane p at [48+3p+2:48+3p] = {bad, sat, beam_on}
       [63:60]      0
1      [63:0]       {width1, mean1, width0, mean0}, 16 bits each
2      [63:0]       {width3, mean3, width2, mean2}
3      [63:0]       frame dose, sign-extended
4      [63:0]       spot dose D after the frame, sign-extended (0 while disarmed)
=====  ===========  ===================================================================================

A FIFO holds four records, the one that is leaving included. A record that finds the FIFO full is dropped whole and
counted in ``DROP_COUNT``. A record that has started to leave is always completed. Back-pressure on ``res`` never
delays the fits, the checks or the interlock.

Test access
-----------

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 4'b0001.

===========  ======  =======================================================================
instruction  code    data register
===========  ======  =======================================================================
IDCODE       0001    32 bits, 32'h1B5A0001 (manufacturer field 0, to be assigned by the chip)
BYPASS       1111    1 bit, captures 0
SCAN_MODE    1000    BYPASS register; drives ``test_mode``
BIST         1001    BIST register, see below
other        any     act as BYPASS
===========  ======  =======================================================================

IDCODE is selected after reset. Test-Logic-Reset clears the BIST start bit however it is reached, by ``trst_n`` or
by five ``tck`` cycles with ``tms`` high. ``tdo`` is driven in every state: with the register's output in Shift-IR
and Shift-DR and 0 elsewhere. ``test_mode`` is high while the IR holds SCAN_MODE. It holds the interlock asserted
with cause test (section Interlock), and it qualifies ``scan_en``: the chains shift and the clock gates open only
while both are high, and ``test_mode`` alone opens no gate. The chip's test procedure therefore loads SCAN_MODE,
with ``scan_en`` low, before any shift, and keeps ``scan_en`` low while the IR enters or leaves SCAN_MODE. It
leaves scan mode as section Resets gives. ``trst_n`` is asserted at power-up, so that the IR does not start in
SCAN_MODE.

BIST register
~~~~~~~~~~~~~

The register has N + 2 bits, bit 0 nearest ``tdo``.

==========  ========  ===========================================================================
bits        name      meaning
==========  ========  ===========================================================================
0           start     Update-DR loads it from the shifted bit 0; Capture-DR captures its value
1           done      the last BIST run has finished since reset
N+1:2       fail      one bit a macro, 1 = failed or not tested; captured as all ones while done is 0
==========  ========  ===========================================================================

Macro j is calibration table j for j = 0 to 5, the frame buffer m of strip plane p for j = 6 + pM + m, and then
the plan, the fit history and the dose history. A BIST run starts when ``start`` goes from 0 to 1 while the IR
holds BIST, as seen in the ``clk`` domain. A start bit that stays at 1 never starts a second run, also not
after either reset. To run again, write 0 and then 1. The run tests every macro with March C- at the ``clk``
rate, all macros together, each over its own depth, in about 5,200 cycles. Its start clears every valid bit,
disarms the monitor and clears done and the fail bits. While it runs, the streams are ignored, packets that
touch a memory are refused and the interlock is held with cause test. A packet that touches a memory and has not
replied when a run starts replies BIST, and a table write then leaves its valid bit clear. The memories'
contents are lost.

The start also sets FRAME_COUNT to 0. A frame whose last sample comes before the start is counted and then
cleared, and the run ignores every later sample, so FRAME_COUNT reads 0 from the start until the first frame whose
channel 0 follows the run has ended, wherever the start falls against a frame end. The start also sets both
fields of HISTORY_POINTER to 0 and drops the dose and fit history logs still pending, so HISTORY_POINTER reads 0
until the first frame after the run is logged. Records that are in the result
FIFO when a run starts are delivered after it, and a frame whose record is not yet formed gets none. An ack that
is held when a run starts ends as a disarmed ack, since the start disarms the monitor.

Resets
------

===========  =========================================  ==============================================
reset        minimum assertion                          clears
===========  =========================================  ==============================================
``rst_n``    32 ``clk`` cycles with ``clk`` running     the whole ``clk`` domain
``trst_n``   10 ns, ``tck`` may be stopped              the TAP controller, the IR and the start bit
===========  =========================================  ==============================================

``rst_n`` is synchronised inside, so the reset takes hold at the second rising edge of ``clk`` after ``rst_n``
falls and lets go at the second edge after it rises, or one edge later where ``rst_n`` moves within a setup time
of an edge. The ports close at the edge at which the reset takes hold, whatever the timing of ``rst_n``. From then
until up to 3 cycles after ``rst_n`` rises, no port
accepts a transfer: ``pkt_in_tready`` is 0, stream samples and ``spot_ack`` are ignored, ``pkt_out_tvalid`` and
``res_tvalid`` are 0, ``spot_done`` and ``spot_index`` are 0 and ``ilk_active`` is 1 with cause not_armed. Reset
disarms, clears the valid bits, the counters, the FIFO and the stream checkers, returns the packet engine to
waiting for a header, stops a BIST run and clears done, and sets all fail bits. A packet cut by the reset gets no
reply, and its remaining words are discarded up to their tlast with one BAD_HEADER reply, counted in
``ERROR_COUNT``, unless the first of them is a well-formed header. The memories keep their contents. 32
cycles cover the synchroniser, one frame of every pipeline stage and the three ``tck`` cycles in which the TAP
sees done fall.

``trst_n`` acts at once, without ``tck``, and leaves the ``clk`` domain running, apart from ``test_mode``
falling. The done and fail bits seen by the TAP follow the ``clk`` domain within three ``tck`` cycles.

Every ``clk`` flop of the design is on a scan chain, the reset synchroniser's, the scan-exit hold's counter and
done flag and the ARM's load tail included, and a flop that shifts does not see its reset. Two ``clk`` flops are
not on the chains: the two stages of the scan-exit hold's ``test_mode`` synchroniser below, which read 1 after
any shift. Of the ``tck`` flops, the TAP controller's state, both instruction register stages, the BIST start bit
and the ``tdo`` flop, which ``trst_n`` clears, stay off as well (14 flops); the TAP's other flops are on a chain.
Nor are the unused spare flops of the layout on the chains, which hold 0 and drive nothing. Chains hold 874 or
875 flops each, in the order that the hand-off's chain description gives.

Leaving SCAN_MODE resets the ``clk`` domain by itself, whatever ``rst_n`` does. The block takes ``test_mode``
into the ``clk`` domain through a two-flop synchroniser that no reset clears. From the second ``clk`` edge under
SCAN_MODE the ports are closed as in reset: ``pkt_in_tready``, ``pkt_out_tvalid``, ``res_tvalid`` and
``spot_done`` are 0, ``spot_index`` is 0, and ``ilk_active`` is 1 with ``ilk_cause`` 011000 (test and not_armed).
When ``test_mode`` falls, by an instruction load, by ``trst_n`` or by five ``tck`` cycles with ``tms`` high, every
``clk`` register is held in reset as well, and the ports stay closed without a gap, through the next 34 rising
edges of ``clk`` (two for the synchroniser and 32 counted, or 35 where the fall comes within a setup time of an
edge). ``pkt_in_tready`` rises at the 35th edge after the fall (the 36th after a hold of 35), so the first word
moves at the 36th (37th). The edges are counted where the clock reaches the block's registers, about 2 ns after
the ``clk`` pin's edge at the slow corner, so counted at the pin a fall up to that long after an edge takes 35.
The hold needs two ``clk`` edges under SCAN_MODE to arm itself at the fall, which any shift gives, and
what the chains hold at the fall does not change it. A visit with a single ``clk`` edge under SCAN_MODE arms
it one edge late: the ports show that edge's result until the first edge after the fall, which closes them
through the 34th, and every ``clk`` register is held in reset from the second edge to the 34th. A visit with no
``clk`` edge under SCAN_MODE changes nothing. The chip leaves scan mode in this order:

1. ``scan_en`` falls after the last shift.
2. The IR leaves SCAN_MODE, with ``clk`` stopped or running.
3. ``clk`` runs for 35 cycles before the first transfer at a port, the first ``spot_ack`` edge or a BIST start.

``rst_n`` may be asserted or released at any point of this, and ``trst_n`` may be asserted under SCAN_MODE
without ``rst_n``. A reset by ``rst_n`` during the hold ends the count, and the block leaves reset when
``rst_n``'s own reset ends, so ``rst_n`` held for its minimum length still gives 32 cycles of reset. At power-up
the hold is unknown until ``rst_n``'s reset ends it, so ``rst_n`` is asserted at power-up as before, and
``trst_n`` too (section TAP).

Requests that meet
------------------

==============================================  =====================================================
requests                                        outcome
==============================================  =====================================================
frame buffer write and a lane read               the write goes first and the lanes wait a cycle (L of
                                                 3 or more); with L = 2 they never meet
calibration write and the correction's read      writes are refused while armed; while disarmed the
                                                 write goes first and the table is invalid, so the
                                                 stream's corrected samples read 0
plan write and the tracker's read                writes are refused while armed; the tracker reads
                                                 the plan only while armed
history logging and a history read               the log write goes first, the read waits one cycle and
                                                 returns the entry as it is after the write
BIST and functional traffic                      BIST wins, as section BIST register gives
a register written while in use                  refused while armed
``spot_ack`` edges, early, late or disarmed      see Treatment plan and tracking
``spot_ack`` and a trip                          the armed state of the cycle after the ack decides;
                                                 an ack two or more cycles before the trip shows
                                                 advances the spot, a later one is a disarmed ack
                                                 (section Treatment plan and tracking)
``spot_ack`` and an ARM                          no ack is held while disarmed, and the ARM sets
                                                 ``spot_index`` and D in every order; an ack from
                                                 cycle 3 after the key word is counted (section Arming)
ARM and a frame end                              a frame that ends in cycle 10 after the key word or
                                                 later is charged, an earlier one is not
ARM while a stream error arrives                 the error wins up to cycle 8 after the key word and
                                                 the ARM gets NOT_READY; a later error finds the
                                                 monitor armed and trips it (section Arming)
ARM while a trip arrives                         a position or width trip that shows up to cycle 11
                                                 after the key word wins and the ARM gets NOT_READY;
                                                 a later one finds the monitor armed and disarms it
                                                 (section Arming)
BIST start and a frame end                       FRAME_COUNT and HISTORY_POINTER read 0 after the start
                                                 in either order, and a held ack ends as a disarmed ack
                                                 (section BIST register)
CLEAR while a trip arrives                       a CLEAR acts in cycle 2 after its key word, as an ARM
                                                 is taken, so the sticky bits read 0 at the ports from
                                                 cycle 3, and a trip that shows in cycle 3 or later
                                                 stays set
a record and a full FIFO                         the record is dropped and counted
==============================================  =====================================================

Changes in release 3.0
----------------------

Release 3.0 is a new layout with release 2.1's function. Every ``clk`` register but the two stages of the
scan-exit hold's synchroniser is on a scan chain, the hold's counter and done flag and the ARM's load tail among
them (section Resets); release 2.1 had ten flops off the chains. This document now also gives what a visit
with a single ``clk`` edge under SCAN_MODE does, which release 2.1 described as arming no hold.

Changes in release 2.1
----------------------

Release 2.1 corrects two faults of release 2.0 in the layout's metal, on its spare cells.

- An ARM is refused with NOT_READY when a stream error is presented in cycles 1 to 8 after its key word, and
  ``ilk_active`` stays asserted (section Arming). not_armed now falls in cycle 11, two cycles later than in release
  2.0, whose ARM replied OK to an error in cycle 7 or 8 and raised the fault interlock a few cycles after it.
- Leaving SCAN_MODE resets the ``clk`` domain for 34 cycles by itself, and the ports stay closed from the second
  ``clk`` edge under SCAN_MODE to the end of that reset (section Resets). Release 2.0 relied on the chip holding
  ``rst_n`` through the exit, and ``trst_n`` under SCAN_MODE without ``rst_n`` left the registers as the chains
  had loaded them. In shift the ports of release 2.0 showed chain data.

Changes in release 1.2
----------------------

Release 1.2 corrects five faults of release 1.1. E1 to E4 change the RTL, and E5 changes only this document.

- E1. ``scan_en`` acts only while the IR holds SCAN_MODE (sections Ports and TAP). In release 1.1 a pulse on it
  in functional operation opened every clock gate and, in the netlist, shifted every chain.
- E2. An ARM is refused with NOT_READY when a stream error is presented in cycles 1 to 6 after its key word,
  and ``ilk_active`` stays asserted (section Arming). not_armed now falls in cycle 9, two cycles later than in
  release 1.1, whose ARM replied OK to an error in cycle 5 or 6 and left ``ilk_active`` low for a cycle or two
  before the fault.
- E3. A ``spot_ack`` edge is judged by ``spot_done`` as it is at the port in the cycle in which the edge
  arrives (section Treatment plan and tracking). Release 1.1 took an edge that arrived in the cycle before
  ``spot_done`` rose.
- E4. While disarmed, an ack of a spot whose ``spot_done`` is high lowers ``spot_done`` and leaves
  ``spot_index`` and D as they are. Release 1.1 neither took nor counted it, and ``spot_done`` stayed high until
  the next ARM.
- E5. FRAME_COUNT counts the frames ended since reset or the last BIST start, and wraps modulo 2^32 (section
  Registers). The RTL of release 1.1 already does this.

The sixth round of the design review, which read these changes, led to no further RTL change. This document now
also gives the cycle in which an ARM is taken and what a refusal there keeps, the armed state that judges acks
and frame ends, the outcome of an ack around a trip and during an ARM, FRAME_COUNT at a BIST start, the interlock
hold after the output registers, and the complete exit from scan mode.
