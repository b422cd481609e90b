ECO revision
============

On the re-signed base
---------------------

``make signoff`` built the revision on the thirteen-chain base in a
fresh checkout of commit f1aa0f0 with an empty build folder, and signed
it off with signoff/arnica_doa_eco.toml at commit 1aba553 (which changes
only the base's configuration)::

    [INFO FLW-0971] result pins on Metal2 at a pitch of 7.462 um from x 2155.85 um, the free edge starting at 2014.61 um
    [INFO FLW-0973] 268 cells added, 390 nets changed
    [INFO FLW-0974] 53072 fill cells lifted, 52425 put back
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, at the revision's 4.4 ns
     - revision
   * - worst res_* setup, slow corner (flow's report)
     - +2.684 ns (res_data[0])
     - +1.540 ns (res_data[4])
   * - worst res_* setup, slow corner (sign-off's extraction)
     -
     - +1.561 ns (res_data[4])
   * - worst res_* hold, fast corner (sign-off's extraction)
     -
     - +0.417 ns (res_data[58])
   * - block setup and hold, both modes
     - +0.213 ns, +0.050 ns
     - +0.213 ns, +0.050 ns
   * - clk insertion and skew, slow and fast
     - 2.162 / 0.330 ns, 0.977 / 0.162 ns
     - the same

The comparison with the base (``make revision-compare``) found the 1,400
clock cells and 7,700 clock sinks unchanged both ways, the macros and
the 282 other pins in place, and 268 logic cells added with none
removed, resized or moved. Fill gave way where the chains went: 537
fill cells removed, 94 added and 110 re-placed at another width (fill is
not counted against the cap of 1,000). Each of the four doctored copies
failed the comparison as it must::

    revision-compare-negative: resized fails as it must: difference: clock cell clkbuf_leaf_0__000449_ resized from sg13g2_buf_16 to sg13g2_buf_8
    revision-compare-negative: removed fails as it must: difference: clock cell sram_clock_trim123719 (sg13g2_buf_2) is not in the revision's clock network
    revision-compare-negative: moved fails as it must: difference: clock cell clkbuf_leaf_0__000449_ moved from 1992000 1073520 R0 to 1992960 1073520 R0
    revision-compare-negative: leaf fails as it must: difference: clock sink snap_data_q\[0\]$_DFF_P_/CLK is driven by clknet_leaf_0__000449_, not clknet_leaf_9_clk_sw_2

The sign-off's frozen check against the base's final DEF counted 268
cells added and 389 nets rerouted, with ports, logic, clock tree,
outline, pins, pin order and placement otherwise unchanged. Every chain
shifts at its stitched length in the revision's netlist.

.. image:: arnica_doa_revision_se.png
   :width: 600

The south-east corner of the revision in the release 2.0 build of commit
b7fbabd (runs/release.rst, Release 2.0). Its base is the base of release
1.2, which is newer than the one above, so the counts differ. The 278 cells that the base's final DEF does not hold are red,
and every one of them is a chain buffer on a res_* net. The res_* nets
are traced from each pin back through buffers to the result register.
The 343 whose wires differ from the base's are dark blue. They are the
65 pin nets and the net into each new buffer. The two that keep the
base's wires run between the base's own buffers and are light blue.
Those 67 buffers are orange. The new pins are black squares on the
south edge, and the old ones are open squares on the east edge. Every
other cell is grey, and fill is left out.

The picture was drawn by scripts/revision_picture.py, the recipe of
``make revision-picture``, from that build's final DEFs::

    $PYTHON_EXE scripts/revision_picture.py --lef <the technology, cell and SRAM LEFs> \
      --run /var/cache/arnica_doa_r20/revision --def /var/cache/arnica_doa_r20/revision/results/6_final.def \
      --base-def /var/cache/arnica_doa_r20/flow/eco/results/6_final.def --output runs/arnica_doa_revision_se.png
    revision picture: 278 cells added (0 off the res_* nets), 345 res_* nets (343 rerouted) through 345 buffers (67 of the base), 65 pins, 0 macros in x 2128 to 2665 um, y -5 to 760 um -> runs/arnica_doa_revision_se.png

It was run directly because the make target first brings the revision up
to date, which would have built it again inside the release build
folder, since the revision script has changed after that build
(runs/revision_s16.rst, Stops on a bad free edge).

The trial on the older base
---------------------------


This is the trial of the ECO revision (``doc/revision.rst``) on a copy of
the routed base made from the frozen RTL at commit 831ac40, with eight
scan chains, which was signed off with SIGNOFF PASS
(``routed_n24.rst``). The base's functional and shift constraints of that
layout (commit 187d16e) stood in for the current ones, which name
thirteen chains, and the revision's constraints were generated from
them. The run was::

    make -f Makefile -f flow/revision.mk revision THREADS=4 REVISION_BASE=build/base0/eco/results \
      REVISION_BASE_SDC=<func SDC of 187d16e> REVISION_SDC=<its revision SDC>

The whole revision, the flow's final report and the GDS took under two
minutes on four threads.

What moved
~~~~~~~~~~

The 65 result pins went from the east edge (Metal3, y 257.62 to 735.16)
to the south edge (Metal2, x 2,155.84 to 2,633.44, res_valid eastmost).
Each result net got a chain of five sg13g2_buf_4 from the buffer at its
old pin, west and then south to its new pin, about 710 to 790 um of
route. Repair on the chains alone took out 59 buffers that the paths did
not need and sized the rest down to sg13g2_buf_1, which left 266
buffers: four on 59 nets and five on 6. Detailed placement moved them by
at most 9.1 um, and routing ended clean::

    [INFO FLW-0971] result pins on Metal2 at a pitch of 7.462 um from x 2155.85 um, the free edge starting at 2014.61 um
    [INFO FLW-0973] 266 cells added, 390 nets changed
    [INFO FLW-0974] 51948 fill cells lifted, 51287 put back
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Output paths
~~~~~~~~~~~~

Both columns are timed against the revision's 4.4 ns budgets, before on
the base's wires and pins, after on the revision's, each with its own
extraction by the flow (``build/revision/reports/ports_*.rpt``):

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow corner, before (ns)
     - after (ns)
     - hold, fast corner, before (ns)
     - after (ns)
   * - res_*
     - +2.608 (res_data[6])
     - +1.446 (res_data[3])
     - +0.120 (res_data[5])
     - +0.443 (res_data[13])
   * - snap_*
     - +2.292 (snap_group[0])
     - +2.292
     - +0.122 (snap_data[41])
     - +0.122

The worst result path after the change, at the slow corner::

    2.080 ^ u_result.res_data[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
    2.657 ^ u_result.res_data[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
    2.884 ^ output10220/X (sg13g2_buf_1)
    3.102 ^ revision_res_data3_1/X (sg13g2_buf_1)
    3.422 ^ revision_res_data3_2/X (sg13g2_buf_1)
    3.705 ^ revision_res_data3_3/X (sg13g2_buf_1)
    3.939 ^ revision_res_data3_4/X (sg13g2_buf_1)
    4.175 ^ revision_res_data3_5/X (sg13g2_buf_1)
    4.176 ^ res_data[3] (out)
    5.622   data required time
    1.446   slack (MET)

The chain of the longest route takes 1.29 ns from the old output buffer
to the pin, of the 3.683 ns that the budget leaves.

Comparison with the base
~~~~~~~~~~~~~~~~~~~~~~~~

``make revision-compare`` passed, and each of the four doctored copies
failed it (``make revision-compare-negative``)::

    compare: 1345 clock cells, 7700 clock sinks, 266 logic cells changed (266 added, 0 removed, 0 resized, 0 moved), fill 113 added and 532 removed
    compare: PASS
    resized fails as it must: difference: clock cell clkbuf_leaf_0__000449_ resized from sg13g2_buf_16 to sg13g2_buf_8
    removed fails as it must: difference: clock cell sram_clock0_delay123794 (sg13g2_buf_2) is not in the revision's clock network
    moved fails as it must: difference: clock cell clkbuf_leaf_0__000449_ moved from 1752000 1175580 MX to 1752960 1175580 MX
    leaf fails as it must: difference: clock sink snap_data_q\[0\]$_DFF_P_/CLK is driven by clknet_leaf_0__000449_, not clknet_leaf_0_clk_sw_2

.. list-table::
   :header-rows: 1

   * - cells
     - added
     - removed
     - resized
     - moved
   * - logic (all 266 are chain buffers, sg13g2_buf_1)
     - 266
     - 0
     - 0
     - 0
   * - fill
     - 113
     - 532
     - 129
     - 0
   * - decap, tap
     - 0
     - 0
     - 0
     - 0

The 129 resized fill cells are lifted ones whose place the gap filling
took again under the same name with another width. The clock network
holds 1,345 buffers, delay cells, inverters and clock gates, and 7,700
sinks, the eleven SRAM clock pins among them.

Clock tree
~~~~~~~~~~

The clock report on the revision's DEF and SPEF
(``make revision-clock``) gave the same figures as on the base, within
2.7 ns of insertion delay and 0.6 ns of skew::

    slow: clock clk sinks 7622 insertion 2.240 ns at u_covariance.u_sum1.read_data[6]$_DFFE_PP_/CLK, earliest 1.700 ns at u_covariance.u_sum0.u_macro/B_CLK, skew 0.540 ns
    slow: clock pclk sinks 71 insertion 0.531 ns, skew 0.002 ns
    fast: clock clk sinks 7622 insertion 0.995 ns, earliest 0.761 ns at u_covariance.u_sum0.u_macro/B_CLK, skew 0.234 ns
    fast: clock pclk sinks 71 insertion 0.240 ns, skew 0.001 ns

Sign-off
~~~~~~~~

``signoff run signoff/arnica_doa_eco.toml -j 4 --out build/revision/signoff``,
with ``-D base=build/base0`` and the two constraint files of 187d16e
given by ``-D func_sdc`` and ``-D shift_sdc``, took 59 minutes::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    pass output_setup/func/slow_1p08V_125C: 1.5108 ns (at least 0), u_result.res_data[3]$_DFFE_PP0P_/Q to res_data[3]
    FAIL  rtl          5 of 6 items passed
    ERROR record       0 of 1 items passed, 0 s
    figures: cells_added=266 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=371
    SIGNOFF FAIL arnica_doa_eco (not signed off): 29 passed; failed: rtl, record; not applicable: rebuilt, levels, faults

Setup slack was +0.162 ns at the slow corner and hold +0.013 ns at the
fast corner in the functional mode, as in the base, since the worst paths
are inside the block. Routing, antenna, DRC, LVS, IR drop (0.076%),
clocks (skew 0.295 ns over registers), electrical and the gate-level
benches passed.

What failed or is unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- rtl fails on 59 registers of the reciprocal and track units, because
  the trial's base was built from 831ac40 and the RTL has changed in
  doa_recip.sv and doa_track.sv since then. It is expected to pass only
  on a base built from the current RTL; equiv, which compares with the
  base's own synthesized netlist, passed.
- The project's equivalence check (``make revision-equivalence``, run with
  the RTL of 831ac40 in place of the current files) ended with no verdict
  (exit 2) after its 900 s on four threads: the search for a register
  relation used up its share at 767 s with 156 reference registers
  without a partner, and the synthesis stages, which now come from the
  thirteen-chain netlist, could not be read as hints because scan_in has
  another width. This is the same outcome as the base's own check on the
  placed netlist, and it counts as a failure. The sign-off's equiv check
  proves the revision's netlist equal to the base's synthesized one.
- record fails because runs/signoff.csv has no row for arnica_doa_eco.
  It needs a run with --record on the new base.
- The revision has not yet run on the base with thirteen chains, so the
  committed constraints (generated from the current functional
  constraints) are untried on a layout.
