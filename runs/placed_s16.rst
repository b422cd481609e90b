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
