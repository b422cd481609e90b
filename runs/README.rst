Runs
====

Each row is one run that decided something. Synthesis rows give the
synthesis estimate of slack, layout rows the slow-corner slack at the
stage reached with 5% derates and 0.25 ns setup uncertainty, with ideal
clocks before the clock tree and the built tree after it. Hold is the
worst over both corners unless a corner is named. Area is the standard cell and macro area, and for layout
rows the core area follows in parentheses. The records beside this file
give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - SLOT_CYCLES = 16, first synthesis of the full RTL
     - synthesis
     - -1.14
     -
     -
     -
     -
     - 2.774
     - slot_cycles.rst
   * - SLOT_CYCLES = 12
     - synthesis
     - -0.69
     -
     -
     -
     -
     - 2.764
     - slot_cycles.rst
   * - SLOT_CYCLES = 24
     - synthesis
     - -0.26
     -
     -
     -
     -
     - 2.239
     - slot_cycles.rst
   * - SLOT_CYCLES = 24, flow to detailed placement
     - detailed placement
     - -0.310
     - -3.627
     - -0.645 (before the tree)
     - 0.0996 (global placement)
     - not routed
     - 2.440 (core 4.570)
     - placed_n24.rst
   * - SLOT_CYCLES = 24, clock tree rounds on commit a06bb8e, last round
     - global routing
     - +0.542 (repair estimate)
     - 0.0
     - +0.056
     - none beyond the adjusted capacity
     - not routed
     - 2.44 (core 4.570)
     - clock_tree.rst
   * - SLOT_CYCLES = 24, frozen RTL 831ac40, first routed layout
     - sign-off timing (--only slack,electrical)
     - +0.172
     - 0.0
     - +0.041 (fast corner)
     - none beyond the adjusted capacity
     - 0
     - 2.451 (core 4.531)
     - routed_n24.rst
   * - SLOT_CYCLES = 24, frozen RTL 831ac40, routed with input buffers, whole sign-off
     - sign-off
     - +0.154
     - 0.0
     - +0.054 (fast corner)
     - none beyond the adjusted capacity
     - 0
     - 2.451 (core 4.531)
     - routed_n24.rst
   * - SLOT_CYCLES = 24, frozen RTL 831ac40, output buffers and clock ECO, whole sign-off with --record
     - sign-off (SIGNOFF PASS)
     - +0.162
     - 0.0
     - +0.013 (fast corner)
     - none beyond the adjusted capacity
     - 0
     - 2.451 (core 4.531)
     - routed_n24.rst
   * - SLOT_CYCLES = 24, RTL 08137fb, thirteen chains, SRAM clock pins hung at the tree stage on the placement estimate (3562c6c)
     - routed, clock report
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - closure.rst (skew 0.792 ns slow, fails)
   * - the same, clock window measured on global routes (24dbafd)
     - sign-off timing (--only timing)
     - +0.023
     - 0.0
     - +0.050 (fast corner, both modes)
     - not judged
     - not judged
     - not judged
     - closure.rst
   * - the same, setup repaired to 0.1 ns at the tree stage (f1aa0f0), 6 threads
     - sign-off timing (--only timing)
     - +0.213
     - 0.0
     - +0.050 (fast corner, both modes)
     - 108 tracks over the adjusted capacity on 93 edges, none short
     - not judged
     - not judged
     - closure.rst
   * - clean rebuild of f1aa0f0 (make signoff, 8 threads), base, whole sign-off with --record at 1aba553
     - sign-off (SIGNOFF PASS)
     - +0.213
     - 0.0
     - +0.050 (fast corner, both modes)
     - 108 tracks over the adjusted capacity on 93 edges, none short
     - 0
     - 2.478 (core 4.531)
     - closure.rst
   * - ECO revision on the older base (base0, 831ac40), whole sign-off
     - sign-off (FAIL: rtl, record; the base was older than the RTL)
     - +0.162
     - 0.0
     - +0.013 (fast corner)
     - not judged
     - 0
     - 2.451 (core 4.531)
     - revision.rst
   * - clean rebuild of f1aa0f0, ECO revision, whole sign-off with --record
     - sign-off (SIGNOFF PASS)
     - +0.213 (res_* +1.561 at 4.4 ns)
     - 0.0
     - +0.050 (fast corner, both modes)
     - incremental, on 389 nets
     - 0
     - 2.480 (core 4.531)
     - revision.rst
   * - release build of 8eb7e07 (make signoff, 8 threads), base, whole sign-off with --record
     - sign-off (SIGNOFF PASS)
     - +0.126
     - 0.0
     - +0.074 (fast corner, both modes)
     - 84 tracks over the adjusted capacity on 67 edges, none short
     - 0
     - 2.476 (core 4.531)
     - release_1.1.rst
   * - release build of 8eb7e07, ECO revision, whole sign-off with --record
     - sign-off (SIGNOFF PASS)
     - +0.126 (res_* +1.647 at 4.4 ns)
     - 0.0
     - +0.074 (fast corner, both modes)
     - incremental
     - 0
     - 2.478 (core 4.531)
     - release_1.1.rst
   * - release build of 9ec4bc4 (make signoff, 8 threads), base, whole sign-off with --record
     - sign-off (SIGNOFF PASS)
     - +0.274
     - 0.0
     - +0.043 (fast corner, both modes)
     - 106 tracks over the adjusted capacity on 90 edges, none short (flow log 5_1_grt.log)
     - 0
     - 2.481 (core 4.531)
     - release.rst
   * - release build of 9ec4bc4, ECO revision, whole sign-off with --record
     - sign-off (SIGNOFF PASS)
     - +0.274 (res_* +1.430 at 4.4 ns)
     - 0.0
     - +0.043 (fast corner, both modes)
     - incremental
     - 0
     - 2.483 (core 4.531)
     - release.rst
   * - release build of 9ec4bc4, make release (both configurations with --release, record compared)
     - sign-off (SIGNOFF PASS, 30 and 31 passed)
     - +0.274
     - 0.0
     - +0.043 (fast corner, both modes)
     - as the sign-off rows
     - 0
     - as the sign-off rows
     - release.rst
   * - clean rebuild of 0d66686 (make signoff then make release, 8 threads, one configuration at a time)
     - sign-off (SIGNOFF PASS, 29/30 with --record, 30/31 with --release)
     - +0.274
     - 0.0
     - +0.043 (fast corner, both modes)
     - as the 9ec4bc4 build (final databases byte-identical)
     - 0
     - 2.481 (core 4.531)
     - release.rst
   * - speed grade arnica_doa_s16 (SLOT_CYCLES = 16, RTL 8839804), flow to detailed placement, final settings
     - detailed placement
     - -1.016 (+0.100 at the tree stage)
     - -33.862
     - +0.112 (tree stage, fast corner)
     - 0.0993 (global placement)
     - not routed
     - 3.025 (core 5.746)
     - placed_s16.rst
   * - speed grade arnica_doa_s16, first routed layout, outline frozen
     - sign-off timing (--only slack,electrical; electrical failed)
     - -0.118
     - -0.357
     - +0.077 (fast corner)
     - 933 tracks over the adjusted capacity on 529 edges, none short
     - 0 router violations, DRC not run
     - not recorded
     - routed_s16.rst
   * - speed grade arnica_doa_s16, final settings (ee7b831)
     - sign-off timing (--only slack,electrical, both passed)
     - +0.223
     - 0.0
     - +0.092 (fast corner, both modes)
     - 125 tracks over the adjusted capacity on 108 edges, none short
     - 0 router violations, DRC not run
     - 3.124 (core 5.746)
     - routed_s16.rst
   * - speed grade arnica_doa_s16, whole sign-off with --record in a clean clone (e3f4e99), same layout as ee7b831
     - SIGNOFF PASS, 29 checks, own checks 6 passed
     - +0.223
     - 0.0
     - +0.092 (fast corner, both modes)
     - 125 tracks over the adjusted capacity on 108 edges, none short (open)
     - 0 (DRC and LVS clean)
     - 3.126 (core 5.746)
     - signoff_s16.rst
   * - speed grade's ECO revision on the earlier layout (34d7982, working build), whole sign-off with --record
     - SIGNOFF PASS, 30 checks, own checks 6 passed
     - +0.223 (res_* +0.890 at 4.4 ns)
     - 0.0
     - +0.092 (fast corner, both modes)
     - the grade's routes
     - 0 (DRC and LVS clean)
     - 3.129 (core 5.746)
     - revision_s16.rst
   * - speed grade, channel at 50%, u_track off the gcell line, scan_en repaired in shift (c8ae527 settings, working build), whole sign-off with --record
     - SIGNOFF PASS, 29 checks, own checks 7 passed
     - +0.268
     - 0.0
     - +0.096 (fast corner, both modes)
     - 84 tracks over the adjusted capacity on 71 edges, none short (open)
     - 0 (DRC and LVS clean)
     - 3.134 (core 5.746)
     - placed_s16.rst, routed_s16.rst

   * - base on the APB bridge's reset fix (9b21459), make signoff at 362d586, whole sign-off with --record
     - sign-off (SIGNOFF PASS, 29 checks), own checks 14 passed
     - +0.322
     - 0.0
     - +0.042 (fast corner, both modes)
     - 60 tracks over the adjusted capacity on 59 edges, none short (open)
     - 0 (DRC and LVS clean)
     - 2.499 (core 4.531)
     - reset_crossing.rst
   * - its ECO revision (26b712c), whole sign-off with --record
     - sign-off (SIGNOFF PASS, 30 checks), own checks 6 passed
     - +0.322 (res_* +1.484 at 4.4 ns, flow extraction)
     - 0.0
     - +0.042 (fast corner, both modes)
     - the base's routes
     - 0 (DRC and LVS clean)
     - as the base
     - reset_crossing.rst
   * - speed grade on the bridge fix, upper gated buffers sized up (7f4b3bf), whole sign-off with --record
     - sign-off failed: clocks, a bank leaf's 0.228 ns edge at the typical corner
     - not read
     -
     -
     - 76 tracks over on 72 edges
     - not read
     - not read
     - reset_crossing.rst
   * - speed grade with the bank leaves dealt out again at the tree stage (26b712c), whole sign-off with --record
     - sign-off (SIGNOFF PASS, 29 checks), own checks 13 passed, 1 pending
     - +0.131
     - 0.0
     - +0.087 (fast corner, both modes)
     - 63 tracks over the adjusted capacity on 63 edges, none short (open)
     - 0 (DRC and LVS clean)
     - 3.066 (core 5.746)
     - reset_crossing.rst
   * - its ECO revision (26b712c), whole sign-off with --record
     - sign-off (SIGNOFF PASS, 30 checks), own checks 6 passed
     - +0.131 (res_* +0.937 at 4.4 ns, flow extraction)
     - 0.0
     - +0.087 (fast corner, both modes)
     - the grade's routes
     - 0 (DRC and LVS clean)
     - as the grade
     - reset_crossing.rst
   * - base on the APB request's reset (8b66db8), make signoff in a clean checkout of dadb320
     - sign-off failed: electrical, a scan_en buffer at 356.6 fF in shift; the run was stopped
     - not recorded
     -
     -
     - 55 tracks over on 48 edges
     - not read
     - not read
     - reset_pulse.rst
   * - speed grade on the request reset, make signoff in a clean checkout of a982d2f, whole sign-off with --record
     - sign-off (SIGNOFF PASS, 29 checks), own checks 14 passed, 1 pending
     - +0.279
     - 0.0
     - +0.063 (fast corner, both modes)
     - 1366 tracks over the adjusted capacity on 665 edges, none short (open)
     - 0 (DRC and LVS clean)
     - 3.084 (core 5.746)
     - reset_pulse.rst
   * - base on the request reset with scan_en repaired in shift too, make signoff in a clean checkout of a982d2f, whole sign-off with --record
     - sign-off (SIGNOFF PASS, 29 checks), own checks 16 passed
     - +0.477
     - 0.0
     - +0.036 (fast corner, both modes)
     - 61 tracks over the adjusted capacity on 55 edges, none short (open)
     - 0 (DRC and LVS clean)
     - 2.477 (core 4.531)
     - reset_pulse.rst
   * - the grade's ECO revision on the request reset, make signoff in a clean checkout of a982d2f, whole sign-off with --record
     - sign-off (SIGNOFF PASS, 30 checks), own checks 5 passed, 1 failed (the negative equivalence check's doctoring; 6 passed after 4507a46)
     - +0.279 (res_* +0.695 at 4.4 ns, flow extraction)
     - 0.0
     - +0.063 (fast corner, both modes)
     - the grade's routes
     - 0 (DRC and LVS clean)
     - as the grade
     - reset_pulse.rst
   * - the base's ECO revision on the request reset, make signoff in a clean checkout of a982d2f, whole sign-off with --record
     - sign-off (SIGNOFF PASS, 30 checks), own checks 6 passed
     - +0.477 (res_* +1.570 at 4.4 ns, flow extraction)
     - 0.0
     - +0.036 (fast corner, both modes)
     - the base's routes
     - 0 (DRC and LVS clean)
     - as the base
     - reset_pulse.rst
   * - the four configurations again, make signoff in a clean checkout of 4507a46, whole sign-off with --record
     - sign-off (SIGNOFF PASS in all four), own checks all passed, the grade's sram-hold-check pending
     - as the a982d2f rows
     -
     - as the a982d2f rows
     - the same layouts, byte for byte
     - 0 (DRC and LVS clean)
     - as the a982d2f rows
     - reset_pulse.rst
