Arnica-DOA integration notes
============================

Arnica-DOA is delivered as one hard block in IHP SG13G2 with eight SRAM
macros inside it. Its signals use Metal1 to Metal5, its supply pins are
the TopMetal1 stripes of its grid, and TopMetal2 is left free for the top
level. This chapter gives what the top level needs to place, supply and
time the block. The derivation of the outline, the macro positions and
the grid is in the floorplan chapter (doc/floorplan.rst).

Two revisions of the block are delivered, built from one checkout:

.. list-table::
   :header-rows: 1

   * - revision
     - result pins
     - snapshot and result budgets
     - use it when
   * - base
     - east edge
     - 3.3 ns
     - the result consumer sits east of the block
   * - ECO revision
     - east half of the south edge
     - 4.4 ns
     - the bottom detector is moved south of the block

The ECO revision is the base's final layout with res_valid and
res_data moved and buffered (doc/revision.rst). Its outline, macros,
clock tree, supply grid and every other pin are those of the base, so
the two can be exchanged at the top level without replanning anything
but the result wiring.

A speed grade of the block, arnica_doa_s16, takes a snapshot every 16
cycles in place of 24 and so serves all 64 groups at the full
range-sample rate (doc/plan.rst, Speed grade arnica_doa_s16). It has the
same ports, pin edges, clocks, modes, budgets and latency, so the top
level can take either grade, but a larger outline of its own (die
2,985.76 by 1,990.48 um, doc/floorplan.rst, Speed grade arnica_doa_s16),
its north pins in the gap east of u_sum1, and about 133 mW at the
workload against the base's 94 mW. Its static drop was judged with the
same 150 um TopMetal2 straps (signoff/arnica_doa_s16_feeds.toml). The
figures and views in the rest of this chapter are the base's; the
grade's ECO revision and hand-off views are not built yet.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 2,656.96 by 1,771.24, lower left corner at (0.16, 2.68) in the block's own coordinates
   * - core
     - 20.00 inside the die on every side
   * - highest signal layer
     - Metal5
   * - supply pin layer
     - TopMetal1

The block must be placed without rotation (R0), so that its north-south
supply stripes cross the top level's east-west TopMetal2 straps and its
data enters on the west and leaves on the east.

Pins
----

Coordinates are the centres of the first and last pin of each group, in
the die, in um. Pins are spread evenly between them in the order given.
Every pin of the base is listed in doc/pins_base.rst, and the moved pins
of the ECO revision in doc/revision.rst (Pins). ``make views`` writes
the full table of each revision.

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

Supply
------

VSS has 35 and VDD 34 TopMetal1 stripes, 2.2 um wide, running
north-south over the whole core height (die y 22.68 to 1,753.92). The
stripes of one net stand 75.6 um apart. The VSS stripes are centred at
die x 33.76 to 2,604.16 and the VDD stripes at x 71.56 to 2,566.36. The SRAM array
supplies (VDD!, VDDARRAY!) are joined to VDD inside the block.

The top level feeds the block from TopMetal2 straps that run east-west
across it, with TopVia2 at every crossing with a stripe of the same net.
The static drop of the block was computed for straps every 150 um for
each net, VDD straps at 37.5 um and VSS straps at 112.5 um above the
die's lower edge (408 VDD and 385 VSS feed points, one at each
crossing). In the sign-off of the release build of commit 8eb7e07 the
block's own static drop was 0.93 mV on VDD (0.078%) and 1.05 mV on VSS
(0.088%) at the workload's 93.64 mW for the base, and the same to three
digits at 93.66 mW for the ECO revision, against the limit of 3%. A
wider strap pitch than 150 um is not covered by that analysis.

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
registers and SRAMs on the routed and extracted block. Both revisions
have the same tree, and the clock report of each gave the same figures
(make clock-report-base and make revision-clock in the release build of
commit 8eb7e07).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, earliest to latest sink (ns)
     - skew (ns)
   * - clk
     - slow (1.08 V, 125 C)
     - 1.934 to 2.279
     - 0.345
   * - clk
     - fast (1.32 V, -40 C)
     - 0.850 to 1.042
     - 0.193
   * - pclk
     - slow
     - 0.692 to 0.697
     - 0.005
   * - pclk
     - fast
     - 0.310 to 0.314
     - 0.003

The 7,611 clk flops alone span 2.064 to 2.279 ns at the slow corner
(mean 2.164 ns) and 0.920 to 1.042 ns at the fast corner (mean
0.973 ns). The eleven SRAM clock pins arrive 1.934 to 2.048 ns at the
slow corner, 0.12 to 0.23 ns before the flops' mean, and set the
earliest sink of clk. The limits are 2.7 ns of insertion delay and
0.6 ns of skew at every sink.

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

The locked limit of 3.3 ns on the snapshot and result ports also binds
the ECO revision's sign-off: an SDC budget must be at least that limit,
and the revision's own SDC carries 4.4 ns.

rst_n and presetn are asserted asynchronously and released through
synchronizers inside the block, so only their wire delay to the block's
flops is bounded (8.333 ns). scan_mode and scan_en must be held low in
functional operation. In scan shift scan_mode is high, both clocks run
at 25 MHz, and scan_en is timed as an input of both clocks, so its tree
reaches every scan flop, clock gate and memory enable within a shift
cycle (runs/closure.rst gives its figures). rst_n and presetn must stay
high while the chains shift.

Scan
----

The block holds thirteen scan chains, stitched by location. Chains 0 to
11 are clocked by clk and chain 12 by pclk alone, so no chain changes
clock and no lockup latch is needed at the top level.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 11
     - clk
     - 634 or 635 (635 in chains 3, 7 and 11)
   * - 12
     - pclk
     - 71

Each chain runs from scan_in[n] to scan_out[n] and shifts on the rising
edge. The longest chain takes 635 shift cycles, 25.4 us at 25 MHz.

Views
-----

The top level receives the views of each layout, the base and the ECO
revision, which moves res_valid and res_data to the south edge.
``make views`` writes them to build/views/base and build/views/revision
from the final results of each layout, which are taken from
build/flow/eco/results and build/revision/results unless VIEWS_BASE or
VIEWS_REVISION names other folders. The target fails for a layout whose
results are missing. The views are rebuilt, never committed.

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

The revision's functional SDC is constraints/arnica_doa_eco_func.sdc.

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
that check on a copy of the base's abstract without its antenna
statements, and it passes only if the check fails on the antenna figures
alone. On the build of Antennas at the block's edge the check reported
233 pins without gate area, 345 without diffusion area and 345 without
metal area.

For the timing views, ``make views`` reads the three Liberty files of
each mode in OpenSTA, links them into one instance of the block,
compares the ports with the netlist and the pin table, and requires one
clock-to-output arc to be slower at slow than at typ and at typ than at
fast. In the release build of commit 8eb7e07 these were:

.. list-table::
   :header-rows: 1

   * - revision
     - mode
     - arc
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - base
     - func
     - clk to res_data[0]
     - 2.934
     - 1.888
     - 1.281
   * - base
     - shift
     - clk to scan_out[0]
     - 3.394
     - 2.218
     - 1.529
   * - ECO revision
     - func
     - clk to res_data[0] (south edge)
     - 3.814
     - 2.440
     - 1.626

The pin order of the base, 345 pins, is listed in doc/pins_base.rst.
