Equivalence of the netlists to the RTL
======================================

The project's own check proves a netlist equal to the RTL in two steps.
The first compares a word-level reference of the RTL with the
synthesized netlist, the second compares the synthesized netlist with a
later netlist of the flow. Both steps pair registers one to one by name
and compare each register's next state and each output as functions of
the inputs and the register values, with scan_en held at 0 and the scan
outputs taken off, because the RTL ties them low. Such a claim needs no
reset and no search for a relation between the designs, and it holds
from any state. The two steps pair the same names and hold the same
input, so together they prove the later netlist equal to the RTL.

The second step proves the placed netlist (make equivalence, in CI), the
base's final routed netlist, which is the one handed over (make
equivalence-final), and the ECO revision's final netlist (make
revision-equivalence) in seconds. The first step leaves compare points
undecided within its bound (117 in the release build on 8 threads, about
2,100 in trials on 4), so none of the three netlists is proved equal to
the RTL, and signoff/pending keeps the rows
equivalence_rtl, equivalence_placed, equivalence_final and
equivalence_revision.

Register pairing
----------------

Every register bit of the reference is accounted for by
tools/register_pairing.py, from the synthesis register record, and the
check fails on any other case. The run of the first step writes the
record as pairing.tsv beside its report.

.. list-table::
   :header-rows: 1

   * - reference bits
     - paired
   * - 7,674
     - by name, in a flop of the same polarity
   * - 8
     - by name, in the scan flop with a set pin (registers that reset to 1)
   * - 156
     - none: removed by synthesis as unread, and reported dead by the check
   * - 0
     - any other way (the check fails)

The seven clock gates are compared as cells in both designs.

The 156 removed bits are those that synthesis removed because nothing
reads them. No output rests on them, and the check reports each of them
as dead.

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

Changes for the pairing
-----------------------

Two causes kept the registers from pairing one to one, and both were
fixed where they arose.

The kit's only flop with a set pin is a scan cell, which synthesis does
not map to. Each of the eight registers that reset to 1
(u_regs.alpha[7], u_regs.beta[5], u_regs.order_fraction[4],
u_regs.table_end[9], [11], [12] and [14], and phase[0] of the root
engine) therefore came out as a flop with a clear that stores the
complement. The strict pairing that accepts complements needs every
clear to come from one input or synchronizer through buffers and simple
gates, and the check refused it on the scan_mode multiplexer of the reset
synchronizers, with scan_mode held at 0 as well::

    REJECTED (exit 3): candidate-controls-not-plain snap_valid_q$_DFF_PP0_:clear does not come from one input ...

With the plain pairing, 499 points differed, all of them on the eight
registers and their readers. The synthesis target now ends with
flow/set_flops.py, which puts each of the eight into sg13g2_sdfbbp_1 with
its own value, its data through an inverter, the reset on SET_B and
RESET_B tied high. The scan swap joins its enable to scan_en and the
stitch takes it into the chains. The flow's netlist (1_2_yosys.v) holds
that form, so the sign-off's equiv check, which compares each register's
reset and set with the synthesized netlist, passes on it. A first trial
that made the change in the scan swap failed that check on the eight
registers, because the synthesized netlist still held the complements.

With the eight in their own polarity, 470 points differed on the root
engine lanes, the first at operand_q[0]::

    INCONCLUSIVE (exit 2): golden-x a difference at _5638_[0]:data rests on an open bit of the golden

The three unique case statements over the root engine's one-hot phase
leave the reference open for codes that never occur, and a
register-by-register claim must hold for those codes too. They are now
plain case statements (commit cb5e7da), which give such codes the value
of the first set bit and change nothing for the codes that occur. After
both changes no compare point differs.

Figures
-------

The release build of commit 8eb7e07 (runs/release.rst) ran every step on
8 threads. The 4-thread figures come from trial builds of this work with
the same RTL and recipe, synthesized on 4 threads.

.. list-table::
   :header-rows: 1

   * - step
     - netlist
     - verdict
     - wall time (s), release build on 8 threads
     - wall time (s), trial on 4 threads
   * - RTL to synthesized netlist
     - 1_synth (91,256 cells)
     - no verdict, none differing: 117 of 25,280 points undecided in the release build, 2,118 of 25,272 in the trial
     - 900 (bound)
     - 900 (bound)
   * - synthesized to placed
     - 3_3_place_gp
     - equivalent
     - 2.1
     - 4
   * - synthesized to the base's final
     - 6_final of the base
     - equivalent, the 236 antenna diodes let off as loads only
     - 2.6
     - 5
   * - synthesized to the revision's final
     - 6_final of the revision
     - equivalent, the same 236 diodes let off
     - 5.3
     - not run

Of the 117 points left in the release build the check names the first
eight, bits 2 to 9 of u_covariance.new_part[1], a product of the
covariance unit. Whether the
difference from the trial's 2,118 comes from the thread count of the
check or from the netlist, which synthesis builds on 8 threads there and
on 4 in the trial, was not separated.

The release build's pairing record is committed as
runs/equivalence_pairing.tsv (written by tools/register_pairing.py).

Faulty copies
-------------

make equivalence-negative runs the second step on two faulty copies of
the placed netlist, made by tests/equivalence/doctor.py. Each must end
NOT-EQUIVALENT with a differing point on the register behind its fault,
and did::

    equivalence-negative: gate fails as it must: difference PASS NOT-EQUIVALENT (exit 1), 1 point differs, u_root.g_engine[0].u_engine.g_lane[1].operand_q[5]$_DFFE_PP_:data, suspect cell _133025_ (sg13g2_nor2_1)
    equivalence-negative: inverter fails as it must: difference PASS NOT-EQUIVALENT (exit 1), 1 point differs, u_root.g_engine[0].u_engine.phase[0]$_DFFE_PP1P_:data, suspect cell u_root.g_engine[0].u_engine.phase[0]$_DFFE_PP1P_ (sg13g2_sdfbbp_1)

The gate fault turns the first NAND2 behind lane 1's operand_q[5] of the
root engine into a NOR2. The inverter fault removes the data inverter of
the root engine's phase[0] and joins its input to the flop. The same two
faults in the first step's form (reference against the faulty netlist)
ended INCONCLUSIVE (exit 2) with the single differing point named,
because the 156 unread reference registers have no partner, so only the
second step gives a plain difference.

Attempts on the first step
--------------------------

Every attempt used the 13-port RTL and 4 threads, the first row the RTL
before commit cb5e7da and the others the RTL after it. The check names
only the first 16 of the points left open, and these are bits of the
covariance unit's row-5 output (u_covariance.solve_r5, each a cone of
about 920 gates over 106 inputs and registers behind the row-5
shifter). The former recipe's open points lay mostly in
u_covariance.new_part and u_angle.blend_held, whose data come from
multipliers. The sign-off's rtl check of the release build leaves 1,387
of 25,244 points to 20,000 random cycles, u_angle.blend_held first.

.. list-table::
   :header-rows: 1

   * - attempt
     - budget (s)
     - end
     - points left open
   * - registers free, reset held for 3 cycles, relation search guided by
       the synthesis stages (the former recipe)
     - 900
     - no verdict
     - 1,275 (6,167 in the stages)
   * - registers paired, the synthesis stages as hints, placed netlist
     - 600, 2,400
     - no verdict
     - 4,905 at both bounds
   * - the same with the synthesized netlist, in which no register
       stores a complement (an RTL trial that clears every flop at reset)
     - 900
     - no verdict
     - 4,960
   * - registers paired, no hints
     - 60, 900
     - no verdict
     - 2,336 at 60 s, 2,118 at 900 s
   * - registers paired, one sweep over the points (search: points)
     - 300, 900
     - no verdict
     - 2,120 and 2,118
   * - registers paired, no hints, long bound (the synthesized netlist of
       the RTL trial below)
     - 3,600
     - no verdict
     - 2,092
   * - registers paired, no hints, the release build's synthesized
       netlist on 8 threads, beside two whole sign-off runs
     - 900, 2,700
     - no verdict
     - 117, then 120

The stages written by synthesis left more points open than a search
without them, so the recipe no longer names them as hints. Four times the
bound decided only 26 more points. The RTL trial, in which each register
that resets to 1 held its difference from the reset value so that every
flop cleared at reset, changed nothing for the open points and was not
kept.

Open
----

- The step from the RTL to the synthesized netlist is not proved, so the
  rows equivalence_rtl, equivalence_placed, equivalence_final and
  equivalence_revision stay in signoff/pending. The best figure is 2,118
  undecided points, none differing, after 900 s on 4 threads, against
  the aim of a proof within 300 s for each netlist.
- The second step meets that aim for all three netlists.
