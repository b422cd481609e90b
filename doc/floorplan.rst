Floorplan and clocking
======================

Arnica-DOA is one flat block with eight SRAM macros. Data enters on the
west edge, flows east through the covariance, solve, root and angle
units, and leaves on the east edge. The floorplan follows that flow. The
snapshot memories and the sum memories form a stack on the west side with
a band of logic beside each group, the track and table memories stand on
the east edge next to the units that read them, and the APB, clock, reset
and scan pins share one window on the north edge.

The die and core are fixed figures of the flow (``flow/outline.tcl``).
The macro positions, bands and pin windows are derived from the core and
the macro LEFs (``flow/layout.tcl``). The figures given here are those of
the netlist synthesized at SLOT_CYCLES = 24.

Outline
-------

The die is a 3:2 rectangle and the core lies 20 um inside it on every
side. Both were derived once, from the netlist of the frozen RTL, and have
been fixed figures of the flow since then. A later netlist does not resize
them but moves the utilization instead, so the top level and the ECO
revision can plan around one outline.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 2,656.96 by 1,771.24 um (4.706 mm2), from (0.16, 2.68) to (2,657.12, 1,773.92)
   * - core
     - 2,616.96 by 1,731.24 um (4.531 mm2), from (20.16, 22.68) to (2,637.12, 1,753.92), 458 rows
   * - utilization of the netlist with thirteen scan chains
     - 52.81% on the floorplan, 52.74% placed

The floorplan check fails a layout whose die or core differs from these
figures by more than 5 nm, and reports the utilization that it measures
on the floorplan and on the placed design. ``flow/outline.tcl`` writes the
outline for the flow and also notes the utilization of the scan netlist
that it estimates.

Derivation at the RTL freeze
----------------------------

The core was sized so that the standard cells of the scan netlist and
the macros fill 53% of it. The scan netlist counts every flop as its scan
twin (sg13g2_sdfrbp) and every tied pin with a tie cell of its own, as the
floorplan leaves them.

With core width W and height H in um, the die is W + 40 by H + 40, so the
3:2 ratio gives W = 1.5 H + 20. The core area A = (cells + macros) / 0.53
then fixes H as the root of 1.5 H^2 + 20 H - A = 0. H is rounded to whole
rows (3.78 um) and W to whole sites (0.48 um). Rows start on whole sites
counted from the origin, so the die is moved off the origin by what the
20 um margins leave over (0.16 um in x and 2.68 um in y), which keeps all
four margins exactly 20 um.

The figures below are those derived from the netlist of the frozen RTL
(commit 831ac40) at SLOT_CYCLES = 24. The floorplan check measured 52.70%
(cells 1,369,061 um2) on the floorplan database itself
(runs/routed_n24.rst), so the derivation's estimate of the scan netlist
lies 11,663 um2 above the cells that the floorplan holds.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the scan netlist
     - 1,380,724 um2
   * - macros (3 x 512x64, 3 x 512x32 two-port, 256x48, 512x16)
     - 1,018,417 um2
   * - starting utilization
     - 52.95%

Macros
------

No macro is turned by 90 degrees, because the SRAM supply pins run
north-south on Metal4 and are joined by east-west Metal5 straps. The
signal pins of every SRAM lie on its bottom edge, so a macro whose pins
must face north is mirrored (MX). Each macro keeps a 40 um halo free of
cells, and macros that stand back to back keep 40 um between them,
because their Metal4 supply pins would otherwise short.

The west stack holds, from the south, u_snap0, the snapshot band, u_snap2,
u_sum2, the sum band and u_sum0. Its fixed height is two snapshot macros
(191.34 um each), two sum macros (219.77 um each) and five 40 um gaps,
1,022.22 um in all. The two bands share the rest of the core height, so
each band is b = (H - 1,022.22) / 2 high, 354.51 um in this core of
H = 1,731.24 um. Lower
edges are rounded up to whole rows and x positions to whole sites, so no
gap falls below 40 um.

Positions are the lower left corners of the placed outlines in core
coordinates, as the macro hook reports them (FLW-0901, in die coordinates,
less the core origin at 20.16, 22.68 um) in the floorplan log of the
release build.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - rule
     - position (um)
     - pins face
   * - u_snap0
     - MX
     - core origin
     - 0, 0
     - north, into the snapshot band
   * - u_snap1
     - MX
     - 40 um east of u_snap0
     - 824.64, 0
     - north, into the snapshot band
   * - u_snap2
     - R0
     - above the snapshot band
     - 0, 627.48
     - south, into the snapshot band
   * - u_sum2
     - MX
     - 40 um above u_snap2
     - 0, 861.84
     - north, into the sum band
   * - u_sum0
     - R0
     - flush with the north edge
     - 0, 1,511.47
     - south, into the sum band
   * - u_sum1
     - R0
     - flush north, east of the pin window
     - 995.52, 1,511.47
     - south, into the sum band
   * - u_track
     - R0
     - flush east, 125 um above u_snap2
     - 2,020.48, 756.00
     - south, to the track and result logic
   * - u_table
     - MX
     - flush east, 40 um above u_track
     - 2,380.16, 918.54
     - north, to the angle logic

u_snap1 ends at x = 1,609.12, so the south edge east of x = 1,650 stays
free of macros. The ECO revision can then bring res_* out there, close to
the result unit in the south-east. The macro hook checks every pair of
macros for the 40 um gap before the flow goes on, and the floorplan check
repeats it on the placed design.

Bands and units
---------------

.. list-table::
   :header-rows: 1

   * - region
     - extent (core y, um)
     - contents
   * - snapshot band
     - 231.34 to 587.48
     - input registers, window unit, snapshot memory interfaces
   * - sum band
     - 1,121.61 to 1,471.47
     - sum memory interfaces
   * - east of u_snap2 and u_sum2
     - 627.48 to 1,081.61
     - covariance multipliers, where the two bands meet
   * - centre
     -
     - solve and root units
   * - north-east, above u_table
     - 1,109.88 to 1,731.24
     - angle unit
   * - south-east, below u_track
     - 0 to 716.00
     - track and result units

Placement is not fenced. The units settle into these regions through
their connections to the pins and macros.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - window (core coordinates, um)
     - order
   * - snap_data, snap_group, snap_valid
     - west, Metal3
     - y 231.34 to 587.48 (the snapshot band)
     - snap_data bit 0 southmost, rows 1 to 5 from the south, then snap_group and snap_valid
   * - res_data, res_valid
     - east, Metal3
     - y 231.34 to 716.00 (snapshot band to 40 um below u_track)
     - bit 0 southmost, res_valid last
   * - APB, clk, pclk, resets, scan
     - north, Metal2
     - x 725.49 to 955.52 (between the halos of u_sum0 and u_sum1)
     - APB inputs, pclk, presetn, scan_mode, scan_en, scan_in[4:0], clk, rst_n, scan_in[12:5], scan_out, APB outputs

The north window is 230 um wide, which gives the 113 pins a pitch of
2.04 um. u_sum1 is placed to leave exactly that window, and clk takes the
middle place, 56 pins from either end. The scan ports are split around
clk so that both sides hold the same number of pins. The 167 snapshot pins stand at a
pitch of 2.13 um and the 65 result pins at 7.46 um.

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps running east-west
over the whole core and every SRAM, and TopMetal1 stripes running
north-south, which are the block's supply pins. TopMetal2 belongs to the
top level and carries nothing. VDD and VDDARRAY of each SRAM join VDD.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - joins
   * - Metal1
     - east-west
     - 0.44
     - 3.78 (rows)
     - cell rails
   * - Metal4
     - north-south
     - 2.2
     - 75.6
     - Metal1 to Metal5, under the TopMetal1 stripes
   * - Metal5
     - east-west
     - 2.2
     - 30.24
     - SRAM Metal4 pins, Metal4 straps, TopMetal1
   * - TopMetal1
     - north-south
     - 2.2
     - 75.6
     - block supply pins

Metal1 and Metal5 run the same way, so the rails reach the Metal5 straps
through Metal4 straps laid under the TopMetal1 stripes, where the via
stacks to TopMetal1 already stand. The Metal5 pitch is eight rows. Each
strap is centred on a rail of its own net (VSS straps three rows below the
VDD straps), because a strap beside a rail of the other net leaves no room
for that rail's vias.

The top level feeds the TopMetal1 stripes from TopMetal2 straps that run
east-west across the block, every 150 um for each net. The static drop
is computed for that pitch, with a feed point at every crossing of a
strap with a stripe of its net (``flow/feed_points.py`` lists them from
the routed DEF). With a stripe fed every 150 um, no point of it lies more
than 75 um of TopMetal1 from a feed, so the drop sits almost wholly in
the Metal5 straps, the Metal4 straps and the rails below them, and a
finer top-level pitch would gain little. The block's share of the static
drop is 3% of the supply.

At the workload's power of 92.7 mW (functional mode, typical corner) the
sign-off computed a static drop of 0.91 mV, 0.08% of the supply, with
the feed points above.

Clocking
--------

clk and pclk enter at the north window and are asynchronous. The APB
bridge crosses between them through two-flop synchronizers under a
four-phase handshake, and each reset is released through its own
synchronizer. The constraints bound these crossings to one clk period
(8.333 ns) and remove their hold checks. scan_mode and scan_en are held
low in functional operation. In scan shift both clocks run at 25 MHz,
scan_mode is held high, and scan_en is timed as an input.

The clk tree starts with a trunk of sg13g2_buf_16 cells from the pin to
the centre of the core, one at least every 800 um, and splits there into
four branches that end at the centroid of each quadrant's sinks. The
branches hold the same number of cells. The tree builder grows the trees
behind the seven clock gates first and the trees below the four taps
after them, so that the tap trees see the delay behind the gates and
balance against it. Leaf clusters have at most eight sinks, the kit's
fanout limit, and the trees are built of buffers alone. A tap whose flops
still come early on average gets one sg13g2_buf_16 in front of it for
every 0.12 ns. The repairs that follow leave the tree's cells alone.

The eleven SRAM clock pins (one for each single-port macro, two for each
two-port macro) are taken off the tree before it is built. Each then gets
a buffer of its own, fed from the latest tree net near the macro whose
arrival with the buffer and its wire is not after the target, and delay
cells make up what is left. The target is 0.35 ns before the mean arrival
at the flops.

.. list-table::
   :header-rows: 1

   * - path at the slow corner
     - figure
   * - SRAM clock to read data
     - 6.4 to 6.9 ns
   * - SRAM input hold
     - 1.0 to 1.4 ns
   * - period less setup uncertainty
     - 8.083 ns
   * - read path with the 5% late derate
     - up to 7.25 ns

With the SRAM clock 0.35 ns early, a read path has about 1.0 ns for the
capture flop's setup and the wire from the SRAM pins, against 0.65 ns with
no offset. The same offset takes 0.35 ns off every SRAM input hold check,
and the inputs that still miss get hold delay cells. Hold into the SRAMs
is repaired to a margin of 0.1 ns and hold at the flops to 0.05 ns.

Insertion delay is at most 2.7 ns at every sink and skew at most 0.6 ns
across all sinks of one clock, SRAM clock pins included, at the slow and
the fast corner. Skew here is the spread of the late arrivals of one
corner. The same spread between early and late arrivals, with the 5%
derates, is larger by about a tenth of the insertion delay.

.. list-table::
   :header-rows: 1

   * - routed block, flow extraction
     - slow corner (ns)
     - fast corner (ns)
   * - clk flops, earliest to latest
     - 1.938 to 2.247 (mean 2.107)
     - 0.875 to 0.996 (mean 0.946)
   * - clk SRAM clock pins
     - 1.594 to 2.042
     - 0.712 to 0.894
   * - clk insertion delay
     - 2.247
     - 0.996
   * - clk skew
     - 0.653
     - 0.284
   * - pclk insertion delay and skew
     - 0.566 and 0.001
     - 0.258 and 0.002

At the slow corner the clk skew misses its limit by 53 ps, because the
clock buffers of u_sum2 (1.594 ns) and of port A of u_sum1 (1.641 ns)
came out earlier on the routed wires than on the placement estimate that
placed them. One more buffer in front of each of these three pins would
bring them within the limit.

pclk has a tree of its own for its 73 flops. scan_en reaches every scan
flop, clock gate and memory enable through a buffer tree that placement
repair builds for the fanout limit. In scan shift it has an input delay
of 0 to 10 ns against the mean arrival of each clock (pclk by
-add_delay), so the tree is timed for setup and hold at every SE pin,
clock gate test enable and SRAM MEN pin in both domains. The hold checks
at the eleven MEN pins (1.0 to 1.4 ns at the slow corner) are new with
this timing, and the hold repair after the clock tree covers them. Functional mode holds
scan_en low by case analysis.

Port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the tree is built and the budgets follow
it.

Scan
----

After the floorplan every flop is rebuilt as the scan flop of its drive
with its scan enable on scan_en. The eight registers that reset to 1
already come from synthesis as the scan flop with a set pin
(sg13g2_sdfbbp_1), and only their enable moves from a tie cell to
scan_en. After global placement the flops are
split by clock source and stitched by location into thirteen chains of at
most 700 flops: chains 0 to 11 on clk and chain 12 on pclk alone, so no
chain changes clock and no lockup latch is needed. The clk flops follow a
serpentine order over 24 horizontal strips, two for each chain, and the
order is cut into twelve parts whose lengths differ by one flop at most,
so each chain takes a compact region. No chain ends on a synchronizer's
first stage (the register named meta in doa_sync and doa_reset_sync). The
last flop of each chain drives its scan_out in place of the tie cell of
the RTL.

The stitch writes the length of each chain to results/scan_lengths.hex in
the flow folder, one hexadecimal line a chain from chain 0, and the scan
shift simulation expects each scan_out to repeat its scan_in exactly that
many shift cycles later. The floorplan check traces every chain from its
scan_in and fails one that is longer than 700 flops, changes clock, ends
on a synchronizer's first stage or misses its scan_out.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 11
     - clk
     - 634 or 635 (7,611 flops)
   * - 12
     - pclk
     - 73

One pattern load at 25 MHz then takes 635 shift cycles, 25.4 us.

Speed grade arnica_doa_s16
--------------------------

The speed grade is the same RTL at SLOT_CYCLES = 16 (design_s16.json).
It holds two engines in each of the solve and root units, and its
netlist of 136,792 cells and 10,751 registers (RTL of commit 8839804)
is about 1.5 times the base's. Its layout is built by the same flow with
``GRADE=s16`` into build/s16, and its own settings stand in
``flow/arnica_doa_s16.mk``, which the flow reads after
``flow/config.mk``. The macros, bands, pins, power grid and scan follow
the base's rules above, except where this section says otherwise.

Outline of the grade
~~~~~~~~~~~~~~~~~~~~

The outline was derived from the grade's scan netlist by the method of
Derivation at the RTL freeze, at a starting utilization of 53% in a 3:2
die with 20 um margins, and frozen at the grade's first routed layout.
It is a fixed figure of the flow for the grade (``flow/outline.tcl``),
and the floorplan check holds the layout to it.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the scan netlist
     - 2,026,536 um2
   * - macros
     - 1,018,417 um2
   * - starting utilization
     - 53.00%
   * - die
     - 2,985.76 by 1,990.48 um (5.943 mm2), from (0.16, 2.68) to (2,985.92, 1,993.16)
   * - core
     - 2,945.76 by 1,950.48 um (5.746 mm2), from (20.16, 22.68) to (2,965.92, 1,973.16), 516 rows
   * - utilization measured by the floorplan check
     - 52.59% on the floorplan, 52.65% placed

The derivation's estimate of the scan netlist lies 23,186 um2 above the
2,003,350 um2 of cells that the floorplan holds.

Macros and regions of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand by the base's rules, so u_snap1 and u_sum1 keep the
base's positions and the south edge east of x = 1,650 um stays free of
macros. The bands are b = (1,950.48 - 1,022.22) / 2 = 464.13 um high.
Positions are in core coordinates.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - position (um)
   * - u_snap0
     - MX
     - 0, 0
   * - u_snap1
     - MX
     - 824.64, 0
   * - u_snap2
     - R0
     - 0, 737.10
   * - u_sum2
     - MX
     - 0, 971.46
   * - u_sum0
     - R0
     - 0, 1,730.71
   * - u_sum1
     - R0
     - 995.52, 1,730.71
   * - u_track
     - R0
     - 2,349.28, 869.40
   * - u_table
     - MX
     - 2,708.96, 1,031.94

.. list-table::
   :header-rows: 1

   * - region
     - extent (core, um)
     - rule
   * - snapshot band
     - y 231.34 to 697.10
     - as the base
   * - sum band
     - y 1,231.23 to 1,690.71
     - as the base
   * - channel east of the west stack
     - x 824.64 to 1,074.64, y 697.10 to 1,231.23
     - at most 50% cells

u_track stands one row (3.78 um) above the base's rule. The global
router's gcells are 7.2 um square from the die's lower left corner, and
at 865.62 um the macro's pin edge lay 0.02 um above a gcell line, so the
gcell row of its pins lay inside the macro. The global routes into those
pins then climbed over the macro from its west end, up to 600 um for a
net of 50 um, and the repair before routing read the pins' edges at
0.31 ns where the routed wires give 0.06 ns. The flow raises the macro
by whole rows until its pins have at least 1 um of their gcell outside
it (ROUTING_GCELL and MACRO_PIN_CLEARANCE), and u_table follows. The
other macros' pin edges stand 1.10 to 5.57 um clear.

Every wire between the snapshot band and the sum band passes east of the
west stack, and at the covariance cells' own density both vertical
layers overflowed there, so the placement keeps the channel sparse.
Global placement leaves it at about 21% cells, but the legalizer takes a
blockage with a density limit for a full one and moves those cells to
its edges, so the routed layout holds 1% there at a limit of 50% and 2%
at 30%. At 30% the cells kept out packed the solve engines' matrix
selection against the channel's east side, and at both limits they fill
the pocket between u_sum2's halo and the channel to 70 to 90%.

Pins of the grade
~~~~~~~~~~~~~~~~~

The APB, clock, reset and scan pins take the gap of the north edge east
of u_sum1, which is the gap nearest the core's centre line and so the
shortest trunk from clk to the centre.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - window (core coordinates, um)
     - pitch (um)
   * - snap_data, snap_group, snap_valid
     - west, Metal3
     - y 231.34 to 697.10
     - 2.79
   * - res_data, res_valid
     - east, Metal3
     - y 231.34 to 829.40
     - 9.20
   * - APB, clk, pclk, resets, scan
     - north, Metal2
     - x 1,721.01 to 1,951.01 (40 um east of u_sum1)
     - 2.04

clk stands at x = 1,836.16 um, 363 um east of the core's centre line, in
the same order of pins as the base.

The grade's ECO revision takes res_data and res_valid to the south edge
on Metal2 at the pitch they have on the east edge (9.201 um as placed),
bit 0 westmost and res_valid eastmost, half a pitch inside the core's
east edge, which puts them at die x 2,372.32 to 2,961.28 um. The south
edge is free of macros east of x 1,650 of the core (die x 1,670.16),
and the pins must also lie east of the die's centre line (x 1,493.04),
which flow/revision.tcl checks (doc/revision.rst, Speed grade).

Placement of the grade
~~~~~~~~~~~~~~~~~~~~~~

The target density is 0.55, and the placer swells cells where its routes
exceed 0.9 of their target. Placement is not fenced. Each unit's two
engines settle one north of the other, the solve engines west of the
root engines, between the covariance unit and the angle unit.

Clocking of the grade
~~~~~~~~~~~~~~~~~~~~~

Nine in ten of the grade's flops lie behind the seven unit clock gates,
whose trees are the deepest, so the unit gates do not hang on the
quadrant branches. Each unit gate moves to the centroid of its flops and
takes a branch of its own from the trunk's end, one sg13g2_buf_16 every
800 um or less. The four quadrant branches share one buffer at the
trunk's end, which keeps its fanout at 8.

Below the unit gates stand the register-bank gates that synthesis infers
for the grade since release 2.1 (doc/plan.rst, Register-bank clock
gates). After global
placement flow/gate_leaves.tcl deals each bank's flops out by location,
halving a bank along its wider spread until every part holds at most
eight flops (CLOCK_GATE_LEAF_SIZE) and 32 fF of flop pins and estimated
wire (CLOCK_GATE_LEAF_CAP), and copies the bank's gate where the parts
outnumber its gates. The tree stage deals the banks out again in the
same way on the legal placement, because detailed placement can pull a
leaf's flops apart where the core is dense. The layout of the APB
request's reset (commit 8b66db8) holds 1,903 bank gates for 7,083 flops
in 561 banks, the enable repair having split some banks. Each gate is
placed at the centroid of its leaf and drives the leaf directly, in the
place of a leaf buffer, with no tree below it.

The tree builder then grows the trees behind the unit gates and below
the four taps with each bank gate as one sink. A buffer above the leaves
of a unit gate's tree whose edge is slower than 0.07 ns on the placement
estimate is sized up to sg13g2_buf_16 before the trees below the taps
are grown (CLOCK_GATE_TREE_EDGE, 21 cells), because u_covariance's
and u_track's gated trees set the insertion delay of the whole clock, and the delay of the gate
counts as that of its flops. The ungated leaves and the SRAM branches
are balanced against that delay. The tap and gate branches are evened
out by the base's rule of one buffer for every 0.12 ns early. The SRAM
clock pins are hung as in the base, and hold into the SRAMs is repaired
to 0.2 ns.

On the global routes at the tree stage the latest sink read 2.934 ns,
above the 2.55 ns over which a first tree of the grade has its trunk
redesigned before routing (doc/design_review.rst, Speed grade
arnica_doa_s16). This tree was not redesigned, because routed and
extracted it meets the limits (runs/reset_crossing.rst, Layouts). The
figures below are those of ``make clock-report GRADE=s16`` on the routed
final layout of the request reset and its flow extraction, with the SDC's
driving cell at the clk and pclk ports counted.

.. list-table::
   :header-rows: 1

   * - routed grade, flow extraction
     - slow corner (ns)
     - fast corner (ns)
   * - clk flops, earliest to latest
     - 2.280 to 2.599 (mean 2.445)
     - 1.029 to 1.154 (mean 1.095)
   * - clk SRAM clock pins
     - 2.224 to 2.485
     - 1.011 to 1.082
   * - clk insertion delay
     - 2.599
     - 1.154
   * - clk skew
     - 0.375
     - 0.144
   * - pclk insertion delay and skew
     - 0.474 and 0.013
     - 0.208 and 0.003

The latest sink is a flop of u_root's engine 1 and the earliest is port
A of u_table, at both corners. The layout of release 2.0, without bank
gates, read 2.259 ns and 0.316 ns at the slow corner and 1.030 ns and
0.150 ns at the fast one by ``make clock-report-base GRADE=s16``. Of the
0.32 ns rise in insertion delay in release 2.1, the gates' own delay over
that of a leaf buffer accounted for about 0.17 ns.

Scan of the grade
~~~~~~~~~~~~~~~~~

The thirteen chains follow the base's rules, but the stitch orders the
clk flops by clock subtree first: each clock gate's flops form one
group, the flops that the quadrant branches clock directly form one
group per quadrant, and each group is a serpentine of its own. The
chains are cut from that order, so a hop changes subtree only where a
group ends (2 of 10,269 direct hops at placement, against 1,297 of 7,622
in the base). Scan data pins are repaired for hold to 0.15 ns. scan_en
is held at 0 in func, where the repair leaves the net of a port under
case analysis alone, so the scan_en tree is repaired for capacitance and
slew in shift, with the flow's 10% capacitance margin.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 11
     - clk
     - 889 or 890 (10,678 flops)
   * - 12
     - pclk
     - 73

The floorplan check fails a chain of the grade longer than 890 flops.
One pattern load at 25 MHz takes 890 shift cycles, 35.6 us.
