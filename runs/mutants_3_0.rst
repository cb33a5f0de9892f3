Mutant draws of release 3.0
===========================

The mainline at 04dc891 holds release 2.1's RTL and its locked bench, with the gating bench as the extra bench
of the sign-off configuration. Sign-off's mutant check (``signoff run signoff/bsm.toml --only mutants -j 4``)
draws 30 mutants over all modules, of which 26 must be caught, and 20 more in control logic, of which 14 must be
caught. In the control draw the proof replaced mutant 94 as equivalent and the rule for RAM pins set aside
mutant 97. The first run on 04dc891 left the same survivors as release 2.1::

   PASS  mutants      2 of 2 items passed, 459 s
   all:     86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)

Every survivor was traced to the line that it changes. Four are now caught by new checks in the gating bench.
The other five change nothing that a test of the design can observe, for the reasons given below.

What the gating bench can see
-----------------------------

Sign-off simulates each mutant as one flattened netlist of the mutated RTL, in which only the 17 SRAM macros and
the 239 clock gate cells remain instances. A probe can bind to those cells and to the bench, so in a mutant run
it sees the ports, the pins of every gate and the pins of every macro, but no RTL register. A survivor that
changes none of these in any run of the two benches cannot be caught there, however the probe is written.

The gating bench (``tests/gating/bsm_gate_probe.sv``) now also binds a probe to every macro and checks three
rules at its pins:

- Each BIST access is the next access of March C- over the macro's own depth (write, read, address and data),
  and once the 512-word macros have taken their 5,120 accesses of a run, every macro must have taken ten
  accesses a word (integration notes, section BIST). A run cut by a reset is not judged. Each judged run prints
  a note, for example ``note: BIST run ended in cycle 26245, March C- complete at 17 of 17 macros``.
- A frame buffer macro never takes functional writes in two consecutive cycles, since a word is written with
  its upper strip and a stream brings at most one sample a cycle (plan, section Frame buffer).
- A calibration macro takes each functional write at word 0 or at the word after the previous write, since a
  table is loaded whole from word 0 up.

The probe also fails when the number of macros differs from 9 + 4M for the bench's lane count. It failed as it
should when the bench was told 5 lanes against the 2-lane design (``17 SRAM macros found for 5 lanes a plane``).
The extra bench's runs stay ``workload``, ``resets`` and ``jtag``. On the RTL all three pass with the new
checks (coverage run below), and ``resets`` judges 26 finished BIST runs. All eleven runs of the locked bench
also pass with the probe, in the build that the mutant check uses.

Caught by the new checks
------------------------

========  =============================  ==================================================  ======================
mutant    line                           change                                              caught in
========  =============================  ==================================================  ======================
1         bsm_bist_collar.sv:73          ``bist_men & bist_run`` inverted in ``issue`` of    ``resets``, March C-
                                         frame buffer 0 of strip plane 3 (macro 12)
14        bsm_sram_256x32.sv:20          bit 6 of ``A_ADDR`` inverted at the calibration     ``workload``, table
                                         table of stream 0                                   write order
105       bsm_correction.sv:438          ``out_valid`` of stream 2 stuck at 1                ``workload``, buffer
                                                                                             writes
110       bsm_bist_collar.sv:53          ``if (rst)`` inverted for ``enable_q`` of frame     ``resets``, March C-
                                         buffer 1 of strip plane 0 (macro 7)
========  =============================  ==================================================  ======================

- Mutant 1 drops every March command to macro 12 and issues one command without read or write after
  ``bist_run`` falls. The macro goes untested, its fail bit stays clear as a good macro's does, and what BIST
  leaves in the buffer is never read. The probe reports ``BIST access 0 has wen 0, ren 0, address 0, where
  March C- writes 0 at address 0``.
- Mutant 110 lets ``enable_q`` take ``run_q`` only during reset, so ``A_BIST_EN`` of macro 7 never rises and
  the collar issues nothing. The probe reports ``took 0 BIST accesses in a finished run, March C- gives 2560``.
- Mutant 14 moves every table word by 64 places on both write and read, which no port shows. Sign-off's rule for
  an address bit inverted at every access does not set it aside, because BIST reaches the macro through
  ``A_BIST_ADDR``, which the mutant leaves as it is. The probe reports ``calibration write to word 64 after
  word 255``.
- Mutant 105 makes the X2 frame buffer write the held upper strip again in the gap after it, to the same
  address with the same word. At L = 2 such a write meets a lane read only when a fit overruns its frame, so
  the ports do not show it. At L = 3 to 6 every extra write would stall the lanes. The probe reports ``frame
  buffer writes in two consecutive cycles, address 0``.

Survivors that no test can tell from the design
-----------------------------------------------

For each of these we show that the ports, the gate pins and the macro pins are unchanged under the bench's
stimulus, and in four of the five under any stimulus. The differences are confined to registers that are
not read in the cycles in which they differ.

- Mutant 4 (bsm_fit_divider.sv:267) inverts ``digit_q[0]`` in the ``digit_q != 2'd0`` term of
  ``value_less`` in the second numerator of strip plane 2's divider. ``value_less`` is Q - 1 and is read only
  for a negative quotient that has not saturated. The second numerator is negative only for a negative second
  moment, in the 9-digit divide of pass 1 and the 13-digit divide of a weighted pass. The 8-digit and 11-digit
  divides set it to 0. A run through every digit sequence gave the mutant's quotient a different value in one
  sequence of eight (32,768 of 262,144 at 9 digits, 8,388,608 of 67,108,864 at 13), but never a positive one,
  and the design's quotient was -Q in every sequence. The quotient enters only ``measured``, the second moment
  less the square of the mean. That stays at or below 0 in both, so ``measured_positive`` is 0 in both and the
  fit takes the same branch (the start width after pass 1, the fixed result with flags 101 after a weighted
  pass). The multiply and the ``gain_base`` load of that state are overwritten before they are read again. The
  gate enables follow the state, so no gate pin changes. That run was a throwaway program and is not in the
  repository.
- Mutant 12 (bsm_dose.sv:90) holds ``pad0_last`` at 0 in ``end_mismatch``. The pairing flag is read only at a
  joint frame end. At every pad 0 first both designs set or clear it alike, because the first and a last of
  either plane can meet in one cycle only when the starts also mismatch. A pad 0 frame cannot end again without
  a first, so every joint end is judged on the same flag, and ``frame_complete``, the dose and the value gate's
  enable are unchanged for any input.
- Mutant 95 (bsm_correction.sv:65) takes away the reset of stream 0's ``port_first``, which then follows
  ``cs0_first`` in reset. In reset its readers are reset themselves, and in the first cycle after it
  ``port_valid`` is 0, ``running`` is 0 in every stream and the sample gate is shut, so no register loads a
  different value. Under SCAN_MODE with ``scan_en`` high the gates stand open and the channel counter can take
  0 for 1. The count is used only inside a frame, and a frame begins with a first, which sets it to 0. The
  registers that copy it in between carry no valid. The only pins that change are the calibration macro's
  address pins while the macro is not enabled.
- Mutant 100 (bsm_fit_engine.sv:413) takes away the reset of ``shift_four`` in strip plane 2's engine. It
  differs only in the first cycle of a reset that meets the final group of a weighted pass, since
  ``final_delay`` and ``pass_weighted`` are cleared by that edge. Its readers (``shift_three``, the moment
  registers) are reset, and the two moment gates have ``rst`` in their enables. Even after a single-cycle reset
  the extra shift would add 0 to moments that are 0, and the engine, being idle, does not read
  ``moments_ready``.
- Mutant 101 (bsm_correction.sv:171) keeps stream 2 in its frame after channel 255. It admits only samples
  without a first that follow a frame's 256th sample. The locked bench never sends such a sample, because its
  errors drop a sample, shorten a frame, move a sample into a gap, raise first in a gap or stop stream 5, so the
  gating bench never sees a difference. With such a sample, the extra samples reach only the X2 frame buffer,
  which collects from a first and drops them, and stream 2's calibration reads, which give way to writes.
  Stream 2's frame end drives nothing. The correction's unit bench (``tests/unit/bsm_correction.sh``) drops a
  first on every stream and catches it. On a copy with the mutation in all six corrections it failed with 21
  lines, among them ``stream 2 corrected sample without a sample of a frame (channel 0, first 0, last 0)``,
  and it passed on the unchanged copy (20,940 corrected samples, 78 frame ends).

None of the nine survivors traces back to a fault of the sign-off command.

Draws before and after
----------------------

The final figures come from ``signoff run signoff/bsm.toml --only mutants -j 4`` on 04dc891 with the new gating
bench (555 s)::

   all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

========================================  ============  ======================  ======================
draw                                      bar           first run               with the new checks
========================================  ============  ======================  ======================
over all modules                          26 of 30      26 (1, 4, 12, 14 left)  28 (4, 12 left)
control logic                             14 of 20      15 (95, 100, 101, 105,  17 (95, 100, 101 left)
                                                        110 left)
over all modules, locked bench alone      26 of 30      25                      25
control logic, locked bench alone         14 of 20      15                      15
========================================  ============  ======================  ======================

Coverage with the same benches (``--only coverage``) is unchanged at 97.6% of lines (2,024 of 2,073) and 93.8%
of branches (961 of 1,025). The locked bench alone reaches the same figures.

Not run or not checked
----------------------

- Only the default draw was run, and no other seed.
- The locked bench alone catches 25 of 30 over all modules, one under the bar. At a release only the design's
  own bench counts, so that draw would fail there. Mutant 9 is caught by the gating bench alone, as in release
  2.1.
- The new rules ran at L = 2 only. At L = 3 to 6 the plan's word layout gives a frame buffer macro one write
  every 2L cycles, so the rule holds there too, but no run checked it.
- Gate-level simulation does not run the extra bench, so the new checks run on the RTL and in the mutant runs
  only.
