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
crossing). In the sign-off of the clean rebuild of commit f1aa0f0 the
block's own static drop was 0.99 mV on VDD (0.082%) and 1.13 mV on VSS
(0.095%) at the workload's 93.16 mW for the base, and the same to three
digits at 93.18 mW for the ECO revision, against the limit of 3%. A
wider strap pitch than 150 um is not covered by that analysis.

Antennas at the block's edge
----------------------------

The block's own antenna check covers its wires only. The router's
abstract of the block carries antenna gate areas on some of its input
pins and no diffusion areas, so a top-level net that enters the block,
or that the block drives into top-level gates, can break the antenna
rule in the merged GDS while the top's own antenna check passes. The top
level should place an sg13g2_antennanp beside the pin of every block
input it drives and beside every top-level gate that a block output
drives, before its global routing, and check the merged GDS with the
kit's antenna deck.

Clocks
------

clk and pclk are asynchronous to each other. Each has a tree of its own
inside the block, and the top level balances its own clock tree against
the insertion delays below, taken from the pin to the clock pins of the
registers and SRAMs on the routed and extracted block. Both revisions
have the same tree, and the clock report of each gave the same figures
(make clock-report-base and make revision-clock on the clean rebuild of
commit f1aa0f0).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, earliest to latest sink (ns)
     - skew (ns)
   * - clk
     - slow (1.08 V, 125 C)
     - 1.832 to 2.162
     - 0.330
   * - clk
     - fast (1.32 V, -40 C)
     - 0.815 to 0.977
     - 0.162
   * - pclk
     - slow
     - 0.519 to 0.525
     - 0.006
   * - pclk
     - fast
     - 0.234 to 0.236
     - 0.002

The 7,611 clk flops alone span 1.974 to 2.162 ns at the slow corner
(mean 2.073 ns) and 0.886 to 0.977 ns at the fast corner (mean
0.934 ns). The eleven SRAM clock pins arrive 1.833 to 1.948 ns at the
slow corner, 0.13 to 0.24 ns before the flops' mean, and set the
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
     - abstract, written by the router's write_abstract_lef -bloat_occupied_layers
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
over the whole die apart from the pins. Its pins carry antenna areas.

``make views`` checks what it writes. It reads the abstract back in
OpenROAD and compares every signal pin with the pin table. It reads the
three Liberty files of each mode in OpenSTA, links them into one
instance of the block, compares the ports with the netlist and the pin
table, and requires one clock-to-output arc to be slower at slow than at
typ and at typ than at fast. For the base with eight scan chains these
were:

.. list-table::
   :header-rows: 1

   * - mode
     - arc
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - func
     - clk to res_data[0]
     - 2.791
     - 1.802
     - 1.228
   * - shift
     - clk to scan_out[0]
     - 3.572
     - 2.317
     - 1.571

The pin order of that base layout, 335 pins, is listed in
doc/pins_base.rst. The current RTL, with thirteen scan chains, has 345
ports.
