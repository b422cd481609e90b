Arnica-DOA integration notes
============================

Arnica-DOA is delivered as one hard block in IHP SG13G2 with eight SRAM
macros inside it. Its signals use Metal1 to Metal5, its supply pins are
the TopMetal1 stripes of its grid, and TopMetal2 is left free for the top
level. This chapter gives what the top level needs to place, supply and
time the block. The derivation of the outline, the macro positions and
the grid is in the floorplan chapter (doc/floorplan.rst).

The block comes in two grades, and each grade in two revisions, so the
top level can take any of four layouts, all built from one checkout:

.. list-table::
   :header-rows: 1

   * - layout
     - grade (cycles per snapshot)
     - result pins
     - snapshot and result budgets
     - use it when
   * - base
     - arnica_doa (24)
     - east edge
     - 3.3 ns
     - the result consumer sits east of the block
   * - ECO revision
     - arnica_doa (24)
     - east half of the south edge
     - 4.4 ns
     - the bottom detector is moved south of the block
   * - speed grade
     - arnica_doa_s16 (16)
     - east edge
     - 3.3 ns
     - all 64 groups are served at the full range-sample rate
   * - speed grade's ECO revision
     - arnica_doa_s16 (16)
     - east end of the south edge
     - 4.4 ns
     - the speed grade is needed with the detector south of the block

An ECO revision is its grade's final layout with res_valid and res_data
moved and buffered (doc/revision.rst). Its outline, macros, clock tree,
supply grid and every other pin are those of its grade, so the two can
be exchanged at the top level without replanning anything but the
result wiring.

The speed grade takes a snapshot every 16 cycles in place of 24
(doc/plan.rst, Speed grade arnica_doa_s16). It is the same RTL with a
different define, and its cell is named arnica_doa like the base's. Both grades have the
same ports, clocks, modes, budgets and latency, and the same rules for
pin edges, layers and order, so the top level instantiates either one
with the same connections and constraints. What differs is given in each
section below: the outline, the pin windows with the north pins in
another gap, the supply stripes and feed points, the power, the scan
chain length and the clock figures. The top level must be planned for
the outline, pin windows and feed points of the grade that it takes.

Release 2.1 (commit b522267) gives the speed grade register-bank clock
gates (doc/plan.rst, Register-bank clock gates): it draws 113.81 mW at
the workload where release 2.0 drew 133.51 mW, and its clock arrives
about 0.32 ns later (Clocks). Its outline, pins, feed points and
budgets, and the base and the base's revision, are those of release 2.0.

After release 2.1 the APB bridge was changed in both grades, so that
each half is reset by its own domain's reset alone (doc/design_review.rst,
case 47), and both grades and both revisions were laid out again
(runs/reset_crossing.rst). The outline, pins, pin order, feed points,
budgets and chain lengths did not change. The bridge's request then got
a reset of its own (commit 8b66db8, doc/design_review.rst, case 48), and
the four layouts were made again (runs/reset_pulse.rst, Layouts). On
these layouts of the request reset the pclk chain holds 73 flops in
place of 71. The views that ``make views`` writes on them are the
hand-off views. The tables below that name release 2.0 or 2.1 give those
releases' figures, and the layouts of the request reset give these:

.. list-table::
   :header-rows: 1

   * - figure
     - base and its ECO revision
     - speed grade and its ECO revision
   * - power at the workload, typical corner
     - 93.05 mW, revision 93.07 mW
     - 115.94 mW, revision 115.98 mW
   * - static drop, worst rail
     - 0.095% (1.15 mV)
     - 0.100% (1.20 mV)
   * - clk insertion delay and skew, make clock-report, slow corner
     - 2.204 and 0.411 ns
     - 2.599 and 0.375 ns
   * - clk insertion delay and skew, make clock-report, fast corner
     - 0.975 and 0.181 ns
     - 1.154 and 0.144 ns
   * - register-bank gates, scan_en test enables
     - none
     - 1,903 bank gates, 1,910 test enables at 0.778 to 8.954 ns from the port (slow corner)

Outline
-------

.. list-table::
   :header-rows: 1

   * - item (um)
     - arnica_doa and its revision
     - arnica_doa_s16 and its revision
   * - die
     - 2,656.96 by 1,771.24
     - 2,985.76 by 1,990.48
   * - die's lower left corner, in the block's own coordinates
     - (0.16, 2.68)
     - (0.16, 2.68)
   * - abstract's outline, from the block's origin
     - 2,657.12 by 1,773.92
     - 2,985.92 by 1,993.16
   * - core
     - 20.00 inside the die on every side
     - 20.00 inside the die on every side
   * - highest signal layer
     - Metal5
     - Metal5
   * - supply pin layer
     - TopMetal1
     - TopMetal1

The derivation of the grade's outline is in the floorplan chapter
(doc/floorplan.rst, Outline of the grade).

The block must be placed without rotation (R0), so that its north-south
supply stripes cross the top level's east-west TopMetal2 straps and its
data enters on the west and leaves on the east.

Pins
----

Both grades put every pin on the same edge and layer and in the same
order along it, and only the windows differ. Coordinates are the centres
of the first and last pin of each group, in the die, in um. Pins are
spread evenly between them in the order given. Every pin of the base is
listed in doc/pins_base.rst, and the moved pins of the ECO revision in
doc/revision.rst (Pins). ``make views`` writes the full table of each
layout (arnica_doa_pins.tsv).

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - window
     - order
   * - snap_data, snap_group, snap_valid
     - west, Metal3
     - y 255.10 to 609.16
     - snap_data bit 0 southmost, then snap_group and snap_valid
   * - res_data, res_valid (base)
     - east, Metal3
     - y 257.62 to 735.16
     - res_data bit 0 southmost, res_valid last
   * - res_data, res_valid (ECO revision)
     - south, Metal2
     - x 2,155.84 to 2,633.44
     - res_data bit 0 westmost, res_valid last (eastmost)
   * - APB, clocks, resets, scan
     - north, Metal2
     - x 746.56 to 974.56, clk at 860.80
     - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, pclk, presetn, scan_mode, scan_en, scan_in[4:0], clk, rst_n, scan_in[12:5], scan_out, apb_prdata, apb_pready, apb_pslverr

The windows of the speed grade are these, with the order of the table
above:

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - window
   * - snap_data, snap_group, snap_valid
     - west, Metal3
     - y 255.52 to 718.36
   * - res_data, res_valid (speed grade)
     - east, Metal3
     - y 258.46 to 847.30
   * - res_data, res_valid (its ECO revision)
     - south, Metal2
     - x 2,372.32 to 2,961.28
   * - APB, clocks, resets, scan
     - north, Metal2
     - x 1,742.08 to 1,970.08, clk at 1,856.32

The grade's north pins take the gap of the north edge east of u_sum1,
995.52 um east of the base's, which is the gap nearest the core's centre
line (doc/floorplan.rst, Pins of the grade). Its revision's result pins
stand at a pitch of 9.20 um, east of the die's x = 1,670.16, where its
south edge is free of macros.

Supply
------

The supply pins are TopMetal1 stripes, 2.2 um wide, that run north-south
over the whole core height, and the stripes of one net stand 75.6 um
apart. The SRAM array supplies (VDD!, VDDARRAY!) are joined to VDD
inside the block. Each revision has its grade's stripes.

.. list-table::
   :header-rows: 1

   * - item
     - arnica_doa
     - arnica_doa_s16
   * - VSS stripes, centres in die x (um)
     - 35, 33.76 to 2,604.16
     - 39, 33.76 to 2,906.56
   * - VDD stripes, centres in die x (um)
     - 34, 71.56 to 2,566.36
     - 39, 71.56 to 2,944.36
   * - extent in die y (um)
     - 22.68 to 1,753.92
     - 22.68 to 1,973.16
   * - feed points, VDD and VSS
     - 408 and 385
     - 507 and 507
   * - power at the workload, release 2.0
     - 93.57 mW
     - 133.51 mW
   * - static drop, worst rail, release 2.0
     - 0.097% (1.16 mV)
     - 0.102% (1.22 mV)
   * - power at the workload and static drop, release 2.1, with register-bank gates
     -
     - 113.81 mW, 0.077% (0.92 mV)

The top level feeds the block from TopMetal2 straps that run east-west
across it, with TopVia2 at every crossing with a stripe of the same net.
The static drop of each grade was computed for straps every 150 um for
each net, VDD straps at 37.5 um and VSS straps at 112.5 um above the
die's lower edge, with one feed point at each crossing
(signoff/arnica_doa_feeds.toml, signoff/arnica_doa_s16_feeds.toml).
The release 2.0 figures are those of each grade's sign-off in the
release 2.0 build (runs/release.rst, Release 2.0), against a limit of 3%
for the drop. In that build the base's ECO revision draws 93.59 mW and
the grade's 133.56 mW. Release 2.1 puts register-bank clock gates into
the speed grade alone (doc/plan.rst, Register-bank clock gates). The
gated grade's figures are those of its sign-off with --record in the
release 2.1 build (runs/release.rst, Release 2.1), with the same feed
points; they equal those of its first sign-off in the build where it was
closed (runs/power_s16.rst, Gated grade). Its ECO revision, signed off
the same way, draws 113.86 mW with the same drop. A wider strap pitch than
150 um is not covered by this analysis.

The grade's power falls into the sign-off's groups as below, at the
typical corner and the workload. The release 2.0 column is the released
grade's (runs/power_s16.rst, Release 2.0 breakdown) and the release 2.1
column that of the gated grade's sign-off above (runs/power_s16.rst,
Gated grade). In release 2.0, 49.91 mW of the registers' power is
internal power of their clock pins.

.. list-table::
   :header-rows: 1

   * - group of arnica_doa_s16
     - release 2.0
     - share
     - release 2.1
     - share
   * - clock network
     - 28.58 mW (1,961 buffers and gates)
     - 21.4%
     - 28.39 mW (3,458 buffers and gates)
     - 24.9%
   * - registers (10,749 flops)
     - 56.84 mW
     - 42.6%
     - 38.88 mW
     - 34.2%
   * - combinational logic
     - 37.64 mW
     - 28.2%
     - 36.08 mW
     - 31.7%
   * - SRAM macros (8)
     - 10.46 mW
     - 7.8%
     - 10.46 mW
     - 9.2%
   * - total
     - 133.51 mW
     - 100%
     - 113.81 mW
     - 100%

By unit, with each unit's registers, logic and clock leaves, in
release 2.0 u_root draws 45.35 mW, u_solve 20.30 mW, u_covariance
19.20 mW, u_angle 16.53 mW, u_track 10.02 mW and u_window 5.11 mW, and
the remaining units, the top level and the trunk of the clock tree
6.54 mW together. In release 2.1 the same units draw 39.58, 15.28,
16.93, 14.06, 7.92 and 2.86 mW, and the rest 6.73 mW.

Antennas at the block's edge
----------------------------

Every signal pin of the abstract carries the antenna figures of its net
inside the block, so that the top level's router and antenna check count
the block's side of each net that crosses its edge. Every input pin has
an sg13g2_antennanp of its own inside the block (diffusion area
2.0154 um2), so the top level needs no diode at the block's inputs. The
figures below are those of the views of the release build of commit
8eb7e07 (make signoff in a clean checkout, SLOT_CYCLES 24).
The ECO revision carries the same figures but on res_valid and res_data,
each of which is driven by an sg13g2_buf_1 (0.7086 um2) at its pin with
4.54 to 4.81 um2 of the block's own metal.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - gate area (um2)
     - diffusion area (um2)
     - block's own metal (um2)
   * - inputs to one sg13g2_buf_1
     - 194
     - 0.1807
     - 2.0154
     - 6.48 to 320.56
   * - inputs to one sg13g2_buf_2 (apb_psel, snap_data[5], snap_data[135:133] and every scan_in but scan_in[10])
     - 17
     - 0.2132
     - 2.0154
     - 5.31 to 191.35
   * - clk, pclk, scan_en, scan_mode
     - 4
     - 1.4508, 0.3146, 0.4238, 1.6276
     - 2.0154
     - 8.86, 238.87, 44.26, 241.84
   * - apb_paddr[1:0], apb_pwdata[31:16], which have no reader
     - 18
     - 0
     - 2.0154
     - 4.39
   * - outputs
     - 112
     - none
     - 0.7068 to 1.4136
     - 4.59 to 479.32

The gate areas are the ANTENNAGATEAREA of the cell inputs on the net in
the kit's cell abstracts, and the diffusion areas those of the driver of
each output and of the diode on each input. Each figure is given on the
layer at which the block's wire joins that cell pin to the port. A
buffer that the placer put far from its pin is joined only through
Metal5, for example, and every diode joins on its pin's own layer
(Metal2 on the north edge, Metal3 on the east and west). The metal and cut
areas are the whole routed wire of the net on each layer, so they
include pieces that join the port only through a higher layer.

The diodes are needed, as the following arithmetic shows. The
technology LEF allows a cumulative ratio of metal area to gate area of
200 on every metal layer, which diffusion on the net raises (to 3,200
from 0.16 um2, and to about 40,300 at the diode's 2.0154 um2). The kit's
antenna deck (antenna.drc, rules Ant.b and Ant.e) allows 200 without and
20,000 with more than 0.16 um2 of diffusion on the net. The deck is the
stricter of the two and is applied here. The top level may route at most
3 mm of wire to an input pin, at the minimum width of 0.2 um on Metal2 to
Metal5, which is 600 um2 of metal. That reaches along the block's long
edge from a neighbour beyond its far corner, and a longer net is
normally buffered at the top level for its delay and slew. The
smallest gate behind an input is 0.1807 um2 (sg13g2_buf_1).

.. list-table::
   :header-rows: 1

   * - case
     - metal (um2)
     - ratio
     - limit
   * - 3 mm at the sg13g2_buf_1 input with the least own metal, no diode
     - 600 + 6.5
     - 3,356
     - 200
   * - 3 mm at snap_valid, with the most own metal, no diode
     - 600 + 320.6
     - 5,094
     - 200
   * - 3 mm at snap_valid, with the diode
     - 600 + 320.6
     - 5,094
     - 20,000

Without a diode the limit of 200 allows 36.1 um2 of metal on a
sg13g2_buf_1 input, 181 um of minimum-width wire, and the block's own
wire alone breaks the limit on 43 inputs. With the diode, the top level
may add up to 20,000 times the pin's gate area less the block's own
metal on the pin. That is at least 3,293 um2 (snap_valid), 16.5 mm of
minimum-width wire or 1.65 mm of TopMetal2 at its minimum width of
2 um.

The speed grade's abstract carries the same kinds of figures, from its
own views (Views). In release 2.0 its inputs have the same diode, gate
areas of 0.1807 to 1.6276 um2 and 4.39 to 286.97 um2 of own metal
(scan_in[11] has the most), and its outputs 0.7068 to 1.4136 um2 of
diffusion and 4.52 to 556.29 um2 of own metal. Its smallest budget for
added metal at an input is 3,340 um2 (apb_paddr[11]), above the base's
3,293 um2. In its ECO revision each result pin is driven by an
sg13g2_buf_1 with 4.54 to 5.16 um2 of own metal. The gated grade's
inputs have gate areas of 0.1807 to 1.4508 um2 and 4.39 to 254.33 um2 of
own metal (scan_in[9]), its outputs 4.52 to 497.92 um2 (scan_out[8]),
its smallest budget is 3,437 um2 (apb_paddr[2]), and its revision's
result pins have 4.54 to 4.81 um2 of own metal. The budget above
therefore holds for either grade.

The diodes are placed by flow/pin_diodes.tcl at the end of the clock
tree stage, before global routing, each within 27.0 um of its pin
(snap_data[133]; the core starts 20 um inside the die). Each adds about
1.1 fF to its pin, which the timing views include. On a trial build of
commit 1c670ac with the diodes the routed block's worst setup and hold
slack were 0.340 and 0.042 ns, against 0.275 and 0.037 ns for the same
placement without them. The kit's antenna deck found no marker in that
build's base GDS. In the release build the sign-off's antenna, drc and
lvs checks passed on both revisions, and the kit's antenna deck was not
run again.

The top level must still do the following:

* read the block's abstract into its router, so that its antenna check
  and repair count the gate and diffusion areas of the block's pins,
* keep the metal that it joins to an input within the budget above, or
  place a diode of its own on the net,
* leave the protection of its own gates on nets that the block drives to
  its antenna check and repair, which see the driver's diffusion area
  (0.7068 to 1.4136 um2) on the layer at which the block joins it,
* check the merged GDS with the kit's antenna deck.

Clocks
------

clk and pclk are asynchronous to each other. Each has a tree of its own
inside the block, and the top level balances its own clock tree against
the insertion delays below, taken from the pin to the clock pins of the
registers and SRAMs of each routed final layout. Each set of views
carries them in arnica_doa_clock.tsv, written by ``make views`` with the
project's clock report (scripts/clock_report.tcl). Each corner is read
in a session of its own on the final DEF with the corner's SPEF of the
views and the SDC without driving cells, so the delays start from an
ideal edge at the pin, as the timing views do. The figures below are
those of the views of Views, given as earliest to latest sink with the
skew in parentheses, in ns. The speed grade has three sets, that of
release 2.0, that of release 2.1 with the register-bank gates, and that
of the layouts of the request reset, which the base has too, read from
the views that make signoff wrote in a clean checkout of a982d2f. Each
revision's figures equal its grade's.

.. list-table::
   :header-rows: 1

   * - layout
     - clock
     - slow (1.08 V, 125 C)
     - typ (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - base
     - clk
     - 1.882 to 2.274 (0.392)
     - 1.206 to 1.459 (0.253)
     - 0.832 to 1.006 (0.175)
   * - base
     - pclk
     - 0.426 to 0.435 (0.009)
     - 0.290 to 0.296 (0.006)
     - 0.212 to 0.215 (0.004)
   * - ECO revision
     - clk
     - 1.882 to 2.274 (0.392)
     - 1.206 to 1.459 (0.253)
     - 0.832 to 1.006 (0.175)
   * - ECO revision
     - pclk
     - 0.426 to 0.435 (0.009)
     - 0.290 to 0.296 (0.006)
     - 0.212 to 0.215 (0.004)
   * - speed grade, release 2.0
     - clk
     - 1.907 to 2.223 (0.316)
     - 1.234 to 1.452 (0.217)
     - 0.867 to 1.017 (0.150)
   * - speed grade, release 2.0
     - pclk
     - 0.588 to 0.592 (0.004)
     - 0.383 to 0.386 (0.002)
     - 0.267 to 0.269 (0.002)
   * - speed grade's ECO revision, release 2.0
     - clk
     - 1.907 to 2.223 (0.316)
     - 1.234 to 1.452 (0.217)
     - 0.867 to 1.017 (0.150)
   * - speed grade's ECO revision, release 2.0
     - pclk
     - 0.588 to 0.592 (0.004)
     - 0.383 to 0.386 (0.002)
     - 0.267 to 0.269 (0.002)
   * - speed grade and its ECO revision, release 2.1
     - clk
     - 2.188 to 2.545 (0.357)
     - 1.420 to 1.651 (0.231)
     - 0.999 to 1.138 (0.140)
   * - speed grade and its ECO revision, release 2.1
     - pclk
     - 0.376 to 0.382 (0.007)
     - 0.248 to 0.251 (0.003)
     - 0.177 to 0.178 (0.002)
   * - base and its ECO revision, request reset
     - clk
     - 1.757 to 2.168 (0.411)
     - 1.133 to 1.396 (0.263)
     - 0.781 to 0.962 (0.181)
   * - base and its ECO revision, request reset
     - pclk
     - 0.554 to 0.598 (0.043)
     - 0.367 to 0.418 (0.051)
     - 0.256 to 0.312 (0.055)
   * - speed grade and its ECO revision, request reset
     - clk
     - 2.188 to 2.563 (0.375)
     - 1.430 to 1.655 (0.225)
     - 0.998 to 1.141 (0.144)
   * - speed grade and its ECO revision, request reset
     - pclk
     - 0.381 to 0.394 (0.013)
     - 0.251 to 0.258 (0.007)
     - 0.179 to 0.182 (0.003)

Each revision has its grade's tree, and its figures are its grade's
within 1 ps. In the base the 7,611 clk flops span 2.053 to 2.274 ns at
the slow corner (mean 2.172 ns) and the eleven SRAM clock pins arrive at
1.882 to 2.008 ns, so the SRAMs set the earliest sink of clk. In the
speed grade the 10,678 clk flops span 2.013 to 2.223 ns (mean 2.128 ns)
and the SRAM clock pins 1.907 to 2.092 ns, so there too the SRAMs set
the earliest sink. These are release 2.0 figures. In the gated grade
the clk flops span 2.232 to 2.545 ns (mean 2.411 ns) and the SRAM clock
pins 2.188 to 2.414 ns, and port A of u_snap1 is the earliest sink at
every corner. The
limits are 2.7 ns of insertion delay and 0.6 ns of skew at every sink,
and ``make views`` fails a layout that exceeds them.

The register-bank gates of the gated grade stand inside the block's
clock tree, each in the place of a leaf buffer, and add no pin, arc or
check to the views. The abstract keeps its outline and pins, the Liberty
views carry no clock-gating check, and clk still enters an
sg13g2_buf_16 (21.0 fF in the slow functional view). The top level sees
the gates as a later insertion delay, 0.322 ns later at the slow corner
than in release 2.0 with 0.041 ns more skew, and as later
clock-to-output arcs (Views).

``make clock-report`` reads the routed final layout and its flow
extraction with the signed-off SDC, whose sg13g2_buf_8 at clk and pclk
it counts into every arrival. In release 2.0 it read clk at the slow
corner at 2.310 ns (skew 0.392 ns) for the base and 2.259 ns (skew
0.316 ns) for the speed grade, 0.036 ns later than the views in both,
and pclk 0.130 and 0.070 ns later. The skews are the same. On the
gated grade (``make clock-report GRADE=s16``) it reads:

.. list-table::
   :header-rows: 1

   * - gated speed grade, make clock-report
     - slow (ns)
     - fast (ns)
   * - clk insertion delay and skew
     - 2.580 and 0.357
     - 1.151 and 0.140
   * - pclk insertion delay and skew
     - 0.470 and 0.007
     - 0.207 and 0.002

These are 0.035 ns (slow) and 0.013 ns (fast) later on clk and 0.088 and
0.029 ns later on pclk than the views' clock file, with the same skews.

Port timing
-----------

Every budget below is the delay outside the block, counted from the mean
clock arrival at the block's registers. The block thus meets them
whatever the insertion delay of the top level's own tree, provided the
top level's clock reaches the block's clock pin and the port registers
on the other side with the skew it allows for. Inputs are driven by an
sg13g2_buf_2 and outputs carry 20 fF. clk and pclk are driven by an
sg13g2_buf_8.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min and max (ns)
     - output delay, min and max (ns)
   * - snap_valid, snap_group, snap_data
     - clk
     - 0.0, 3.3 (base); 0.0, 4.4 (ECO revision)
     -
   * - res_valid, res_data
     - clk
     -
     - 0.0, 3.3 (base); 0.0, 4.4 (ECO revision)
   * - APB inputs
     - pclk
     - 0.0, 8.0
     -
   * - apb_prdata, apb_pready, apb_pslverr
     - pclk
     -
     - 0.0, 8.0
   * - scan_in, scan_out in functional mode
     - clk (chains 0 to 11) or pclk (chain 12)
     - 0.0, 3.3
     - 0.0, 3.3
   * - every port in scan shift, scan_en on both clocks
     - clk (chains 0 to 11) or pclk (chain 12)
     - 0.0, 10.0
     - 0.0, 10.0

Both grades have these budgets, and both ECO revisions take the 4.4 ns
of constraints/arnica_doa_eco_func.sdc. The locked limit of 3.3 ns on
the snapshot and result ports also binds each revision's sign-off: an
SDC budget must be at least that limit, and the revision's own SDC
carries 4.4 ns.

rst_n and presetn are asserted asynchronously and released through
synchronizers inside the block, so only their wire delay to the block's
flops is bounded (8.333 ns). scan_mode and scan_en must be held low in
functional operation. In scan shift scan_mode is high, both clocks run
at 25 MHz, and scan_en is timed as an input of both clocks, so its tree
reaches every scan flop, clock gate and memory enable within a shift
cycle (runs/closure.rst gives its figures). rst_n and presetn must stay
high while the chains shift.

In the gated speed grade scan_en also drives the test enable of every
register-bank gate, and a gate passes the clock while its test enable is
high, so the grade's power figures hold only with scan_en low.
``make scan-enable-report GRADE=s16`` on the final DEF and flow
extraction of the layout of the request reset, with the shift SDC,
counts 3,059 buffers and inverters in the scan_en tree, one of them a
hold delay cell, and 12,673 sinks. Among the sinks are 10,751 scan flop
SE pins and 1,910 clock gate test enables, the seven unit gates' and the
1,903 bank gates' (release 2.1: 2,997 buffers and inverters and 2,020
test enables).

.. list-table::
   :header-rows: 1

   * - scan_en to the clock gates' test enables
     - slow
     - fast
   * - delay from the port
     - 0.778 to 8.954 ns
     - 0.324 to 3.699 ns
   * - worst slew
     - 1.248 ns
     - 0.530 ns

The tree is inside the block, so the top level still drives one pin. The
most heavily loaded cell of the tree, an sg13g2_buf_1, drives 197.4 fF of
its 300 fF limit at the slow corner.

Scan
----

The block holds thirteen scan chains, stitched by location, in the
speed grade by clock subtree first. Chains 0 to 11 are clocked by clk
and chain 12 by pclk alone, so no chain changes clock and no lockup
latch is needed at the top level.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, arnica_doa
     - flops, arnica_doa_s16
   * - 0 to 11
     - clk
     - 634 or 635 (635 in chains 3, 7 and 11)
     - 889 or 890
   * - 12
     - pclk
     - 73
     - 73

Each chain runs from scan_in[n] to scan_out[n] and shifts on the rising
edge. The longest chain takes 635 shift cycles in the base, 25.4 us at
25 MHz, and 890 in the speed grade, 35.6 us.

Views
-----

The top level receives the views of the layout that it takes.
``make views`` writes those of a grade and its ECO revision from their
final results, and ``make views GRADE=s16`` those of the speed grade.

.. list-table::
   :header-rows: 1

   * - layout
     - views
     - final results read
   * - base
     - build/views/base
     - build/flow/eco/results
   * - ECO revision
     - build/views/revision
     - build/revision/results
   * - speed grade
     - build/s16/views/base
     - build/s16/flow/eco/results
   * - speed grade's ECO revision
     - build/s16/views/revision
     - build/s16/revision/results

VIEWS_BASE and VIEWS_REVISION name other folders of final results. The
target fails for a layout whose results are missing, and the views are
rebuilt, never committed. The block's name and its macros are taken from
the grade's design file (design.json, design_s16.json), so every file
of either grade holds the cell arnica_doa. The Liberty libraries are
named after the grade, mode and corner (arnica_doa_s16_func_slow, for
example), and each revision's after its grade.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - arnica_doa.gds
     - the final GDS
   * - arnica_doa.lef
     - abstract, written by the router's write_abstract_lef -bloat_occupied_layers, with the antenna figures of every signal pin
   * - arnica_doa.v
     - the final netlist
   * - arnica_doa_func.sdc, arnica_doa_shift.sdc
     - the SDC of each mode as signed off
   * - arnica_doa_slow.spef, arnica_doa_typ.spef, arnica_doa_fast.spef
     - parasitics at each corner
   * - arnica_doa_MODE_CORNER.lib
     - timing view of each mode (func, shift) at each corner (slow, typ, fast)
   * - arnica_doa_pins.tsv
     - pin order table: port, edge, order along the edge, centre (x and y, um) and layer
   * - arnica_doa_clock.tsv
     - insertion delay and skew of clk and pclk at each corner, with the earliest and latest sink and the files read (Clocks)

The figures of this chapter's Views and Clocks sections are those of
the views that make signoff wrote in the release 2.0 build
(runs/release.rst, Release 2.0), from the final layouts of that build,
except those marked as release 2.1's or the gated grade's. These come
from ``make views GRADE=s16`` on the gated grade's final layout and its
revision (build/s16/flow/eco/results and build/s16/revision/results);
the release 2.1 build wrote every one of these files byte for byte as
the build where the gated grade was closed. Their files have the names
above, with the cell arnica_doa in the abstract and the netlist and the
Liberty libraries arnica_doa_s16_func_slow to
arnica_doa_s16_shift_fast, and their pin tables give the windows of
Pins.
The base's views other than arnica_doa_clock.tsv are byte-identical to
those that make signoff wrote at commit 1405ee2.

Each revision's functional SDC is constraints/arnica_doa_eco_func.sdc.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - sg13g2_stdcell_slow_1p08V_125C
     - slow_1p08V_125C
   * - typ
     - sg13g2_stdcell_typ_1p20V_25C
     - typ_1p20V_25C
   * - fast
     - sg13g2_stdcell_fast_1p32V_m40C
     - fast_1p32V_m55C

Each timing view is written by the router's write_timing_model in a
session of its own for one mode and one corner, because with several
corners loaded a fast view can take the slow corner's delays and hide
hold misses at the top level. The session reads the layout, the corner's
SPEF and the mode's SDC with its set_driving_cell lines removed, so that
no driver of the block's own constraints is counted into the arcs. The
clocks are propagated, so the clock-to-output arcs and the checks at the
inputs contain the block's insertion delay. The views carry no on-chip
derate, and the top level applies its own.

In the functional views scan_en and scan_mode are held at 0 and have no
checks. In the shift views scan_mode is held at 1, scan_en is checked
against both clk and pclk, and each scan_in and scan_out is timed on the
clock of its chain. rst_n and presetn carry setup checks against both
clocks, which stand for the bound on their wire delay. The router leaves
out exceptions given with -to or -through, here the bounds between clk
and pclk, so the checks of scan_en against pclk in the shift views can
be tighter than the block's own sign-off.

The three SPEF files are extracted by the router's extract_parasitics
with the platform's rules (platforms/ihp-sg13g2/rcx_patterns.rules of
the flow). The platform has one set of rules, and it serves all three
corners, so the three files hold the same nominal wires and the corners
differ only in their libraries. The kit's min, nom and max rules
(libs.tech/librelane/openrcx) gave 2.2 to 2.8 times the platform's
capacitance on this block and are not used. Sign-off, in contrast, times
the slow corner with maximum and the fast corner with minimum RC.

The abstract's outline runs from the block's origin, so it is 0.16 um
wider and 2.68 um taller than the die, and it blocks Metal1 to TopMetal1
over the whole die apart from the pins. The writer already gives most
pins antenna figures, but no gate area on the 18 inputs that have no
reader, and its metal areas leave out part of the wire (Metal1, and
pieces that join the pin only through a higher layer).
flow/views_antenna.tcl then replaces the antenna statements of every
signal pin with its own figures from the routed database (Antennas at
the block's edge): ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA on
each layer of the wire, ANTENNADIFFAREA, and ANTENNAGATEAREA after
ANTENNAMODEL OXIDE1. An input with no reader is given a gate area of 0,
and no output reaches a gate. The gate and diffusion totals equal the
writer's on every pin where it gives them. The script also writes the
figures of each pin to work/antenna.tsv.

``make views`` checks what it writes. It reads the abstract back in
OpenROAD and compares every signal pin with the pin table. It then
writes the abstract out again from OpenROAD's database and fails if an
input has no gate or diffusion area, an output has no diffusion area, or
any signal pin has no metal area. ``make views-check-negative`` runs
that check on a copy of the grade's abstract without its antenna
statements, and it passes only if the check fails on the antenna figures
alone. On the views of both grades the check reported 233 pins without
gate area, 345 without diffusion area and 345 without metal area.

For the timing views, ``make views`` reads the three Liberty files of
each mode in OpenSTA, links them into one instance of the block and
compares the ports with the netlist and the pin table. It requires one
clock-to-output arc to be slower at slow than at typ and at typ than at
fast, and that arc and the setup and hold checks of one input on each
clock in every corner's library. The netlist links only to the first
corner's cell, so each corner's arcs are looked up in its own library.
These were:

.. list-table::
   :header-rows: 1

   * - layout
     - mode
     - arc
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - base
     - func
     - clk to res_data[0]
     - 2.934
     - 1.899
     - 1.300
   * - base
     - shift
     - clk to scan_out[0]
     - 3.355
     - 2.189
     - 1.513
   * - ECO revision
     - func
     - clk to res_data[0] (south edge)
     - 4.119
     - 2.639
     - 1.765
   * - speed grade, release 2.0
     - func
     - clk to res_data[0]
     - 2.961
     - 1.911
     - 1.314
   * - speed grade, release 2.0
     - shift
     - clk to scan_out[0]
     - 3.449
     - 2.240
     - 1.530
   * - speed grade's ECO revision, release 2.0
     - func
     - clk to res_data[0] (south edge)
     - 4.201
     - 2.688
     - 1.802
   * - speed grade, release 2.1
     - func
     - clk to res_data[0]
     - 3.355
     - 2.159
     - 1.474
   * - speed grade, release 2.1
     - shift
     - clk to scan_out[0]
     - 4.203
     - 2.742
     - 1.886
   * - speed grade's ECO revision, release 2.1
     - func
     - clk to res_data[0] (south edge)
     - 4.692
     - 2.996
     - 2.001

The shift views of each revision give its grade's figures.
``make views-check-negative`` also runs the Liberty check on two faulty
copies of the grade's functional views, and passes only if each fails
on its own fault alone. In the first the fast view holds the slow view's
tables, and the check finds clk to res_data[0] no faster at fast than at
slow (2.934 ns at both in the base, 2.961 ns in the speed grade of
release 2.0). In the
second the fast view lacks the hold check of snap_valid against clk,
which the check finds missing in that corner. A check that looked the
arcs up in the linked netlist alone passed the second copy.

The pin order of the base, 345 pins, is listed in doc/pins_base.rst.
