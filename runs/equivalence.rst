Equivalence of the placed netlist
=================================

The equivalence check compares the netlist of stage 3_3_place_gp (after
global placement and scan stitching) with a word-level reference of the
RTL. This record follows the search for the reason why the whole block
ended with no verdict.

Unpaired registers
------------------

The reference holds 7,838 register bits and the placed netlist 7,682
flip-flops, so exactly 156 bits of the reference have no partner. They
are the bits that synthesis removed because nothing reads them (the
synthesis register record gives each of them the fate removed, unused),
and the check itself classes every one of them as dead, with no output
resting on it.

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
from a verdict.

What differs when registers pair by name
----------------------------------------

With every register paired by its name, the check ends in three minutes
and lists the points that differ. All of them lie on eight registers
whose reset value is 1 and on the logic that reads them. The library
holds no flip-flop with a set pin among the cells that the scan swap
uses, so synthesis builds each of them as a flip-flop with a clear that
stores the complement (u_regs.alpha[7], u_regs.beta[5],
u_regs.order_fraction[4], u_regs.table_end[9], [11], [12] and [14], and
phase[0] of the root engine). Pairing these needs the inverted relation,
which the free search has to find on its own.
