Equivalence of release 2.0's routed netlist
===========================================

The flow proves its routed netlist equal to the RTL with ``scan_en`` held at 0, ``scan_out`` taken off both
sides, both clocks named and the 17 SRAMs compared at their pins (``make equivalence``). On release 2.0's layout
(0551073, ``FIT_LANES=2``) the proof ended undecided. 70 compare points were still open after 2,400 s on eight
threads, led by bits 11 and up of the weighted charge register ``charge`` of
``g_plane[1].u_fit_engine/g_lane[0].u_lane``. The same proof had taken 58 s on release 1.1's layout, and it was
taken out of ``make test``.

Cause
-----

We compared the cone that feeds the D pins of the 36 ``charge`` flops of that lane, cell by cell, in the
synthesized netlist and in ``5_route.v``. Each input pin was followed back to its source with buffers and
inverter pairs skipped.

======================================  ===========  ======
cone of plane 1, lane 0 ``charge``      synthesized  routed
======================================  ===========  ======
cells                                   1,372        1,381
logic cells                             1,150        1,150
buffers and inverters                   222          231
registers and inputs at its edge        37           37
======================================  ===========  ======

- The 1,150 logic cells are the same instances of the same functions in both netlists, and each of their input
  pins reaches the same source with the same polarity. Five of them and two inverters were resized (``_1898_``
  and ``_2724_`` went from a21oi_1 to a21oi_2, for example).
- 128 buffers and inverters of synthesis are gone (124 buf_4, one buf_16, three inverters). All but three had
  already left at the floorplan, which removes 7,940 buffers in the whole design.
- Repair added 137 cells: 128 ``rebuffer`` cells (107 inverters and 21 buffers in pairs and chains) and 9
  ``fanout`` buffers. 125 of them are present after timing-driven global placement, whose repair grew the cell
  area by 5.5%, and the rest came in the later placement repair, the tree stage and routing.
- The 72 flops of the multiplier (``charge_4``, ``weight_4`` and ``charge``) became scan flops with their SE pin
  on the qualified scan enable, as in every lane. The proof holds ``scan_en`` at 0.
- No logic of the cone was restructured, cloned or retimed.

The logic is therefore unchanged. What sets the undecided lanes apart is how their registers are clocked.
``flow/cts_split.tcl`` copies a clock gate into every region of the tree's top that holds a leaf's worth of its
registers, 81 copies in the whole design. In three lanes the copies put a multiplier's registers behind more
than one gate instance:

===================  =====================  ================================  =======================================
lane                 ``charge_4`` (24)      ``weight_4`` (12)                 ``charge`` (36)
===================  =====================  ================================  =======================================
plane 1, lane 0      stage 4 gate           stage 4 copy ``region_03``        stage 5 gate 22, copy ``region_13`` 14
plane 1, lane 1      stage 4 gate           gate 2, copy ``region_13`` 10     stage 5 gate
plane 2, lane 0      stage 4 gate           stage 4 copy ``region_00``        stage 5 gate
other five lanes     stage 4 gate           stage 4 gate                      stage 5 gate
===================  =====================  ================================  =======================================

We repeated the one-step proof with the report set to list every open point (2,391 s on seven threads). The 73
open points are exactly the products of these three lanes, bits 10 to 32 of plane 1, lane 0 and bits 10 to 34 of
the other two. The products of the other five lanes were decided, although their cones carry the same repair
buffering (114 to 129 ``rebuffer`` cells in each of the five cones we compared). In a copy of the routed netlist
we also moved the five clock buffers below plane 1, lane 0's two copies onto the original gates' outputs. That
lane's product was then decided, while 47 points stayed open after 900 s, the 16 listed all in the product of
plane 1, lane 1.

The RTL proof takes hints from the synthesis stages, which follow the synthesized netlist. Release 1.1's routed
netlist had no gate copies, and the hints left 1,811 compare points to the search there. On release 2.0's
routed netlist they left 4,954, and the search decided all of them except the multipliers behind split gates.

Two-step proof
--------------

The proof now runs in two steps, and each must end equivalent (``tools/README.rst``):

1. The RTL against the synthesized netlist, with the synthesis stages as hints. Synthesis makes no gate
   copies, and the hints served for every point.
2. The synthesized netlist against the routed netlist. Registers are matched by behaviour, as in the first
   step, because a gate copy has no partner when registers are matched one to one.

Each step shows that every start state of the later netlist acts as some start state of the earlier one, so
the two steps chain into the claim of the one-step proof. Both run on other files through the same make
function, which an ECO can call with its own routed netlist, synthesized netlist, stages and RTL.

Run times on eight threads, with the tool's own wall time per step:

===========================================  ==========================  ==================
proof                                        result                      wall time
===========================================  ==========================  ==================
RTL to routed netlist, one step              undecided, 70 points open   2,400 s
the same, repeated on seven threads          undecided, 73 points open   2,391 s
RTL to synthesized netlist                   equivalent                  21 s (30 s)
synthesized netlist to routed netlist        equivalent                  12 s (17 s)
``make equivalence``, both steps             pass                        34.5 s (48.6 s)
release 1.1, RTL to routed netlist           equivalent                  58 s
===========================================  ==========================  ==================

``make equivalence`` includes writing the RTL reference and copying the inputs. The figures in parentheses are
a second run while other jobs loaded the machine. For the netlist step we also
tried registers matched one to one with copies of clock gates allowed (no answer in 16 s, since the 81 copies
found no partner), clock gates read as enables (no answer in 26 s, 858 registers without partner) and plain
clock and reset nets (refused at once, since a lockup latch stays open while a clock gate ahead of it is
shut). None of them decides faster than the two steps.

Planted change
--------------

``make equivalence-fault`` inverts the D of one register in a copy of the routed netlist
(``tests/cases/equivalence_inverted_d.awk``) and passes only if the netlist step finds a difference.

====================================================  ==============================================  =========
copy of the routed netlist                            netlist step                                    wall time
====================================================  ==============================================  =========
D of ``u_result/res_tdata[0]`` inverted (the target)  not equivalent, ``res_tdata[0]`` differs in     26 s
                                                      frame 6, the added inverter and the register's
                                                      D logic named as suspects
D of ``charge[20]`` of plane 1, lane 0 inverted       no answer, the registers differ but no trace    75 s
                                                      reached a port
====================================================  ==============================================  =========

The target plants its change at the register behind ``res_tdata[0]`` because it asks for a found difference.
A change deep in a lane fails the proof as well, but only as no answer, since with registers matched by
behaviour a difference must be traced to a port. ``make equivalence-fault`` passed in 27 s and in 25 s.

Not checked
-----------

- Both targets ran from a scratch clone on release 2.0's built synthesis and layout (0551073), not in CI, and
  the flow was not rebuilt.
- Only ``FIT_LANES=2`` was run.
- Sign-off's own equivalence checks were not rerun.
- The one-step proof with plane 1, lane 0's copies moved was stopped by its 900 s budget. A one-step proof
  with every split removed was not tried, since the copies are part of the layout under check.
