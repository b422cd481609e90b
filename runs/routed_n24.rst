Routed block at SLOT_CYCLES = 24
================================

The netlist of 90,694 cells and 7,682 registers was synthesized from the
frozen RTL (commit 831ac40) and taken through the whole flow on eight
threads: floorplan, placement, scan stitch, the clock tree with repair at
both corners and in both modes, global and detailed routing, fill and the
GDS. Placement took about four minutes, the clock tree stage about five,
global routing under a minute and detailed routing 35 seconds. The
floorplan check gave a die of 2,656.96 by 1,771.24 um and a starting
utilization of 52.70%, within 0.5 points of 53%::

    ok   die 2656.96 by 1771.24 um, ratio 1.5001
    ok   starting utilization 52.70% (cells 1369061 um2, macros 1018417 um2)

Routing
-------

Global routing left no overflow beyond the adjusted capacity (27.8% of
the Metal2 to Metal5 tracks in use), and detailed routing ended with no
violation. Antenna repair found 160 nets at global routing and none were
left after detailed routing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Timing
------

The sign-off timing of the first routed layout (``--only
slack,electrical``) passed setup and hold in both modes at every corner.
It failed one electrical item: nine inputs (apb_psel and scan_in[0] to
scan_in[7]) reached logic with no buffer at the pin, because the scan
stitch connects the first flop of each chain to its port and repair had
taken the input buffer of apb_psel out. The clock tree stage now puts an
sg13g2_buf_2 at every such input after its repairs and keeps it there.

The layout that went to the whole sign-off met setup and hold in both
modes at every corner, on the sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow
     - +0.154
     - +0.194
   * - func
     - fast
     - +4.074
     - +0.054
   * - shift
     - slow
     - +27.544
     - +0.194
   * - shift
     - fast
     - +28.901
     - +0.061

Before and after the input buffers:

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ns)
     - hold (ns)
     - ports with no buffer
   * - first routed
     - +0.172
     - +0.041
     - 9 inputs
   * - with input buffers
     - +0.154
     - +0.054
     - 3 outputs (scan_out[3], scan_out[5], scan_out[6])

The outputs left are scan outputs that the last flop of a chain drives
directly, because the stitch puts that flop in place of the tie cell of
the RTL. The same step that buffers the inputs should buffer these
outputs, which was not yet done.

Clock tree
----------

``make clock-report`` on the flow's extraction of this layout gave 2.247
ns of insertion delay and 0.653 ns of skew at the slow corner (SRAM clock
pins included) and 0.996 ns and 0.284 ns at the fast corner. The slow
skew misses 0.6 ns by 53 ps, because the clock buffers of u_sum2 and of
port A of u_sum1 landed earlier than planned (runs/clock_tree.rst). The
sign-off's own clock check, on the registers, passed with a mean latency
of 2.132 ns and 0.298 ns of skew at the slow corner.

Scan
----

The stitch built seven clk chains of 1,083 to 1,088 flops and a pclk
chain of 71. The shift simulation of the routed netlist found every chain
at its stitched length::

    SCAN chain 0 length 1088 PASS
    SCAN chain 6 length 1083 PASS
    SCAN chain 7 length 71 PASS
    SCAN PASS

A copy of the netlist with the scan input of u_covariance.phase[10]
tied low made the simulation fail on the chain that holds it::

    SCAN chain 4 length -1, expected 1088 FAIL

The chains still hold more than the target of 700 flops.

Sign-off
--------

``signoff run signoff/arnica_doa.toml --out build/signoff/full -j 8``
ran once on this layout and took about 45 minutes. DRC, LVS, routing,
antennas, the grid, the static drop, timing, equivalence and the
simulations on the netlists passed::

    PASS  slack        39 of 39 items passed, 721 s
    PASS  ir           2 of 2 items passed, 1818 s
    PASS  lvs          13 of 13 items passed, 2503 s
    PASS  drc          3 of 3 items passed, 2606 s
    FAIL  structure    5 of 6 items passed, 100 s
            fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[16], apb_pwdata[17], apb_pwdata[18] and 13 more
    FAIL  crossings    1 of 2 items passed, 207 s
            fail unlisted/func: 1966 crossings with no [[crossing]] entry: presetn (asynchronous) to u_preset_clk.release_n (clk), ...
    FAIL  electrical   18 of 19 items passed, 713 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[3], scan_out[5], scan_out[6]
    SIGNOFF FAIL arnica_doa (not signed off): 26 passed; failed: structure, crossings, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 101,138
   * - utilization (cells and macros over the core)
     - 54.1%
   * - signal wire
     - 5,508 mm, 786,630 vias
   * - router violations, DRC markers
     - 0, 0
   * - power in the workload run
     - 92.7 mW (clock 26.5 mW)
   * - static drop
     - 0.91 mV (0.08%)

The structure and crossings items need entries in the sign-off
configuration (the unread APB bits under [[allow]], the reset and bridge
crossings under [[crossing]]) and are not layout faults. The record item
failed because runs/signoff.csv has not been written with ``--record``.
The DRC ran without the kit's extra rules and without density.

Final layout and its sign-off
-----------------------------

Three changes followed the run above. The sign-off configuration lists
the 18 unread APB inputs under [[allow]] and the crossings under five
[[crossing]] entries; on this layout structure and crossings then passed
(``--only structure,crossings``). The clock tree stage buffers every
output that meets logic at its pin, and the flow ran again from the tree
(``make route final``); electrical then passed 19 of 19 items. The clock
report of that layout still gave 0.654 ns of skew at the slow corner,
u_sum2's two clock pins at 1.587 ns against the latest flop at 2.240 ns.

The ECO (``make eco``, flow/eco_clock.tcl) reads the routed block and
its extraction, puts one sg13g2_buf_1 ahead of each SRAM clock pin whose
arrival lies under the latest sink less 0.6 ns and a margin of 0.05 ns,
legalizes only those cells, routes the touched nets again and writes the
final layout to build/flow/eco. It also renames the nets that the port
buffers gave an instance's name (output_scan_out_3 and two more), which
had stopped the sign-off's netlist reader on a first run of the ECO's
layout. Its log::

    [INFO FLW-0963] u_covariance.u_sum1.u_macro/A_CLK: 1.643 ns extracted, about 1.769 ns with 1 buffers (floor 1.690 ns)
    [INFO FLW-0963] u_covariance.u_sum2.u_macro/A_CLK: 1.587 ns extracted, about 1.714 ns with 1 buffers (floor 1.690 ns)
    [INFO FLW-0963] u_covariance.u_sum2.u_macro/B_CLK: 1.587 ns extracted, about 1.715 ns with 1 buffers (floor 1.690 ns)

``make clock-report`` on the ECO's extraction::

    slow: clock clk sinks 7622 insertion 2.240 ns ..., earliest 1.700 ns at u_covariance.u_sum0.u_macro/B_CLK, skew 0.540 ns ... CLOCK PASS
    fast: clock clk sinks 7622 insertion 0.995 ns ..., earliest 0.761 ns at u_covariance.u_sum0.u_macro/B_CLK, skew 0.234 ns ... CLOCK PASS

``make scan-shift`` on the final netlist passed every chain at its
length (``SCAN PASS``). The whole sign-off of the final layout,
``signoff run signoff/arnica_doa.toml -j 8 --record``, took 40 minutes
and wrote runs/signoff.csv::

    PASS  structure    7 of 7 items passed, 136 s
    PASS  crossings    6 of 6 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  electrical   19 of 19 items passed, 510 s
    PASS  slack        39 of 39 items passed, 516 s
    PASS  gatesim      20 of 20 items passed, 551 s
    PASS  frozen       5 of 5 items passed, 759 s
    PASS  mutants      2 of 2 items passed, 919 s
    PASS  power        4 of 4 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1545 s
    PASS  rtl          7 of 7 items passed, 2086 s
    PASS  lvs          13 of 13 items passed, 2295 s
    PASS  drc          3 of 3 items passed, 2390 s
    SIGNOFF PASS arnica_doa: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +0.162 ns
   * - hold slack, worst
     - +0.013 ns, func mode at the fast corner, u_sum1.write_address_q[6] to u_sum1's A_ADDR[6]
   * - cells in the netlist
     - 90,686
   * - signal wire
     - 5,510 mm
   * - power in the workload run (typical corner)
     - 92.65 mW (clock 26.5 mW, SRAMs 6.1 mW)
   * - static drop
     - 0.076% on VDD, 0.069% on VSS (0.91 mV)
   * - DRC markers
     - 0 of 590 rules, without the kit's extra rules and density

The ECO cost hold margin at the SRAM that it delays: hold into u_sum1's
address pins at the fast corner fell from +0.054 ns to +0.013 ns. It
passes, but it is the thinnest margin of the block; a further ECO round
would add hold buffers on those pins.

The [frozen] check compares the final layout with the ECO's start (the
routed block with the renamed nets only) and passed on ports, logic,
pins, pin order and outline. The project's own checks that stay open are
in signoff/pending: the scan chain length and the equivalence check of
the placed netlist.

Global-route overflow of the release 2.0 build
----------------------------------------------

The base layout is that of release 1.2, unchanged in release 2.0, and
its global routing ends over the router's adjusted capacity
(signoff/pending, global_route_overflow). Where the overflow lies was
read from the release 2.0 build of commit b7fbabd, without a new
layout: the global-route log (build/flow/logs/5_1_grt.log), the
router's congestion report of its last pass
(build/flow/reports/congestion_post_recover_power.rpt) and the gcell
grid of build/flow/results/5_1_grt.odb, which the router wrote out
through flow/picture_congestion.tcl as ``make picture-congestion``
does. The log lines are in tools/backend_excerpts.rst, Global-route
overflow of the base.

.. list-table::
   :header-rows: 1

   * - pass of global routing
     - tracks over the adjusted capacity
     - gcell edges
   * - first full route
     - 106 (Metal2 85, Metal3 17, Metal4 4)
     - 90
   * - after repair_design
     - 97
     - 86
   * - after repair_timing
     - 87
     - 79
   * - after the power recovery, kept in 5_1_grt.odb
     - 87 (Metal2 72, Metal3 11, Metal4 3, Metal5 1)
     - 79 (Metal2 65, Metal3 10, Metal4 3, Metal5 1)

The grid in the database is that of the last pass. Summed over layers
it holds the same 87 tracks on 79 edges, in 76 gcells, and the 77
entries of the congestion report also add up to 87 tracks. The figures
by layer of the last pass come from the grid, because the log gives
them only for the first route. 71 edges are over by one track and 8 by
two.

The edges lie in six places, each in the logic of one unit beside a
macro or the die's edge. The cells whose origin lies in each place are
counted by unit on the final DEF, as the unit picture counts them.

.. list-table::
   :header-rows: 1

   * - place (die coordinates in um)
     - cells there
     - tracks on edges
     - by layer
   * - south-west of u_track, x 1,685 to 1,908, y 571 to 687
     - u_root, 1,033 of 1,252 (207 repair buffers)
     - 42 on 39
     - Metal2 41 on 38, Metal4 1 on 1
   * - the south-east corner of u_snap2, x 799 to 879, y 636 to 665
     - u_covariance, 26 of 31
     - 19 on 14
     - Metal2 16 on 12, Metal3 2 on 1, Metal4 1 on 1
   * - one gcell column 163 um south of u_sum1, x 1,426 to 1,433, y 1,284 to 1,371
     - u_solve, 28 of 37
     - 10 on 10
     - Metal3 9 on 9, Metal5 1 on 1
   * - east of the north end of u_snap2, x 843 to 915, y 795 to 823
     - u_window, 48 of 56
     - 7 on 7
     - Metal2 7 on 7
   * - north-west of u_track, x 1,757 to 1,872, y 924 to 960
     - u_root, 214 of 252
     - 7 on 7
     - Metal2 6 on 6, Metal4 1 on 1
   * - the die's 20 um margin east of u_track, x 2,643 to 2,657, y 773 to 795
     - none (nets of u_angle and u_track pass)
     - 2 on 2
     - Metal2 2 on 2

The grid lines of the worst gcell of each place follow, in the order of
the table, with the columns of Metal1, TopMetal1 and TopMetal2 left out
(all zero). Coordinates are in database units (1,000 to the um), and
each layer gives its capacity and then its usage in tracks::

    x0       y0       x1       y1       Metal2     Metal3     Metal4     Metal5
    1800160  600280   1807360  607480   15.0 17.0  17.0 16.0  15.0 15.0  17.0 14.0
    799360   643480   806560   650680   15.0 17.0  17.0 19.0  15.0 16.0  17.0 17.0
    1425760  1298680  1432960  1305880  15.0 15.0  17.0 18.0  15.0 13.0  17.0 18.0
    856960   794680   864160   801880   15.0 16.0  17.0 12.0  15.0 14.0  17.0 9.0
    1756960  924280   1764160  931480   15.0 16.0  17.0 16.0  15.0 15.0  17.0 12.0
    2642560  773080   2649760  780280   15.0 16.0  17.0 10.0  15.0 15.0  17.0 6.0

Metal2 carries 72 of the 87 tracks, and its layer adjustment limits
it. flow/fastroute.tcl holds back 65% of Metal2 for pin access, and the
grid counts what this holds back as used, 10 of the 15 tracks of nearly
every Metal2 gcell edge, so such an edge counts as over from its sixth
wire. The overflowed edges carry one or two wires more
than the adjusted capacity, the router reports free tracks on every one
of them, and detailed routing ends with no violation. Metal3 keeps 8 of
its 17 tracks, and nearly all its overflow lies in the one column of
the solve engine. The highest usage over capacity on the map is 1.08,
in the corner gcell of u_snap2, and the router's tightest area,
(1,886.6, 953.1) to (1,915.4, 981.9) um at 105% of what detailed
routing can fill, lies 15 um east of the place north-west of u_track.
No layout change was tried on the base.

.. image:: arnica_doa_congestion.png
   :width: 600

The congestion map of the same build (``make picture-congestion``).
Each gcell is coloured by its usage over capacity summed over Metal2 to
Metal5, with the tracks that blockages and layer adjustments hold back
counted as used, and the black marks are the 76 gcells that hold the 79
edges over capacity. The legend gives the router's figure after its
last pass, 87 tracks on 79 edges, and the target stops unless the grid
holds the same. The picture of release 1.2 counted the same gcells as
"over capacity 76".
