Routed layout of the speed grade arnica_doa_s16
===============================================

The grade's netlist (RTL of commit 8839804) was taken through the whole
flow on eight threads with ``make eco GRADE=s16``: floorplan, placement,
scan stitch, the clock tree with repair in both modes, global and
detailed routing, fill and the GDS, which the ECO stage passes on to
build/s16/flow/eco/results. The outline was frozen at the first routed
layout (doc/floorplan.rst, Speed grade arnica_doa_s16), and every routed
run below has that outline.

Kept layout
-----------

The layout kept for the grade, and the start of its ECO revision, is the
one with the channel east of the west stack at 50% cells, u_track one
row higher, clear of the router's gcell line, and the scan_en tree
repaired in shift (runs/placed_s16.rst, Overflow, SRAM hold and the
scan_en tree; settings of commit c8ae527). Its sign-off ran in the
working build with --record (commit e271454 holds its row of
runs/signoff.csv)::

    SIGNOFF PASS arnica_doa_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    arnica_doa_s16: 7 passed, 0 pending, 0 failed

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - kept layout
     - earlier layout (the tables below)
   * - setup slack, func, slow corner
     - +0.268 ns
     - +0.223 ns
   * - hold slack, fast corner, both modes
     - +0.096 ns
     - +0.092 ns
   * - clk latency and skew at the registers
     - 2.163 ns, 0.227 ns
     - 2.119 ns, 0.236 ns
   * - placed cells, utilization
     - 155,504, 54.55%
     - 155,214, 54.41%
   * - signal wire, vias
     - 9,110 mm, 1,186,363
     - 9,093 mm, 1,182,678
   * - power at the workload, static drop
     - 133.51 mW, 0.102% (1.22 mV)
     - 133.31 mW, 0.096%
   * - global routing (end of the stage)
     - 84 tracks over the adjusted capacity on 71 edges, none short
     - 125 tracks on 108 edges, none short
   * - DRC markers, LVS, router violations
     - 0, 13 of 13, 0
     - 0, 13 of 13, 0

The rest of this record is of the earlier layout, which release 2.0
does not keep.

Earlier layout
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - floorplan and placement
     - 28 s
     - 1.3 GB
   * - clock tree and repair
     - 2 min 2 s
     - 4.1 GB
   * - global routing and repair
     - 46 s
     - 2.0 GB
   * - detailed routing
     - 14 s
     - 2.1 GB
   * - fill, GDS and reports
     - 29 s
     - 1.5 GB
   * - the whole of make eco GRADE=s16
     - 4 min 13 s
     - 4.1 GB

.. list-table::
   :header-rows: 1

   * - figure
     - grade
     - base
   * - cells (without fill and diodes)
     - 154,980
     - 103,496
   * - utilization (cells and macros over the core)
     - 54.39%
     - 54.74%
   * - signal wire
     - 9,093 mm, 1,182,678 vias
     - 5,642 mm, 798,974 vias
   * - global routing
     - 125 tracks over the adjusted capacity on 108 edges, none short
     - 106 tracks on 90 edges, none short
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

Sign-off timing
---------------

``signoff run signoff/arnica_doa_s16.toml --only slack,electrical -j 4
--out build/s16/signoff/slack`` on the final layout (items 472 s)::

    PASS  electrical   19 of 19 items passed, 471 s
    PASS  slack        39 of 39 items passed, 472 s
    figures: period_ns=8.333 setup_slack_ns=0.22263 hold_slack_ns=0.092176
    SIGNOFF PARTIAL arnica_doa_s16 (not signed off): 2 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - figure
     - grade
     - base (release 1.2)
   * - setup slack, slow corner, func
     - +0.223 ns, u_sum1's read data (u_covariance.u_sum1.read_data[17])
     - +0.274 ns
   * - hold slack, fast corner
     - +0.092 ns, a scan hop into snap_data_q[29], func and shift
     - +0.043 ns, scan hops between clock subtrees

Clock tree
----------

``make clock-report GRADE=s16`` on the final layout and the flow's
extraction (``CLOCK_STAGE=eco CLOCK_DESIGN=...6_final.def
CLOCK_PARASITICS=...6_final.spef``), every sink of each clock::

    slow: clock clk sinks 10689 insertion 2.185 ns at u_root.g_engine[0].u_engine.g_lane[1].acc_im[29]$_DFF_P_/CLK, earliest 1.959 ns at u_result.res_data[47]$_DFFE_PP0P_/CLK, skew 0.227 ns (0.413 ns from early to late) CLOCK PASS
    slow: clock pclk sinks 71 insertion 0.611 ns ... skew 0.006 ns (0.063 ns from early to late) CLOCK PASS
    fast: clock clk sinks 10689 insertion 0.989 ns at u_covariance.old_part[2][16]$_DFF_P_/CLK, earliest 0.884 ns at u_result.res_data[47]$_DFFE_PP0P_/CLK, skew 0.106 ns (0.190 ns from early to late) CLOCK PASS
    fast: clock pclk sinks 71 insertion 0.278 ns ... skew 0.003 ns (0.029 ns from early to late) CLOCK PASS

On its default stage, the tree stage's DEF with placement estimates,
the same report reads 2.853 ns and 0.442 ns at the slow corner and
1.659 ns and 0.422 ns at the fast one, and fails its insertion limit.
The estimate from a DEF reads the tree's long wires slower than the
flow's estimate on its own database (the trunk's end at 0.621 ns against
0.528 ns in the first tree), so it reads high, and it read the base's
tree stage alike at 3.042 ns and 0.695 ns against 2.247 ns routed.

The first tree, built by the base's method, came out at 3.18 ns on the
global routes (3.90 ns by the clock report on the placement estimate of
the DEF), above 2.55 ns, so its trunk was redesigned before routing.
Nine in ten flops lie behind the seven clock gates, and each gate hung
on a quadrant branch that ran out to its quadrant's centroid and back:
the root unit's gate, about 450 um from the trunk's end, was reached at
1.45 ns, and the trees behind the gates took 1.0 to 1.4 ns more. These
trees were built on the first netlist (RTL of commit 8c81ea3).

.. list-table::
   :header-rows: 1

   * - tree
     - latest sink, global routes (ns)
     - skew, global routes (ns)
   * - base's method, gates on the quadrant branches
     - 3.179
     - 0.425
   * - gates fed from the trunk's end, branches of one length
     - 2.765
     - 0.426
   * - gates moved to their flops' centroids, branches of one length
     - 2.764
     - 0.425
   * - each gate's branch as long as its own distance
     - 2.570
     - 0.410

The last form was kept (doc/floorplan.rst, Clocking of the grade). Its
first sign-off found the trunk's end driving 11 branches against the
kit's fanout limit of 8, so the quadrant branches now share one buffer
there. The routed trees since then:

.. list-table::
   :header-rows: 1

   * - routed run
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - first routed layout
     - 2.436
     - 0.264
     - 1.086
     - 0.112
   * - quadrant buffer, setup margin 0.25 ns
     - 2.467
     - 0.349
     - 1.148
     - 0.204
   * - SRAM hold 0.2 ns, setup margin 0.35 ns
     - 2.263
     - 0.310
     - 1.021
     - 0.135
   * - slew margin 50% (final)
     - 2.185
     - 0.227
     - 0.989
     - 0.106

Scan
----

The twelve clk chains hold 889 or 890 flops and the pclk chain 71, and
``make scan-shift GRADE=s16`` on the final netlist found every chain at
its stitched length::

    SCAN chain 0 length 889 PASS
    SCAN chain 11 length 890 PASS
    SCAN chain 12 length 71 PASS
    SCAN PASS

The stitch keeps hops within one clock subtree (2 of 10,269 direct hops
change subtree), and the tree stage gave 122 scan data pins a delay cell
for the 0.15 ns margin. The base's worst hold path, a scan hop between
two gated trees, is no longer among the worst: the grade's worst hold is
a hop into a top-level input register, at +0.092 ns.

Runs that decided the settings
------------------------------

Each routed run changed what the sign-off of the run before it had
found. The sign-off's setup and hold are worst over both modes and
corners.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - electrical
     - cause found, fix in the next run
   * - first routed layout
     - -0.118
     - +0.077
     - 8 of 19 items failed
     - trunk end fanout 11 in every mode and corner; a scan_en repair buffer at 308.6 fF against 300; scan_en meeting a gate at the pin; the solve engine's step selection, a nand4_1 driving 65 fF at 1.05 ns
   * - quadrant buffer, scan_en port buffer, capacitance margin 10%, setup margin 0.25 ns
     - +0.004
     - +0.029
     - passed
     - hold into u_table's data pins, repaired to 0.1 ns on the global routes, read 0.029 ns
   * - SRAM hold margin 0.2 ns, setup margin 0.35 ns
     - -0.130
     - +0.040
     - passed
     - the same selection, its nand4_1 at 89 fF and a 1.6 ns edge, 0.22 ns slower at sign-off than in the flow's extraction
   * - slew margin 50% (edges within 1.25 ns)
     - +0.223
     - +0.092
     - passed
     - kept

The repair at the tree stage times the layout on estimates that read
this selection's long, weakly driven wires far better than the
sign-off's extraction at its slow RC corner, and a higher setup margin
alone did not reach it. Keeping every edge within half the library's
limit made repair buffer or size these wires and closed the gap.

Open and unchecked
------------------

- Global routing ends with 125 tracks over the adjusted capacity on 108
  edges, all with free tracks and none short (runs/placed_s16.rst).
- The margins are thin against placement noise: a run with the channel
  east of the west stack at 50% cells met setup by 0.183 ns but missed
  hold into u_track's address by 0.005 ns, and two buffers that the
  tree stage's repair put on scan_en reached 335.9 fF against 300 in
  shift, past the capacitance margin, which binds only repair_design
  (runs/placed_s16.rst).
- Only the sign-off's slack and electrical checks ran on this layout;
  the whole sign-off has not been run.
- The SRAM clock pins lead the flops' mean by 0.00 to 0.11 ns at the
  slow corner, short of the planned 0.35 ns, because the skew window
  lifts them, as in the base.
