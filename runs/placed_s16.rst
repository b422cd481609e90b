Placement of the speed grade arnica_doa_s16
===========================================

The grade's netlist (RTL of commit 8839804, 136,792 cells and 10,751
registers) went through the floorplan, scan swap, global placement, scan
stitch, repair and detailed placement in 28 s on eight threads
(``make place-gp GRADE=s16`` and ``make place GRADE=s16``; the placed
design check passed). The outline was derived from the scan netlist and
is now frozen (doc/floorplan.rst, Speed grade arnica_doa_s16). The
floorplan check passes on the floorplan and on the placed design::

    ok   die 0.16 2.68 2985.92 1993.16, 2985.76 by 1990.48 um
    ok   core 20.16 22.68 2965.92 1973.16, 2945.76 by 1950.48 um
    note utilization 52.65% (cells 2006737 um2, macros 1018417 um2)
    ok   chain 0 holds 889 flops
    ok   chain 12 holds 71 flops
    ok   10749 of 10749 scan flops on a chain
    floorplan check (placed): all passed

.. image:: arnica_doa_s16_units.png
   :width: 600

The picture is of the routed layout (``make pictures GRADE=s16``), with
each engine of the solve and root units in a colour of its own. Solve
engine 0 stands north of engine 1 beside the sum band, root engine 0
north of engine 1 in the centre, and the angle, track and result units
in the east, so each unit's engines sit side by side across the flow.
Placement is not fenced.

Timing
------

At the slow corner with ideal clocks, scan flops, clock gates, the 5%
derates and 0.25 ns of setup uncertainty, the placed design as the
placement stage leaves it (repaired for slew and capacitance only)
misses setup by 1.016 ns::

    wns max -1.016
    tns max -33.862
    u_covariance.sum_q                       11   -1.016
    u_solve.g_engine                        124   -0.705
    u_angle.u_vec.stage                      10   -0.152
    u_root.g_engine                          25   -0.139
    u_covariance.new_part                     1   -0.079

The tree stage, still before routing, repairs setup on the global
routes and ends at +0.100 ns at the slow corner (func), with hold at
+0.112 ns at the fast corner, so the grade comes within the placement
goal of -0.42 ns before routing. A setup repair of an earlier placement
alone (an experiment, not a flow stage) took it from -2.170 ns to
+0.253 ns in its first pass, which sized 5,486 cells and added no
buffer.

The worst placed paths and their causes:

- Covariance sum. From u_covariance.old_part[0][8] to sum_q[31]. The
  product registers stand in the snapshot band and the adders of the
  sum beside the sum memories, 534 um apart across the west stack, and
  the placement stage leaves the long nets on unsized cells (the flop's
  Q at 0.206 pF, an a21oi_2 at 0.170 pF taking 1.22 ns, an o21ai_1 at
  0.132 pF taking 1.32 ns). The base has the same split and its worst
  placed path in the same place (runs/placed_n24.rst).
- Solve engines. From u_solve.g_engine[1].u_engine.step[4] to
  product[2][33]. The step selects one matrix element out of all the
  engine's registers and the multiplier follows in the same cycle, so
  the selection's wires span the engine. In a routed run of this grade
  this selection gave the worst sign-off path (runs/routed_s16.rst).
- The root engines' lanes and the angle unit's vectoring stages miss by
  0.14 and 0.15 ns, on wires that the tree stage's repair sizes.

No RTL change is needed for the grade to meet timing after the tree
stage and routing.

Runs that decided the placement
-------------------------------

Each row is one run to global routing, judged on its overflow over the
adjusted capacity (the router ended every run with no edge short of
tracks) and on the tree stage's setup slack on the global routes.

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks, edges)
     - setup (ns)
     - seen
   * - density 0.60, netlist of 8c81ea3
     - 325, 151
     - +0.309
     - the solve and root engines' cores over on Metal2, corners of the west stack
   * - density 0.55
     - 325, 256
     - +0.368
     - the channel east of the west stack over on both vertical layers
   * - channel at most 30% cells
     - 216, 203
     - +0.274
     - the solve engine's matrix selection, read by the placer at 1.015 of its route target
   * - placer swells cells from 0.9 of the target
     - 157, 141
     - +0.171
     - kept
   * - the same on the netlist of 8839804
     - 1,071, 562
     - +0.041
     - the track unit on both sides of u_track, about 300 nets round its ends
   * - u_track turned MX
     - 945, 497
     - -0.399
     - no better, dropped
   * - track and result units fenced below u_track
     - 272, 121
     - -0.101
     - the angle unit split round u_track in their place, dropped
   * - track below u_track, angle above u_table, both fenced
     - 438, 335
     - -0.369
     - clock skew 1.09 ns on the global routes, dropped
   * - final settings (runs/routed_s16.rst)
     - 125, 108
     - +0.100
     - kept
   * - the same with the channel at most 50% cells
     - 68, 65
     - +0.280
     - routed, its sign-off missed hold by 0.005 ns into u_track's address and found two scan_en repair buffers over their capacitance limit in shift (335.9 fF against 300), so it was dropped

A 40 um routing channel between u_snap2, u_sum2, u_track and the core's
edge, with the router's layer adjustments also read by the placer, gave
647 tracks on 341 edges and was dropped. Placement moves much between
runs that differ in one setting, and runs with the final placement
settings that differed only in their repair margins ended between 125
and 345 tracks.

Open
----

Global routing still ends with 125 tracks over the adjusted capacity on
108 edges, all with free tracks and none short, against 106 tracks on
90 edges in the base. The edges lie at the east ends of u_snap2 and
u_sum2, where the wires between the bands turn round the stack, and in
the solve engines' matrix selection (arnica_doa_s16_congestion.png).
Detailed routing ended with no violation.

Overflow, SRAM hold and the scan_en tree
----------------------------------------

The run with the channel at 50% cells had halved the overflow but missed
hold into u_track's address at sign-off and left two scan_en buffers
over their capacitance limit in shift. Both faults were traced to their
causes and mended in the flow, and the channel stayed at 50%.

Hold into u_track. The tree stage repairs every SRAM input to 0.2 ns on
its global routes, and its log now gives the result by kind of pin in
both modes (FLW-0950). The repair did reach u_track's address pins, but
on wrong wires. u_track's pin edge stood 0.02 um above a line of the
router's 7.2 um gcells, so the gcell row of its pins lay inside the
macro, and the global routes into them climbed over it from its west
end. On the kept layout the address pins' edges read up to 0.31 ns on
the global routes and 0.06 ns routed. The SRAM asks 0.10 ns of hold at
A_ADDR for the slow edge and 0.32 ns for the sharp one, and the driver's
delay fell with the load as well, so A_ADDR[1] went from +0.548 ns on
the global routes to +0.214 ns at sign-off. A loss of that size
explains the 50% run's miss. The plan now raises u_track by whole rows until its pins
have 1 um of their gcell outside it (doc/floorplan.rst, Macros and
regions of the grade). Its address edges read 0.077 ns at most on the
global routes of this layout.

scan_en tree. The func constraints hold scan_en at 0, and repair_design
leaves the net of a port under case analysis alone. The flow ran
repair_design only in func, at placement and at global routing, so it
never saw the buffers that hold repair puts on scan_en in shift. The tree stage now runs
repair_design in shift after the shift hold repair, with CAP_MARGIN, and
hold repair once more. ``make scan-enable-report`` also checks every
buffer of the tree against its cell's limit less CAP_MARGIN.

Channel and mouths. The legalizer takes a blockage with a density limit
for a full one. Global placement leaves the channel at 21% cells, and
detailed placement moves about 2,000 cells out of it, into the pocket
between u_sum2's halo and the channel (48% to 80% cells, 90% after
repair) and against the engines east of it. That is why the channel
reads nearly empty at 30% and at 50% alike, and why at 30% the solve
engines' matrix selection overflowed Metal2 against its east side. At
50% the selection's overflow fell from 38 tracks to 4 and u_snap2's east
end from 19 to 5. Two further runs were dropped. A limit over the pocket
itself emptied it, u_sum2's logic moved into the corner of the sum band
above it (92% cells), and 1,487 tracks overflowed on 860 edges. Releasing
the channel's limit before legalization kept 22% cells in the channel
and 49% in the pocket, but more of the covariance unit's wires between
the bands then took the die's 20 um margin west of the stack, which
overflowed by 98 tracks, nearly all on Metal2 (192 tracks on 147 edges
in all).

The kept settings are those of commit c8ae527 with the flow of b0c9aa4,
and a rebuild from them gave the same final DEF. Global routing::

    [INFO GRT-9010] 71 gcell edges exceed the adjusted capacity by 84 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks, edges)
     - tree stage, setup and hold (ns)
     - final, setup and hold (ns)
     - seen
   * - kept layout, channel at 30%
     - 125, 108
     - +0.100, +0.112
     - +0.249, +0.092
     - before
   * - channel at 50%, u_track one row up, scan_en repaired in shift
     - 84, 71
     - +0.071, +0.086
     - +0.344, +0.102
     - kept
   * - the same with the pocket east of u_sum2 at 50%
     - 1,487, 860
     - -0.797, +0.087
     - not judged
     - dropped
   * - the same with the channel's limit released before legalization
     - 192, 147
     - +0.211, +0.109
     - +0.113, +0.106
     - dropped

The tree stage's figures are on its global routes, worst over func and
shift at the slow corner for setup and the fast one for hold. The final
figures are the routed layout with the flow's extraction, read in one
session for each mode and corner with the committed constraints, worst
over both modes (setup in func at the slow corner). On the kept layout
this reading gives +0.249 and +0.092 ns where the sign-off gave +0.223
and +0.092 ns.

``make sram-hold-report GRADE=s16`` on the final layout, fast corner,
func and shift alike::

    func: sram hold: address worst 0.166 ns at u_covariance.u_sum1.u_macro/A_ADDR[8]
    func: sram hold: control worst 0.165 ns at u_covariance.u_sum1.u_macro/A_MEN
    func: sram hold: data worst 0.156 ns at u_covariance.u_sum1.u_macro/A_DIN[28]

.. list-table::
   :header-rows: 1

   * - hold at the fast corner, flow extraction (ns)
     - kept layout
     - this layout
   * - u_track address, control, data
     - 0.198, 0.243, 0.287
     - 0.226, 0.251, 0.198
   * - u_sum1 address, control, data
     - 0.144, 0.251, 0.210
     - 0.166, 0.165, 0.156
   * - every SRAM, worst
     - 0.144
     - 0.156
   * - scan_en buffers in shift, worst load
     - 241 fF of 300 (80%)
     - 447 fF of 600 (74%)

Open and unchecked:

- The sign-off ran afterwards on this layout, with --record in the
  working build: SIGNOFF PASS arnica_doa_s16, setup +0.268 ns, hold
  +0.096 ns, and the grade's own checks passed 7 of 7, so the layout is
  kept (runs/routed_s16.rst, Kept layout).
- Hold into u_sum1 ends 0.034 to 0.044 ns under the 0.2 ns margin on
  the routed layout, although the tree stage left at least 0.206 ns. Its
  write flops hang on the north-west branch and their wires are long,
  and the extraction reads that branch and those wires 0.1 to 0.2 ns
  faster than the global routes do. ``make sram-hold-report`` fails on
  it, as it does on the kept layout (0.144 ns).
- Global routing still ends with 84 tracks over on 71 edges. They lie in
  the pocket east of u_sum2 (29 tracks on Metal2), in the die's margin
  west of the stack (24 on Metal2) and at u_sum2's north-east corner
  (14 on Metal3). Cell limits moved each of them elsewhere in the runs
  above.
- Besides the four layouts, one placement alone tried the pocket at 85%,
  which global placement left at 40% cells. It was not routed, since
  the legalizer would have emptied it as it did at 50%.
