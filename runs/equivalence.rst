Equivalence of the netlists to the RTL
======================================

The project's own check proves a netlist equal to the RTL in two steps.
The first compares the RTL with the synthesized netlist, in parts: the
block with every kept arithmetic instance a box at its pins in both
designs, and each kept module's netlist against its RTL alone
(doc/plan.rst, Arithmetic kept apart). The second compares the
synthesized netlist with a later netlist of the flow. Every step pairs
registers one to one by name and compares each register's next state,
each output and each box pin as functions of the inputs and the register
values, with scan_en held at 0 and the scan outputs taken off, because
the RTL ties them low. Such a claim needs no reset and no search for a
relation between the designs, and it holds from any state. The steps
pair the same names and hold the same input, so together they prove the
later netlist equal to the RTL.

The first step reads the hierarchical netlist that synthesis writes
beside the flat one. tools/kept_modules.py checks that the flow's
synthesized netlist (written from 1_synth.odb, the golden of the second
step) holds exactly the cells of the hierarchical netlist flattened by
name, with the same library cells on the same nets, and fails on any
other case; synthesis runs the same check on its own flat netlist. The
check then writes the block, each kept instance naming its module by the
name of the text, and each variant alone.

Figures of the release 1.2 build
--------------------------------

make signoff in a fresh clone of commit 9ec4bc4 (runs/release.rst), every
step on 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - flattening check: the flow's synthesized netlist against the hierarchical one
     - PASS, 91,432 cells the same by name, library cell and nets, 22,187 of them in the 12 kept instances
     - about 20 s
   * - block, every kept instance a box (20 boxes with the SRAMs)
     - EQUIVALENT, with the register pairing PASS
     - 23.1 s
   * - doa_blend (u_angle.u_blend)
     - EQUIVALENT
     - 0.7 s
   * - doa_part, doa_part$1 to $5 (u_covariance.g_lane[0..2].u_new_part and u_old_part)
     - EQUIVALENT, each
     - 1.7 to 2.2 s each
   * - doa_scale_r5, doa_scale_r5$1 (u_covariance.u_r5_second_scale, u_r5_first_scale)
     - EQUIVALENT, each
     - 0.3 s each
   * - doa_scale_fb, doa_scale_fb$1 (u_covariance.u_held_scale, u_stream_scale)
     - EQUIVALENT, each
     - 0.3 s each
   * - doa_cmul (u_angle.u_multiply)
     - EQUIVALENT
     - 6.9 s
   * - synthesized to placed (3_3_place_gp)
     - EQUIVALENT
     - 2.4 s
   * - synthesized to the base's final
     - EQUIVALENT
     - 3.0 s
   * - synthesized to the revision's final
     - EQUIVALENT
     - 3.6 s

Each kept module's proof ran well within its 300 s bound, so none needed
hints or a further split. The whole first step (make equivalence in the
base's own checks) took 88 s with the second step. signoff/pending is
empty.

Faulty copies of the parts (make equivalence-parts-negative, in the
base's own checks)::

    equivalence-parts-negative: module fails as it must: difference PASS NOT-EQUIVALENT (exit 1), 16 point differs, im[10], suspect cell _05599_ (sg13g2_nor2_1)
    equivalence-parts-negative: block fails as it must: difference PASS NOT-EQUIVALENT (exit 1), 1 point differs, u_covariance.g_lane[0].u_new_part.first[6], registers do not pair one to one

The first turns the first NAND2 of the kept complex multiplier into a
NOR2; the second swaps the pins first and second of the doa_part box
u_covariance.g_lane[0].u_new_part in the block.

The RTL-level faulty copies of the second step (make
equivalence-negative) end as before, on root lane 1's operand_q[5] and
on phase[0].

Speed grade arnica_doa_s16
--------------------------

The grade is proved the same way at SLOT_CYCLES = 16, with the design
file's define given to the reference (``make equivalence GRADE=s16``
and ``make equivalence-final GRADE=s16``, in the grade's own checks).
Figures from the clean clone of runs/signoff_s16.rst (RTL of commit
8839804), every step on 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - flattening check: the flow's synthesized netlist against the hierarchical one
     - PASS, 136,819 cells the same by name, library cell and nets, 22,540 of them in the 12 kept instances
     - not timed alone
   * - block, every kept instance a box
     - EQUIVALENT, with the register pairing PASS (10,913 reference bits: 10,742 by name, 9 in flops with a set pin, 162 removed as unread; 10,751 flip-flops)
     - 97.5 s
   * - doa_blend, doa_part and its five variants, doa_scale_r5 (2), doa_scale_fb (2)
     - EQUIVALENT, each
     - 0.15 to 1.1 s each
   * - doa_cmul (u_angle.u_multiply)
     - EQUIVALENT
     - 2.9 s
   * - synthesized to placed (3_3_place_gp)
     - EQUIVALENT
     - within the 143 s of make equivalence, first step included
   * - synthesized to the grade's final
     - EQUIVALENT
     - 5 s for make equivalence-final, the first step's kept verdict included

The block proof takes about four times the base's (23.1 s) for 1.5
times the registers, and between 42 and 107 s in other runs of the same
step with other work on the machine. Grade and base share the kept
modules' RTL, and the twelve module proofs take what they take in the
base.

The grade's first block proof, at commit 8c81ea3, ended with no answer:
eight registers that carry the context's unread bit (first) through the
solve outputs, the root engines and their held results had no partner,
because synthesis removed them as unread while the check could not see
them unread behind the root unit's indexed read of the held results,
which the reference holds as one shifter cell. Every register after the
selection was found unread. With the selection written as a chain of
two-way selections (commit a1d895b) the same bits are found unread and
the block is equivalent; the base's netlist is the same either way.

Gated grade
~~~~~~~~~~~

With the register-bank clock gates (doc/plan.rst, Register-bank clock
gates) the block of the grade is proved in two parts. The RTL is proved
against the block with each of the 969 inferred gates turned back into
enable multiplexers in front of its flops, with the unit gates compared
as cells as before, and that block against the gated one, with each gate
and its flops taken as the enable that synthesis turned into it. The
register pairing accounts every inferred gate against the synthesis
register record: a gate must clock exactly the flops that the record puts
behind it and drive nothing else. The placed and final steps take the
gates, the layout's 1,044 copies included, as enables too. Figures of
the working build of the gated grade, every proof on 8 threads:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - RTL to the block with the gates turned back into enables
     - EQUIVALENT
     - 24.8 s
   * - that block to the gated block
     - EQUIVALENT
     - 3.5 s
   * - register pairing
     - PASS, 10,913 reference bits (10,742 by name, 9 in flops with a set pin, 162 removed as unread); 10,751 flops, 7,057 of them behind 969 inferred gates
     - not timed alone
   * - kept modules
     - 12 of 12 EQUIVALENT
     - within the 76 s of make equivalence-rtl-proof GRADE=s16
   * - synthesized to placed, 2,013 gates
     - EQUIVALENT
     - 3.5 s
   * - synthesized to final
     - EQUIVALENT
     - 4.3 s

``make equivalence-gate-negative GRADE=s16`` opens the gate in front of
u_root.g_engine[0].u_engine.g_lane[1].operand_q[5] on the inverse of its
enable, once in the placed netlist and once in the gated block, and both
end NOT-EQUIVALENT with the differing point on that register. The pairing
fails when the record puts a flop behind another gate than the netlist
does, and when a flop's clock pin is moved to clk.

The synthesis hints were tried and do not serve this proof: their stages
hold the kept modules whole and no inferred gate (gating is the last step
of synthesis), so none of them can be read against the block with its
boxes, and a whole-design run with them left 9,191 points undecided after
595 s. A first attempt with the gates taken as enables in the single
block proof ended with no answer after 900 s: taken as an enable, the
unit gate of the solve unit wraps the multiply-accumulate's next state,
and 59 of its points stayed open. In that run the checker's diagnosis
also paired u_window's read_pending, write_q and start_e2 by behaviour
across names, which carry one waveform from reset, and listed four
points as differing in a state that no run from reset reaches; with
registers paired by name they agree.

Thread count and hints of the flat proof
----------------------------------------

Before the arithmetic was kept apart, the flat first step was run on the
release 1.1 build's synthesized netlist (commit 8eb7e07, synthesized on
8 threads) with the recipe of that release and one bound of 900 s, at
three thread counts and once with the stages of that same synthesis run
as hints (make equivalence-rtl-run BUILD=build/relbuild with
EQUIV_THREADS and EQUIV_HINTS set, one after another or two side by side
on the 15 cores, 2026-12-23):

.. list-table::
   :header-rows: 1

   * - threads
     - hints
     - verdict
     - points undecided, none differing
     - peak memory (GB)
   * - 4
     - none
     - no verdict at 900 s
     - 2,118
     - 4.1
   * - 8
     - none
     - no verdict at 900 s
     - 115
     - 6.9
   * - 14
     - none
     - no verdict at 900 s
     - 119
     - 10.2
   * - 8
     - the synthesis stages
     - no verdict at 900 s
     - 4,905
     - 6.1

Synthesis of the same RTL on 4 threads wrote a netlist identical byte
for byte to that of the release build on 8 threads (both the netlist
before and after the set flops), so the difference between 2,118 and 115
comes from the check's thread count, not from the netlist. Eight and 14
threads leave the same kind of point: the first named are bits 2 to 5 of
one word, cones of 2,024 to 3,303 gates over 122 to 128 inputs and
registers, in both runs. The check numbers its points within each run,
so the register names that the earlier record read off those numbers
(u_covariance.new_part, u_covariance.solve_r5) rest on the reference's
cell numbering and were not confirmed. A single sweep over the points
on 3 threads (search: points) left 2,560 undecided, spread over every
unit, so its list says how far one sweep gets, not which cones are hard.
No run proved the step within 30 minutes, so the arithmetic was kept
apart and proved in parts.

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
   * - 7,676
     - by name, in a flop of the same polarity
   * - 8
     - by name, in the scan flop with a set pin (registers that reset to 1)
   * - 154
     - none: removed by synthesis as unread, and reported dead by the check
   * - 0
     - any other way (the check fails)

The seven clock gates are compared as cells in both designs.

The 154 removed bits (release 1.2 build; 156 in release 1.1, when
u_angle.blend_held[26:25] went too, which the kept doa_blend now reads at
its port) are those that synthesis removed because nothing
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

Earlier attempts on the flat first step
---------------------------------------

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

