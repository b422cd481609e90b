Equivalence of the placed netlist
=================================

The equivalence check compares the netlist of stage 3_3_place_gp (after
global placement and scan stitching) with a word-level reference of the
RTL, guided by the stages that synthesis writes for it. The whole block
still ends with no verdict, and signoff/pending keeps the row
equivalence_placed. This record gives the cause as far as it was found
and the attempts made.

The runs below used the 13-port synthesis of commit 112bbaa and the flow
of this checkout through global placement, both in build/h5, so that the
netlist and the reference come from one RTL (91,257 cells, 7,682
flip-flops, seven clk chains of 1,083 to 1,088 flops and one pclk chain
of 71). Every run had 4 threads. The base run is::

    make equivalence-proof EQUIV_DIR=build/h5/eq0 FLOW_DIR=build/h5/flow \
      SYNTH_DIR=build/h5/synth/n24 THREADS=4 EQUIV_WALL_S=600

Unpaired registers
------------------

The reference holds 7,838 register bits and the placed netlist 7,682
flip-flops, so exactly 156 bits of the reference have no partner. They
are the bits that synthesis removed because nothing reads them (the
synthesis register record gives each the fate removed, unused), and the
check classes every one of them as dead, with no output resting on it.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
   * - the context bit first after the solve unit (7 registers on the way
       to the result, which reads only group, full and repeated)
     - 7
   * - u_angle.u_vec.stage[6] and stage[7], beyond the phase field
     - 79
   * - u_window.u_snap2.read_data[63:32]
     - 32
   * - u_track.u_track.read_data[47:33]
     - 15
   * - u_apb.bridge_write_data[31:16]
     - 16
   * - u_apb.bridge_address[1:0]
     - 2
   * - u_angle.blend_held[26:25]
     - 2
   * - bit 5 of length, length_q and length_d in the root unit's reciprocal
     - 3

These bits cannot change an output, so they are not what keeps the check
from a verdict, and no change to synthesis or to the recipe is made for
them.

Cause
-----

The stitch keeps every flop name, and the synthesis stages link to the
placed netlist with no wrong pair, so neither the scan swap nor the
stitch is the cause. A copy of the netlist with every scan enable pin
tied low left the same points open (6,133 against 6,101), which rules
out the scan multiplexers.

What blocks the proof is the root engine. Its three ``unique case
(1'b1)`` statements over the one-hot phase register (doa_root_engine.sv,
lines 146, 332 and 347) leave x in the reference for phase codes that
never occur, and synthesis takes its own value there. Equivalence then
holds only in the states reached from reset, and the check has to find
that phase stays one-hot. It does not find it. With x taken as any value
the first registers of the reciprocal (normal_q, seed_q and length_q,
fed by the first of these cases) differ one step after the relation is
assumed. With x taken as a free value 470 points differ on the lane
registers (operand_q and its neighbours). Of the points that the
synthesis stages leave open, many lie in the root engine lanes and its
result registers.

With the word unique taken out of these three statements in a copy of
the RTL, the root unit alone proves in 104 s. The whole block with that
copy still ends without a verdict at 900 s, with 1,275 points left open,
mostly in u_covariance.new_part and u_angle.blend_held, whose data come
from multipliers. The change is therefore needed but not enough, and it
lies in the RTL, which this work does not own.

A second, smaller obstacle shows when registers pair by name: eight
registers reset to 1 are built as flip-flops with a clear that store the
complement, because no flip-flop with a set pin is among the cells that
the scan swap handles (u_regs.alpha[7], u_regs.beta[5],
u_regs.order_fraction[4], u_regs.table_end[9], [11], [12] and [14], and
phase[0] of the root engine). A strict one-to-one claim that accepts
complements needs every clear to come from a plain reset, and the clears
here pass the scan_mode multiplexer of the reset synchronizers.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - budget (s)
     - end
     - wall (s)
     - points left open
   * - base job (scan_en held low)
     - 600
     - no verdict
     - 595
     - 6,101 in the stages, 25,264 in all
   * - 1: also scan_mode held low, as in functional mode
     - 600
     - no verdict
     - 592
     - 6,101 in the stages, 25,264 in all
   * - 2: registers paired by name, no search for a relation
     - 600
     - no proof
     - 183
     - 465 points differ, all on the eight complement registers
   * - 2: strict one-to-one pairing that accepts complements
     - 600
     - refused
     - 1
     - clears not plain (scan_mode multiplexer)
   * - clock gates read as enables
     - 150
     - no verdict
     - 150
     - 6,101 in the stages
   * - scan enable pins tied low in a copy
     - 150
     - no verdict
     - 150
     - 6,133 in the stages
   * - 3: root unit alone, its own synthesis and stages
     - 180
     - no verdict
     - 173
     - 1,544 in the stages
   * - 3: the same without unique on the three cases
     - 180
     - proved
     - 104
     - none
   * - 3: whole block without unique on the three cases
     - 900
     - no verdict
     - 892
     - 1,275 (6,167 in the stages)

Holding scan_mode low narrows the claim to functional mode and gained
nothing, so the recipe keeps scan_mode free. Synthesis of the copy
without unique gave 91,240 cells and 2,218,164 um2 against 91,450 cells
and 2,217,841 um2, with 0.05 ns to spare against 0.02 ns, so the change
costs no area worth naming.

Open
----

- No proof of the placed netlist exists, and equivalence_placed stays
  in signoff/pending with the figures of the base job.
- The unique case statements of the root engine need the plain
  ``case`` form in the RTL, and the multiplier cones of the covariance
  and angle units still keep the check from a verdict after that. A proof unit by unit of the flat placed netlist was not
  tried, since the flow keeps no unit boundary in it.
- The base job and attempts 1 and 2 used the RTL before commits 8834a43
  and 08137fb (reciprocal length and track seeds), which landed during
  this work; the runs of attempt 3 used the RTL after them.
