Sign-off of the speed grade arnica_doa_s16
==========================================

The grade was signed off in a fresh clone of main with an empty build
folder, on the same machine and in the same sitting as the base and its
revision. The clone was made at commit 7ae37db, which ran the base's
half of make signoff (the base's layout, the revision, both sign-off
runs, the views and both sets of own checks, 00:35 to 02:10 on
2026-12-24), and was then brought to commit e3f4e99, which adds the
grade's final flow settings and records and changes no file that the
base reads, for the grade's half (``make eco GRADE=s16``,
``make signoff-grade GRADE=s16`` and ``make checks-grade GRADE=s16``,
02:22 to 03:01). Both halves are the steps of ``make signoff``, one
configuration at a time. The base's final database and DEF came out
byte-identical (cmp) to a build of commit 226c1cb, made before the
grade's flow changes, and the base's and revision's --record runs wrote
their rows of runs/signoff.csv back unchanged.

::

    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base: 12 passed, 0 pending, 0 failed
    revision: 5 passed, 0 pending, 0 failed
    arnica_doa_s16: 6 passed, 0 pending, 0 failed

The grade's own checks: the clock report at every sink with the SRAM
clock pins, at both corners, the scan shift through every chain of the
routed netlist, the four-state start, the floorplan and scan check, and
the proof of the placed and the final netlists against the RTL (the
first step in parts). The static drop is the sign-off's ir check.

The base's synthesized netlists did not move. The RTL of release 1.2
(commit 9ec4bc4) is that of commit cb7f540, whose synthesis at
SLOT_CYCLES = 24 gave the flat netlist sha256 bc935bff08db1e76... and
the hierarchical one 507849d5ed540bb8... Each of the grade's RTL
changes (8c81ea3, a1d895b, 8839804) was synthesized for the base before
it was committed and gave both files byte for byte, and so did the clean
clone above.

Uninterrupted make signoff at commit 1405ee2
--------------------------------------------

``make signoff`` then ran once, whole, in a second fresh clone at commit
1405ee2 with an empty build folder, from 03:23 on 2026-12-24, with
nothing else on the machine: the base's layout and revision, the
grade's layout, and the three sign-off runs one after the other, with
the views and the three sets of own checks after them. All three
configurations passed with --record and wrote runs/signoff.csv back
unchanged::

    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - part of make signoff (8 threads, sign-off at -j 7)
     - wall time
     - machine's used memory at the peak
   * - synthesis and layouts of the base, the revision and the grade
     - about 18 min
     - not sampled
   * - sign-off of arnica_doa
     - 1,312 s
     - 25.0 GB
   * - sign-off of arnica_doa_eco
     - 1,563 s
     - 26.6 GB
   * - sign-off of arnica_doa_s16
     - 2,283 s
     - 36.1 GB
   * - the three sign-off runs, start of the first to end of the last
     - 1 h 26 min
     - 36.1 GB

The views and every own check followed, and make signoff ended with
exit 0 after 6,279 s (1 h 45 min)::

    base: 12 passed, 0 pending, 0 failed
    revision: 5 passed, 0 pending, 0 failed
    arnica_doa_s16: 6 passed, 0 pending, 0 failed

The grade's run needs 36.1 GB of the machine's 47.2 GB, so no two of
the three configurations may run side by side.

From the grade's sign-off report::

    PASS  bench        16 of 16 items passed, 11 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  gatesim      24 of 24 items passed, 614 s
    PASS  slack        39 of 39 items passed, 678 s
    PASS  lvs          13 of 13 items passed, 1616 s
    PASS  ir           2 of 2 items passed, 1681 s
        note: static, with ideal supplies: VDD at the 507 points of power.sources; VSS at the 507 points of power.sources
    PASS  drc          3 of 3 items passed, 1832 s
    PASS  rtl          7 of 7 items passed, 1868 s
    figures: bench_cycles_per_snapshot=16 bench_latency_cycles=90 synth_cells=1.3681e+05 die_area_um2=5.9431e+06
      power_mw=133.31 setup_slack_ns=0.22263 hold_slack_ns=0.092176

The grade against the base
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (arnica_doa)
     - speed grade (arnica_doa_s16)
   * - cycles per snapshot, latency
     - 24, 90
     - 16, 90
   * - synthesized cells, registers
     - 91,424, 7,684
     - 136,811, 10,751
   * - placed cells (fill and diodes apart)
     - 103,496
     - 154,980
   * - die (um), starting utilization
     - 2,656.96 by 1,771.24, 52.70%
     - 2,985.76 by 1,990.48, 52.59%
   * - scan chains, pattern load at 25 MHz
     - 12 of 634 or 635 flops and 71, 25.4 us
     - 12 of 889 or 890 flops and 71, 35.6 us
   * - setup slack, slow corner
     - +0.274 ns
     - +0.223 ns, at u_sum1's read data into the covariance unit
   * - hold slack, fast corner
     - +0.043 ns, scan hops into SCD pins between clock subtrees
     - +0.092 ns, a scan hop into snap_data_q
   * - insertion delay and skew at every sink, slow corner
     - 2.310 ns, 0.392 ns
     - 2.185 ns, 0.227 ns
   * - insertion delay and skew at every sink, fast corner
     - 1.019 ns, 0.175 ns
     - 0.989 ns, 0.106 ns
   * - power at the workload
     - 93.57 mW
     - 133.31 mW
   * - static drop, worst rail
     - 0.097% (1.16 mV)
     - 0.096% (1.15 mV), 507 feed points a net
   * - signal wire length
     - 5,642 mm
     - 9,093 mm
   * - global routing over the adjusted capacity
     - 106 tracks on 90 edges
     - 125 tracks on 108 edges (open, signoff/pending)
   * - router and DRC violations, LVS
     - 0, 0, 13 of 13
     - 0, 0, 13 of 13
   * - sign-off run (wall time, -j 6 or 7)
     - 1,537 s
     - 1,882 s
   * - machine's used memory at the run's peak
     - 32.5 GB
     - 36.2 GB
   * - layout, make eco
     - 238 s
     - 272 s

The memory figures are the machine's used memory sampled every 5 s by
scripts/peak_memory.sh (build/signoff/memory.tsv) while each sign-off
ran, with other work beside it: the grade's layout runs during the
base's, and a second sign-off run of the grade during the revision's
(33.4 GB, 1,878 s), so each configuration alone needs no more than its
figure. The grade's run had the machine nearly to itself. The 47 GB
machine holds any one of them.

The grade's setup and hold margins against the base: setup is 0.051 ns
thinner, on the covariance unit's sum read, whose wires cross the larger
west stack, and hold is 0.049 ns thicker, since the stitch keeps every
chain's hops within one clock subtree where it can (2 of 10,269 hops
cross, against 1,297 of 7,622 in the base) and the scan data pins get a
hold margin of their own (runs/routed_s16.rst).

Open
----

These figures are of the grade's earlier layout. Release 2.0 keeps a
later one (runs/routed_s16.rst, Kept layout), with its ECO revision,
outline goal, views and release bars (runs/release.rst, Release 2.0).

- Global routing of the earlier layout ended with 125 tracks over the
  adjusted capacity on 108 edges, none short; the kept layout ends with
  84 on 71, still against a target of none before detailed routing
  (signoff/pending, runs/placed_s16.rst). Detailed routing ends with no
  violation in both.
