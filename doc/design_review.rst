Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added
cases 15 to 19 later, and a review of the changed plan after the first
routed layout cases 20 to 27. Cases 28 to 30 came from the equivalence
proof and the block abstract of the signed-off block. Each finding below has its failing case,
its severity, the fix taken into the specification (doc/plan.rst,
doc/interface.rst) or the reason for none, and the test or run that
covers it. Bench runs are those of tb/arnica_doa_tb.sv, and model runs
those of tests/cases/make_vectors.py.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Two equal arrivals at sin(theta) 0.3 and -0.5 give R51 with phase -0.1 pi, which matches neither arrival, so both wraps resolve wrongly; an arrival 6 dB weaker is still wrong.
     - serious
     - Row 5 is correlated with rows 1, 2 and 3, and each arrival's short-baseline phasor is isolated by filtering (R51, R52, R53) with the polynomial of the other roots. One arrival uses R51 alone.
     - Bench and model scenes with two and three separated arrivals of equal and unequal power (0.3 and -0.5; 0.1, 0.45 and -0.3)
   * - 2
     - One noiseless plane wave at 20 degrees (amplitude 20,000) gives pivots 2.0e8, -10.6 and +24, so the quadratic is taken and a negative pivot is inverted. Plus and minus 30 degrees of equal power and constant rows give D2 = 0.
     - serious
     - Order test at every pivot against a programmable fraction of the first, a fixed floor below which a pivot is rank loss and is never inverted, count 1 with a linear root, quality 0 on any clamp.
     - Bench scenes: plane wave at 20 degrees, plus and minus 30 degrees (one arrival reported, the two cannot be told apart; see the specification, Limits of the method), constant rows, all zero, one dead row
   * - 3
     - The single-port track memory is asked to read and write in one cycle under steady traffic (at 16 cycles the write of snapshot j-4 meets the read of snapshot j; at 13 cycles 65 = 5 x 13 collides).
     - serious
     - Reads at fixed edges, writes queued and written in cycles with no read, busy flag per group; the repeat rule follows from the real write edge.
     - Model at 12, 13, 16 and 24 cycles with steady traffic; bench workload at 16 with track continuity
   * - 4
     - A one-cycle presetn pulse between two transfers: the clk half misses the short request low and the next write ends without being performed.
     - serious
     - Four-phase handshake, each half reset by its own domain's reset alone and told of the other's through synchronizers (case 47), requests only with the acknowledge low and the clk domain out of reset, apb_pslverr for a transfer that a reset meets.
     - Bench: one-cycle presetn between transfers, rst_n during a transfer, access in the first cycle after each reset
   * - 5
     - rst_n in mid-traffic: the next snapshots subtract old products that were never added, so the sums stay wrong.
     - serious
     - Old sums taken as zero for the first snapshot after the group's valid bit clears, and the old product as zero while the fill count is below 8.
     - Bench: rst_n in mid-traffic, then results equal the model's from a fresh window
   * - 6
     - Table loaded after reset before any snapshot: the table interface's gated clock never runs.
     - serious
     - The angle unit's clock gate also opens for a pending table request.
     - Bench: table load and read-back before the first snapshot
   * - 7
     - u_snap2 overlapped u_sum2 by 0.04 um, and u_track and u_table stood 0.02 um apart with VSS facing VDD.
     - serious
     - 40 um between back-to-back macros; positions restated for the real core.
     - Floorplan check in CI and the sign-off macros check
   * - 8
     - The sign-off command counts only registers in its latency and skew figures, so a tree with 2.9 ns at the SRAM clock pins would pass.
     - serious
     - A project script measures insertion delay at every sink, SRAM clock pins included, and skew across all sinks, at each corner.
     - The clock script after each clock tree build
   * - 9
     - The planned-size setting of 66,000 cells lets the size check pass 99,000 cells.
     - serious
     - Not changed, because synthesis settings alone move the count by half. The size is held by choosing SLOT_CYCLES nearest 33,000 after the first synthesis, and the count is reported.
     - Cell counts in runs/
   * - 10
     - A block drop of 2.9% plus a top-level drop of 0.4% gives 3.3% at the cells.
     - minor
     - Not changed: the block is one flat level, 3% is its share from its TopMetal1 feed points, and the integration notes state the feed pitch the top level must give.
     - Sign-off ir check with feed points at the stated pitch
   * - 11
     - Six table reads and the phase step did not fit the angle unit's cycles.
     - minor
     - Roots staggered through the angle unit, latency budget restated per unit.
     - Bench latency figure, exactly 90 in every run
   * - 12
     - Rows 1 and 4 stuck at -32768 give R11 = R44 = 2^30, whose sum wraps in 32 bits.
     - minor
     - The forward-backward average is formed at 33 bits.
     - Bench scene with full-scale negative inputs
   * - 13
     - The SRAMs' clock-to-output and hold figures were stated too low (two-port clock-to-output 6.86 ns, address hold 1.38 ns at the slow corner).
     - minor
     - Figures corrected to 6.4 to 6.9 ns and 1.0 to 1.4 ns.
     - SRAM read and hold paths in each timing report
   * - 14
     - A 2,160 by 1,440 um core with 20 um margins gives a 2,200 by 1,480 um die, which is not 3:2.
     - minor
     - The die is 3:2 and the core is derived from it.
     - Floorplan check in CI
   * - 15
     - Two arrivals with long-baseline phases of +90 and -90 degrees from empty tracks (z^2 + 1): one default seed makes both Newton runs identical, and seed 1 lands on a zero derivative, so one arrival is lost for good.
     - serious
     - All roots step together in Weierstrass form, empty tracks have distinct seeds, coinciding seeds are separated, and root k updates track k.
     - Bench scene z^2 + 1 from empty tracks; model self-check of two distinct roots
   * - 16
     - Snapshots spaced 17 cycles apart at N = 16 collide in a modulo schedule (steps 13 and 30 on one multiplier), and u_track reads meet earlier writes.
     - serious
     - No modulo schedule: the solve and root units deal snapshots to ceil(L / N) engines in turn, the angle unit uses each resource at fixed edges within a span of at most 12 edges, every memory's access window is at most 12 cycles, the track words are read once per snapshot, and track writes wait for free cycles. Any spacing of N or more is legal.
     - Bench run traffic at N = 24 with off-grid gaps of 24 to 47 cycles, including pairs whose track reads meet the queued writes of an earlier snapshot
   * - 17
     - An arrival at sin(theta) = 0.998 falls in the last table step, whose upper entry would be entry 512.
     - serious
     - Entry k is the lower edge of step k, and register TABLE_END holds the upper end point used in step 511.
     - Bench scene at sin(theta) = 0.998
   * - 18
     - After rst_n, a group's first snapshot writes no track state at count 0, so snapshots 2 to 8 read track words from before the reset.
     - serious
     - Every accepted snapshot that is not a repeat writes all three track words, with a valid flag in each.
     - Bench: a group's second and eighth snapshots after an rst_n pulse in traffic
   * - 19
     - A table write interrupted by rst_n after the memory write but before the acknowledge ends with apb_pslverr, yet the entry has changed.
     - minor
     - The interface states that such a write leaves that entry old or new and no other entry changed, and that software repeats it.
     - Bench: rst_n between a table write and its acknowledge

The plan's modulo schedule and the fourth track word were changed by
cases 16 and 18. A second track read, added for the update, met the seed
read of a snapshot about 40 edges later on the single port; the model's
port check found it at steady spacings of 13, 14, 19 and 20 cycles, and
the update now reuses the words read for the seeds. The engines of case 16
add flops for the context that travels with each snapshot, and the
second track read at E+64 replaces state that would otherwise be carried
from E+24.

Review of the changed plan after the first routed layout
--------------------------------------------------------

A third review read only the requirements and the changed plan (the ECO
revision, the hand-off views, thirteen scan chains with scan_en timed in
shift, the fixed outline and the corrected planned size) with the figures
of the first signed-off layout. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 20
     - scan_en with an input delay on clk alone leaves the 71 scan-enable pins of the pclk chain unconstrained, and the eleven SRAM MEN pins (hold 1.0 to 1.4 ns at the slow corner) are timed from scan_en for the first time with no hold repair.
     - serious
     - scan_en has an input delay on both clocks (pclk with -add_delay, -min given) in the shift constraints, the clocks stay asynchronous in shift, and the tree stage repairs hold in shift mode after func.
     - Whole sign-off of the base in shift mode (hold at every SE and MEN pin); early sign-off in CI
   * - 21
     - Thirteen chains need ten more north pins, a new stitch, tree and routing, so the revision would start from a base that is no longer signed off, and the thin margins of the first layout (hold +0.013 ns, skew 0.54 ns only after a post-route clock step) return.
     - serious
     - The base is signed off again after the scan change, with the SRAM clock pins hung at the tree stage and hold repaired after the clock is final, so the post-route clock step is retired. The revision starts from that base's final DEF.
     - make signoff: the base, then the revision on its final database
   * - 22
     - A result flop moved to a nearer leaf can land behind another unit's clock gate, which breaks equivalence, and moved along its own leaf it spends the slow corner's skew headroom.
     - minor
     - The revision adds buffers only, and the output flops stay in place.
     - Revision sign-off slack on res_* at 4.4 ns; clock report of the revision
   * - 23
     - A comparison of the clock network from the base's side only passes when a buffer ahead of an SRAM clock pin is removed.
     - minor
     - The comparison runs both ways by instance name, clock gates included, and checks the driving net of every clock sink, SRAM clock pins included.
     - scripts/compare_revision.tcl on the revision, and its four doctored copies (buffer resized, removed, moved, flop on another leaf), each of which must fail
   * - 24
     - Removing and refilling the whole base counts about 100,000 fill cells against the cap of 1,000 changed cells.
     - minor
     - Only logic cells are counted, with fill, decap and tap cells stated apart, and fill is removed only where cells go.
     - The comparison script's count beside the sign-off's frozen figures
   * - 25
     - A moved macro passes the ports, logic, clock tree, outline and pins comparisons and counts as one cell.
     - minor
     - Macro places and orientations are held by the revision's [frozen] placement comparison and by the comparison script.
     - Frozen check of the revision's sign-off; the comparison script on the revision
   * - 26
     - Timing views written in func mode alone have no scan_in or scan_en arcs, so the top cannot time shift.
     - minor
     - Liberty for each mode at the slow, typical and fast corners, one session a corner, for both revisions.
     - make views, with its read-back checks
   * - 27
     - 7,604 flops on seven chains give at most 1,087 each, not 1,088, and on twelve at most 634.
     - minor
     - Text corrected. The stitch of the current netlist gives twelve clk chains of 634 or 635 flops (7,611 clk flops) and a pclk chain of 71.
     - Scan shift simulation of the routed netlist at the stitched lengths
   * - 28
     - The eight registers that reset to 1 come out of synthesis as flops with a clear that store the complement, so a register-by-register equivalence proof finds 499 points differing, and the pairing that accepts complements is refused on the scan_mode multiplexer of the reset synchronizers.
     - serious
     - The synthesis target ends by putting each of them into the scan flop with a set pin, storing its own value, and the scan swap and stitch take that flop into the chains. The flow's netlist holds that form, so the sign-off compares it register by register.
     - make equivalence (registers paired by name, none differing), the sign-off's equiv check, scan shift simulation of the routed netlist, make equivalence-negative (the set flop's data inverter removed)
   * - 29
     - The root engine's unique case statements over its one-hot phase leave the reference open for codes that never occur, and 470 lane points differ under a register-by-register proof.
     - minor
     - Plain case statements, which take the first set bit, in place of unique case (rtl/doa_root_engine.sv).
     - make equivalence; the bench, coverage and mutant runs of the sign-off on the changed RTL
   * - 30
     - The block's abstract gives no antenna gate area on the 18 unread inputs, and a 3 mm top-level wire at a pin breaks the kit's antenna ratio of 200 on any input, whose smallest gate is one sg13g2_buf_1 (ratio 3,351 without a diode).
     - serious
     - Every signal pin of both revisions' abstracts carries its gate, diffusion and metal areas, and every input pin has an sg13g2_antennanp within 27 um, placed at the clock tree stage before routing (doc/integration.rst, Antennas at the block's edge).
     - make views (the read-back check fails on a pin without the figures), make views-check-negative, the kit's antenna deck and the sign-off's antenna, drc and lvs checks on the routed block
   * - 31
     - A flat proof of the RTL against the synthesized netlist leaves arithmetic cones undecided (115 of 25,280 points after 900 s on 8 threads, 119 on 14, 2,118 on 4; 4,905 with the synthesis stages as hints), first in the covariance parts, the row-5 shifter and the angle unit's blend, since synthesis builds the products in another structure than the reference.
     - serious
     - The arithmetic functions are modules that synthesis keeps as borders with fixed ports; the block is proved with them as boxes and each module alone against its RTL (doc/plan.rst, Arithmetic kept apart).
     - make equivalence (the proof in parts, registers paired by name), make equivalence-parts-negative (a gate of the kept complex multiplier and two swapped box pins, each of which must end with a difference), the flattening check of tools/kept_modules.py

Speed grade arnica_doa_s16
--------------------------

The plan of the speed grade was reviewed the same way before its layout
(Arnica-DOA design review of the architecture plan, Third round). Its
cases 23 to 32 stand here as cases 32 to 41, each with the run or test of
the grade that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 32
     - A two-way selection between engines (about 0.2 ns) and the far engine's wire (about 0.4 ns) at the slow corner land on the solve-to-root hand-off at E+40 and the root-to-angle hand-off at E+62, both full-period chains, against the base's +0.274 ns.
     - serious
     - Solve and root engines are paired in lanes by one turn register, each solve engine with output registers of its own that only its root engine reads, and the root results are held a cycle before one collect register, whose cycle comes out of the result unit's padding (doc/plan.rst, Pipeline).
     - runs/lanes_s16.rst (hand-off slack at placement before and after), the grade's sign-off slack, and the bench's latency of exactly 90 cycles in every grade run
   * - 33
     - The angle unit's engine count contradicted itself, and with it the planned size and the outline: two angle engines at N = 16 were built into the earlier 138,770 cells, while the RTL uses every angle resource within a span of at most 12 edges and needs none.
     - serious
     - The angle unit has no engines at any N. The grade's size is counted by unit with engines by instance at each synthesis, and the planned size corrected from the count (doc/plan.rst, Speed grade arnica_doa_s16).
     - make size-record GRADE=s16 (runs/size_s16.rst: two solve and two root engines, no angle engine, four track entries); the grade's workload with all 64 groups at 16-cycle spacing, every result equal to the model's
   * - 34
     - About 9,690 clk flops at 700 a chain need 14 clk chains and 15 scan ports, against the 13-bit scan_in and scan_out of the released bench and of the top level.
     - serious
     - Thirteen chains are kept: twelve clk chains, longer than the base's, and the pclk chain, so both grades have one port list (doc/floorplan.rst, the grade's scan figures).
     - Scan shift simulation of the grade's routed netlist at its stitched lengths; the grade's design and bench checks
   * - 35
     - Sixty-four groups over the base workload's range samples need about 19,520 records, against the bench's 16,384, on a netlist 1.5 times larger.
     - serious
     - The grade's workload covers all 64 groups over fewer range samples. At two records a snapshot and 512 for the table, 123 range samples fit, and the workload has 120 (15,881 records); the plan's 200 would need about 26,000.
     - Grade sign-off bench: 16 of 16 items, 16.00 cycles per snapshot, the twelve runs in 1.86 s (runs/bench.rst)
   * - 36
     - A size setting of 278,000 cells in the draft limits bounded nothing: a third engine or a duplicated unit would pass.
     - serious
     - The locked setting is twice the planned size (268,000). The size is held by the grade's size record, which counts the engines of each unit by instance at every synthesis.
     - runs/size_s16.rst, on every synthesis of the grade
   * - 37
     - The track memory's accesses per slot were miscounted: four reads and four writes (three tracks and a status word), eight of 16, not six.
     - minor
     - Text corrected in the plan. The track memory keeps its fixed, disjoint read and write offsets at 16 cycles.
     - The grade's workload and full_traffic runs (repeats at full traffic, track continuity against the model)
   * - 38
     - The east half of the south edge is not free of macros: u_snap1 ends near x 1,670 with its halo, past the grade's midline near 1,480.
     - minor
     - The south edge east of u_snap1 stays free of macros, and the revision's pins go there, within the east half.
     - The grade's floorplan check; the revision's pin check in the grade's ECO revision
   * - 39
     - At 14.7 um2 of scan-netlist cells per cell, 134,000 cells take about 1.97 mm2, not 1.95, so the outline estimate was low.
     - minor
     - The outline is derived from the grade's own scan netlist at 53% and frozen at its first routed layout (doc/floorplan.rst, the grade's outline).
     - The grade's floorplan check at 53%
   * - 40
     - With the pin window where the base has it, the longest pin-to-sink path grows by about 14%, to about 2.5 to 2.6 ns of insertion delay.
     - minor
     - The APB, clock, reset and scan pins stand in the north gap nearest the core's centre line, east of u_sum1. A first tree above 2.55 ns has its trunk redesigned before routing.
     - make clock-report GRADE=s16 at every sink, SRAM clock pins included, at both corners, after each tree
   * - 41
     - Two levels' sign-offs side by side under make -j need about 25 GB and 37 GB, more than the 47 GB machine.
     - minor
     - make signoff runs one sign-off configuration at a time across both levels and records each run's wall time and the machine's peak memory.
     - make signoff from a clean checkout, build/signoff/memory.tsv


Power recovery of the speed grade
---------------------------------

The plan for the grade's register-bank clock gates was reviewed the same
way before its layout (Arnica-DOA design review of the architecture
plan, Fourth round). Its cases 33 to 37 stand here as cases 42 to 46,
each with the run or test of the gated grade that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 42
     - The kit's only gate, sg13g2_slgcp_1, takes 0.355 ns at the slow corner driving eight flops (39 fF, 0.174 ns input edge), against about 0.19 ns for the buf_8 of a leaf, and about 0.62 ns with a buffer level below it. A 32-bit bank gated where its flops hang would reach about 2.88 ns of insertion delay against 2.7, and an enable rule taken at 0.2 to 0.4 ns admits banks that then miss setup.
     - serious
     - Each gate drives one leaf, at most eight flops and 32 fF, with no tree below it. The layout flow deals each bank out by location after global placement and copies the gate where the bank spreads (flow/gate_leaves.tcl), and the tree builder balances the ungated leaves and SRAM branches against the gates. The enable rule takes the gate's 0.355 ns as the clock-gating setup check in synthesis (constraints/arnica_doa_s16_synth.sdc).
     - make clock-report GRADE=s16 on the routed layout of the APB request's reset (commit 8b66db8) at every sink, SRAM clock pins included: 2.599 ns and 0.375 ns slow, 1.154 ns and 0.144 ns fast, with the leaves dealt out again at the tree stage and the gated trees' slow upper buffers sized up (runs/reset_pulse.rst, Layouts). The tree stage read 2.934 ns at its latest sink on the global routes, above the plan's 2.55 ns, and was not restructured (open in signoff/pending as s16_first_tree_restructure). The gates hang where the tree builder's balance puts them, and the flops' mean rose from 2.164 to 2.445 ns (open as s16_bank_gate_level). make gate-enable-report GRADE=s16: worst enable setup +1.779 ns on a bank gate.
   * - 43
     - The released skew was thought to leave out sinks, since 2.259 ns of insertion and an earliest sink at 1.907 ns give 0.352 ns, not 0.316.
     - not a fault
     - None needed. 2.259 and 1.942 ns are read with the constraints' port driver (runs/revision_s16.rst), and 1.907 to 2.223 ns without it (doc/integration.rst), and both spreads are 0.316 ns. Hand-off figures keep naming their reading.
     - The clock report and the views' clock file, each naming its reading
   * - 44
     - If the gated flops arrive later while the seven unit gates' clock pins stay, each unit gate's enable path (a snapshot in the slot, a pending APB access) loses the same margin, and a unit gate has no multiplexer to fall back on.
     - minor
     - The enable check covers the unit gates too, and the tree keeps the flops' mean.
     - make gate-enable-report GRADE=s16 on the routed layout of the APB request's reset: the seven unit gates' enables at +1.324 to +6.491 ns of setup at the slow corner
   * - 45
     - Gating the clk side of the APB bridge changes a qualified crossing: its capture registers load pclk data under a synchronized enable, and inference would put a gated clock where the crossing check expects a multiplexer.
     - minor
     - u_regs (the clk side of the bridge), u_apb (the pclk domain) and the reset and bridge synchronizers are left out of inference.
     - The sign-off crossing check of the gated grade, 9 of 9 items
   * - 46
     - The grade's chain load figure was stale: 10,680 clk flops on twelve chains give 889 or 890 flops and 35.6 us a load, not 810 and 33 us.
     - minor
     - doc/floorplan.rst states the measured figure, which no requirement bounds. Gating changes no chain length: the gated layout stitches 889 or 890 flops a chain, as before.
     - make scan-shift GRADE=s16 on the gated grade's routed netlist at its stitched lengths, passed

Reset crossings of the APB bridge
---------------------------------

The APB bridge was worked through again for a reset of one domain
alone falling inside the setup and hold window of an edge of the other
clock, which zero-delay simulation of the block cannot show.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 47
     - Each half of the APB bridge was held in reset by both resets, asserted at once, so the other domain's reset cleared its handshake registers between edges of its own clock while registers that reset does not clear sampled them. rst_n inside the setup window of a pclk edge could end a transfer without error and leave the pclk half waiting for an acknowledge that never comes, which hangs the APB port until presetn. presetn at the clk edge where the angle unit takes a table read could let it serve a write to an entry that mixes the read's address with the last write's.
     - serious
     - The pclk half is reset by presetn alone, learns of rst_n through u_domain_reset and withdraws its request while the clk domain is in reset. The clk half is reset by rst_n alone and learns of presetn only as a withdrawn request through its request synchronizer, which resets high so that a request raised before its reset is never served. A table access whose request is withdrawn runs to completion unacknowledged. The data that the acknowledge qualifies have no reset.
     - make bench-reset-crossing: both resets asserted just before every edge of the other clock in register and table transfers, each window compared against the same reset just after the edge. make bench-reset-crossing-negative: the bench fails on copies of the RTL with the fault put back
   * - 48
     - The pclk half learns of rst_n two rising pclk edges after it falls, and could raise a request at those edges. After a pulse of up to about 23 ns the clk half was out of reset and had seen the request low, so it served a request that the pclk half then withdrew and ended with apb_pslverr. The write landed, and its acknowledge, still high, ended the next transfer two cycles after its setup cycle with the withdrawn request's read data and no error.
     - serious
     - bridge_request is cleared at once by rst_n, through the pclk reset synchronizer, and held low for two further pclk edges after that synchronizer releases, by which edge domain_reset_seen is high. A transfer taken since rst_n fell raises no request and ends through fail. The synchronizer that gives domain_reset_seen has no reset, so that presetn never hides a fall of rst_n from it.
     - make bench-reset-pulse: rst_n pulses of 1.5 to 40 ns at every phase around register and table writes, each followed at once by a read of ID, and presetn and rst_n released in either order
