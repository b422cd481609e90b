ECO revision of the speed grade
===============================

Revision of the gated grade
---------------------------

With the register-bank clock gates (runs/power_s16.rst, Gated grade) the
revision was built again by ``make revision GRADE=s16 THREADS=4`` from
the gated grade's final layout in the working build, with the same script
and free edge::

    [INFO FLW-0971] result pins on Metal2 at a pitch of 9.201 um from x 2372.48 um, the free edge starting at 1670.16 um
    [INFO FLW-0973] 390 cells added, 455 nets changed
    [INFO FLW-0974] 81693 fill cells lifted, 80756 put back
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``make signoff-revision GRADE=s16`` (``signoff run
signoff/arnica_doa_s16_eco.toml -j 7 --record``) ended ``SIGNOFF PASS
arnica_doa_s16_eco: 30 passed`` in 2,274 s at a machine peak of 39.8 GB,
beside other jobs. Its setup and hold are the gated grade's (+0.375 ns
and +0.059 ns), at 113.86 mW and a static drop of 0.077% (0.92 mV).

.. list-table::
   :header-rows: 1

   * - figure
     - revision of release 2.0
     - revision of the gated grade
   * - cells added (at most 1,000)
     - 338
     - 390
   * - res_* setup and hold at 4.4 ns (ns)
     - +0.891 and +0.512
     - +0.923 and +0.619
   * - snap_* setup and hold (ns)
     - +2.160 and +0.206
     - +1.792 and +0.120
   * - clock cells compared both ways, clock sinks
     - 1,961 and 10,769
     - 3,458 (7 unit gates, 2,013 bank gates) and 12,782
   * - clk insertion delay and skew, slow and fast (ns)
     - 2.259 and 0.316, 1.030 and 0.150
     - 2.580 and 0.357, 1.151 and 0.140
   * - power at the workload (mW)
     - 133.56
     - 113.86

``make revision-compare GRADE=s16`` passed both ways, with every clock
buffer, inverter and gate, the 2,013 bank gates and their 1,044 copies
among them, and the driving net of every clock sink the same in the
revision and the grade::

    compare: 3458 clock cells, 12782 clock sinks, 390 logic cells changed (390 added, 0 removed, 0 resized, 0 moved), fill 133 added and 780 removed
    compare: PASS

``make revision-compare-negative GRADE=s16`` now writes a fifth doctored
copy on the gated grade, a copied bank gate moved by two sites, and all
five fail the comparison::

    revision-compare-negative: gate fails as it must: difference: clock cell clockgate$_100_leaf4 moved from 432960 1270080 R0 to 433920 1270080 R0

``make revision-clock GRADE=s16`` reads the grade's own figures above,
and ``make scan-shift-revision GRADE=s16`` shifts every chain of the
revision's netlist at its stitched length (889 or 890 flops, and 71 on
the pclk chain). The south-east picture in What moved is drawn from
this revision, with its 390 buffers and the res_* nets apart.

The sections below are of the revision of release 2.0.

The grade's revision was built by ``make revision GRADE=s16 THREADS=4``
from the grade's final layout (channel at 50% cells, u_track raised off
the gcell line, scan_en repaired in shift; runs/placed_s16.rst) with
flow/revision.tcl, the script of the base's revision, and the grade's
free edge at x 1,650 of the core (doc/revision.rst, Speed grade)::

    [INFO FLW-0971] result pins on Metal2 at a pitch of 9.201 um from x 2372.48 um, the free edge starting at 1670.16 um
    [INFO FLW-0973] 338 cells added, 455 nets changed
    [INFO FLW-0974] 77248 fill cells lifted, 76423 put back
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

In the release 2.0 build (runs/release.rst, Release 2.0) the revision
was rebuilt byte-identical from an empty build folder and signed off
with signoff/arnica_doa_s16_eco.toml and --record, and every own check of
the revision passed::

    SIGNOFF PASS arnica_doa_s16_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    arnica_doa_s16_eco: 6 passed, 0 pending, 0 failed

Its sign-off setup and hold are the grade's (+0.268 ns and +0.096 ns at
120 MHz, both modes), at 133.56 mW and a static drop of 0.102%
(1.22 mV). The frozen check against the grade's final DEF passed with
the 65 result pins excepted. The same revision built on the grade's
earlier layout had signed off too (30 checks, runs/README.rst).

What moved
----------

The 65 result pins went from the east edge (Metal3, y 258.46 to 847.30)
to the south edge (Metal2, centres x 2,372.32 to 2,961.28, res_data[0]
westmost and res_valid eastmost, 4.64 um inside the core's east edge).
The pitch is the one the pins had on the east edge, 9.201 um on this
layout. The plan's 9.14 um was the pitch on the grade's earlier layout,
where u_track and u_table stood one row lower. Each result net got a
chain of six sg13g2_buf_4 from the buffer at its old pin, about 820 to
830 um of route, and repair on the chains alone took out 52 of them and
sized the rest down to sg13g2_buf_1, which left 338 buffers. The output
flops and the base's output buffers stayed where they were.

.. image:: arnica_doa_s16_revision_se.png
   :width: 600

The south-east corner of the revision of the gated grade, drawn by
``make revision-picture GRADE=s16`` in the working build (scripts/revision_picture.py)::

    revision picture: 390 cells added (0 off the res_* nets), 595 res_* nets (458 rerouted) through 595 buffers (205 of the base), 65 pins, 0 macros in x 2347 to 2994 um, y -5 to 876 um -> runs/arnica_doa_s16_revision_se.png

The cells that the grade's final DEF does not hold are red, and every
one of them is a chain buffer on a res_* net. The res_* nets are traced
from each pin back through buffers to the result register. Those whose
wires differ from the grade's are dark blue, and those that keep the
grade's wires run between the grade's own buffers and are light blue.
Those buffers are orange. The new pins are black squares on the south
edge, and the old ones are open squares on the east edge. Every other
cell is grey, and fill is left out.

The picture of the revision of release 2.0, drawn by the same script
from that build's final DEFs, counted 338 cells added and 564 res_* nets
(403 rerouted) through 564 buffers (226 of the base)::

    $PYTHON_EXE scripts/revision_picture.py --lef <the technology, cell and SRAM LEFs> \
      --run /var/cache/arnica_doa_r20/s16/revision --def /var/cache/arnica_doa_r20/s16/revision/results/6_final.def \
      --base-def /var/cache/arnica_doa_r20/s16/flow/eco/results/6_final.def --output runs/arnica_doa_s16_revision_se.png

It was run directly because the make target first brings the revision up
to date. The script of the revision has changed since that build (Stops
on a bad free edge, below), so the target would have built the revision
again inside the release build folder. The target itself ran with
GRADE=s16 from a work folder that links the release build's results and
holds a current stamp, and gave the same counts.

Output paths
------------

Both columns are timed against the revision's 4.4 ns budgets at the slow
corner (setup) and the fast corner (hold), before on the grade's wires
and pins, after on the revision's, each with the flow's extraction
(``build/s16/revision/reports/ports_*.rpt``):

.. list-table::
   :header-rows: 1

   * - ports
     - setup before (ns)
     - setup after (ns)
     - hold before (ns)
     - hold after (ns)
   * - res_*
     - +2.278 (res_data[50])
     - +0.891 (res_data[49])
     - +0.232 (res_data[31])
     - +0.512 (res_valid)
   * - snap_*
     - +2.160 (snap_group[4])
     - +2.160
     - +0.206 (snap_valid)
     - +0.206

The worst result path after the change, at the slow corner::

    2.063 ^ u_result.res_data[49]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
    2.671 ^ u_result.res_data[49]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
    2.971 ^ output14219/X (sg13g2_buf_1)
    3.119 ^ hold47830/X (sg13g2_buf_1)
    3.349 ^ revision_res_data49_1/X (sg13g2_buf_1)
    ...
    4.739 ^ revision_res_data49_6/X (sg13g2_buf_1)
    4.739 ^ res_data[49] (out)
    5.630   data required time
    0.891   slack (MET)

A hold buffer that the grade's flow had put on this net and the chain
take 1.77 ns from the old output buffer to the pin.

Comparison with the grade
-------------------------

``make revision-compare GRADE=s16`` passed, and each doctored copy failed
it (``make revision-compare-negative GRADE=s16``)::

    compare: 1961 clock cells, 10769 clock sinks, 338 logic cells changed (338 added, 0 removed, 0 resized, 0 moved), fill 128 added and 676 removed
    compare: PASS
    revision-compare-negative: resized fails as it must: difference: clock cell clkbuf_leaf_0__000449_ resized from sg13g2_buf_4 to sg13g2_buf_8
    revision-compare-negative: removed fails as it must: difference: clock cell sram_clock_trim236594 (sg13g2_buf_2) is not in the revision's clock network
    revision-compare-negative: moved fails as it must: difference: clock cell clkbuf_leaf_0__000449_ moved from 2728800 359100 MX to 2729760 359100 MX
    revision-compare-negative: leaf fails as it must: difference: clock sink snap_data_q\[0\]$_DFF_P_/CLK is driven by clknet_leaf_0__000449_, not clknet_leaf_15_clk_sw_2

No clock buffer, inverter or clock gate was added, removed, resized or
moved, every clock sink (the eleven SRAM clock pins included) is on the
same net both ways, and the macros and the other 282 pins (supply pins included) are in place.
Fill is counted apart: 128 fill cells added and 676 removed where the
chains went. The 338 logic cells are far under the cap of 1,000.

The revision's final netlist was proved equal to the grade's RTL in two
steps, through the grade's synthesized netlist (``make
revision-equivalence GRADE=s16``), and both faulty copies of it failed
the second step (``make revision-equivalence-negative GRADE=s16``)::

    equivalence: RTL to the synthesized netlist exit 0, the synthesized netlist to build/s16/revision/netlist/6_final.v exit 0
    revision-equivalence-negative: gate fails as it must: difference PASS NOT-EQUIVALENT (exit 1), 1 point differs, u_root.g_engine[0].u_engine.g_lane[1].operand_q[5]$_DFFE_PP_:data, suspect cell _165334_ (sg13g2_nor2_1)
    revision-equivalence-negative: inverter fails as it must: difference PASS NOT-EQUIVALENT (exit 1), 1 point differs, u_root.g_engine[0].u_engine.phase[0]$_DFFE_PP1P_:data, suspect cell u_root.g_engine[0].u_engine.phase[0]$_DFFE_PP1P_ (sg13g2_sdfbbp_1)

The clock report on the revision's DEF and SPEF (``make revision-clock
GRADE=s16``), at every sink with the SRAM clock pins::

    slow: clock clk on revision (6_final.def, 6_final.spef): sinks 10689 insertion 2.259 ns, earliest 1.942 ns at u_covariance.u_sum2.u_macro/A_CLK, skew 0.316 ns
    fast: clock clk on revision (6_final.def, 6_final.spef): sinks 10689 insertion 1.030 ns, earliest 0.880 ns at u_covariance.u_sum2.u_macro/A_CLK, skew 0.150 ns
    slow: clock pclk: insertion 0.662 ns, skew 0.004 ns; fast: 0.293 ns, 0.002 ns

These are the grade's own figures, since the tree is unchanged. Every
chain shifts at its stitched length (twelve of 889 or 890 flops and
the pclk chain of 71) in the revision's netlist (``make
scan-shift-revision GRADE=s16``).

Stops on a bad free edge
------------------------

The script's stop at the free edge was seen to fire on a bad setting:
with REVISION_FREE_X at 2,400 um it ended with ``[ERROR FLW-0970] the
result pins would start at x 2376.29 um, west of the free edge at
2420.16 um`` (on the grade's earlier layout).

The stop at the die's centre line compared the first pin with the line.
The pins start 879 um east of it on this layout, and no setting moves
them, so that stop could not fire. With REVISION_FREE_X at 1,400 um,
which puts the free edge 73 um west of the centre line, the script ran
to the end in 40 s with exit 0 and 338 cells added, as at 1,650 um. The stop
now compares the free edge with the centre line, before the pins are
checked against the free edge. Since the pins start east of the free
edge, they still stay east of the centre line.

Each case was run on the release 2.0 build's final database of the grade,
directly and with the environment that ``make revision GRADE=s16`` sets.
REVISION_FREE_X was changed for each case, and the outputs went to a
work folder (``$work``), not to a build folder::

    REVISION_FREE_X=1400 BASE_DB=/var/cache/arnica_doa_r20/s16/flow/eco/results/6_final.odb \
      BASE_SPEF=/var/cache/arnica_doa_r20/s16/flow/eco/results/6_final.spef \
      REVISION_DB=$work/6_1_fill.odb REVISION_SDC_OUT=$work/6_1_fill.sdc REVISION_SDC=constraints/arnica_doa_eco_func.sdc \
      SLOW_LIBS=... FAST_LIBS=... BUFFER_CELL=sg13g2_buf_4 BUFFER_SPACING=200 HOLD_SLACK_MARGIN=0.05 \
      MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
      PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 DESIGN_DIR=$PWD/flow \
      "$PNR_EXE" -threads 4 -exit flow/revision.tcl

.. list-table::
   :header-rows: 1

   * - REVISION_FREE_X
     - free edge (die x)
     - script of b7fbabd
     - script now
   * - 1,400 um
     - 1,420.16 um
     - runs to the end, exit 0
     - FLW-0975, exit 1 after 6 s
   * - 1,650 um (the grade's)
     - 1,670.16 um
     - the release build's revision
     - runs to the end, 6_1_fill.odb and .sdc byte-identical to the release build's
   * - 2,400 um
     - 2,420.16 um
     - FLW-0970 (earlier layout)
     - FLW-0970, exit 1 after 6 s

The base's revision, run the same way from the base's final database of
that build without REVISION_FREE_X (free edge at x 2,014.61 um), also
gave that build's 6_1_fill.odb and .sdc byte for byte, in 16 s.

The two stops with the script now::

    [ERROR FLW-0975] the free edge at x 1420.16 um lies west of the die's centre line at 1493.04 um
    Error: revision.tcl, 59 FLW-0975

    [ERROR FLW-0970] the result pins would start at x 2372.48 um, west of the free edge at 2420.16 um
    Error: revision.tcl, 63 FLW-0970

The run of the script of b7fbabd at 1,400 um gave::

    [INFO FLW-0971] result pins on Metal2 at a pitch of 9.201 um from x 2372.48 um, the free edge starting at 1420.16 um
    [INFO FLW-0973] 338 cells added, 455 nets changed
    [INFO FLW-0974] 77248 fill cells lifted, 76423 put back

Grade's revision against the base's revision
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base's revision (release 1.2 build)
     - grade's revision
   * - die
     - 2,657.12 by 1,773.92 um
     - 2,985.76 by 1,990.48 um
   * - result pins on the south edge, pitch
     - x 2,155.84 to 2,633.44 um, 7.462 um
     - x 2,372.32 to 2,961.28 um, 9.201 um
   * - new routes, old output buffer to pin
     - about 700 to 820 um
     - 819 to 831 um
   * - logic cells added (chain buffers), removed, resized, moved
     - 278, 0, 0, 0
     - 338, 0, 0, 0
   * - worst res_* setup and hold at 4.4 ns (flow's extraction)
     - +1.430 ns, +0.414 ns
     - +0.891 ns, +0.512 ns
   * - worst snap_* setup and hold at 4.4 ns (flow's extraction)
     - +2.229 ns, +0.049 ns
     - +2.160 ns, +0.206 ns
   * - clk insertion and skew, slow corner (clock report)
     - 2.310 ns, 0.392 ns
     - 2.259 ns, 0.316 ns
   * - sign-off setup and hold, power, static drop
     - +0.274 ns, +0.043 ns, 93.59 mW, 0.097%
     - +0.268 ns, +0.096 ns, 133.56 mW, 0.102%
