Closure of the base
===================

The first signed-off layout (runs/routed_n24.rst, sources of 9ac9de4)
left two project checks open and several weaknesses. This record covers
their fixes and the clean rebuild that signs the base off again, with
the ECO revision built on it. Every figure of the rebuild comes from
``make signoff`` run in a fresh checkout of commit f1aa0f0 with an empty
build folder, on 8 threads (sign-off at -j 7, both configurations side
by side).

Changes
-------

.. list-table::
   :header-rows: 1

   * - item
     - before (first signed-off layout)
     - after (clean rebuild of f1aa0f0)
     - commits
   * - locked limits
     - no goal on the die area
     - copied again, lock check passes, die area 4,706,114 um2 against the goal of 4,706,200
     - c24fb9b
   * - outline
     - derived from each netlist
     - fixed in flow/outline.tcl, die 2,656.96 by 1,771.24 um, core 2,616.96 by 1,731.24 um; the floorplan check fails on any other figure
     - 6a1319e
   * - scan chains
     - eight ports, seven clk chains of 1,082 to 1,087 flops
     - thirteen ports, twelve clk chains of 634 or 635 flops and a pclk chain of 71; floorplan and scan check passes, every chain shifts at its stitched length in the routed netlist
     - 112bbaa, ff8bd36, 6a1319e, fc21793
   * - scan_en in shift
     - held at 1 by case analysis
     - timed as an input of clk and pclk (-add_delay), hold repaired in shift at the tree stage beside func
     - ff8bd36, 2e56b45
   * - clock skew at every sink, slow corner
     - 0.654 ns at the tree stage, 0.540 ns after a post-route clock ECO
     - 0.330 ns from the tree stage itself (insertion 2.162 ns); fast corner 0.162 ns
     - 2e56b45, 0e9087c, 3562c6c
   * - worst hold
     - +0.013 ns (fast, u_sum1 address, after the clock ECO)
     - +0.050 ns (fast, func and shift)
     - 0e9087c, f1aa0f0
   * - worst setup
     - +0.162 ns
     - +0.213 ns (slow, func)
     - f1aa0f0
   * - port buffer naming
     - net and instance of one name, renamed by the post-route step
     - named apart at the tree stage, and a net left with its port's name is renamed there too
     - 2e56b45, c234019
   * - doa_recip(0)
     - undefined
     - (32767, 0) in the specification, the model and the RTL; 384 zero pivots checked in the first_repeat run
     - 7a83c19, 8834a43, deaecba, fc63d13
   * - repeat of a group's first snapshot
     - read track words never written
     - every repeat takes empty tracks; first_repeat run with a four-state check of every result word and probes on the repeat's seeds
     - 7a83c19, 08137fb, deaecba, fc63d13
   * - mutant survivors
     - Horner clamp bit, table enable, track and covariance gate enables
     - the Horner clamp bit is killed by a new group in close_roots; the other three are argued equivalent in runs/bench.rst (written arguments; the sign-off's own proofs of them ended undecided)
     - 2be4ee4, 8e94faf
   * - equivalence of the placed netlist
     - no verdict in 900 s
     - still no verdict; three attempts in runs/equivalence.rst, row equivalence_placed stays open
     - 12088c0, f8f248b

Tree stage
----------

The SRAM clock pins are now hung at the tree stage, before any timing
repair, so hold is repaired against the final clock. Three runs of the
tree stage decided its form. Each row is routed and judged on the
sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - run
     - clk skew slow (ns)
     - setup (ns)
     - hold (ns)
     - result
   * - SRAM pins hung on the placement estimate (3562c6c)
     - 0.792
     - not judged
     - not judged
     - fails the clock report: the estimate placed one branch of 300 flops 0.17 ns early and one SRAM wire 0.46 ns late
   * - window measured on global routes, early SRAM pins lifted by trim buffers (24dbafd)
     - 0.357
     - +0.023
     - +0.050
     - passes, with little setup margin
   * - the same with setup repaired to 0.1 ns (f1aa0f0, 6 threads)
     - not measured
     - +0.213
     - +0.050
     - chosen; the 8-thread rebuild gave the same slack to 0.1 ps and a skew of 0.330 ns

The repair at the tree stage times func and shift together, so the hold
buffers of the newly timed scan_en paths cannot take func setup slack.
The SRAM clock pins lead the flops' mean by 0.13 to 0.24 ns at the slow
corner, short of the planned 0.35 ns, because the skew window lifts the
earliest of them. The SRAM read and address paths still pass.

Two faults of the rebuild before the last one were found by the sign-off
and fixed at their cause (c234019): a hold buffer of the shift repair
drove the net scan_out[11], which kept the port's name once the output
buffer took the port, so the netlist reader saw a loop and two drivers
through scan_out[11]; and with scan_en timed in shift, the reset pins
meet 845 flops past the synchronizers in that mode, which a crossing
entry now states, with the interface's rule that both resets stay high
while shifting.

scan_en tree
------------

``make scan-enable-report`` on the rebuilt base, shift mode, slow corner:

::

    scan_en tree: 1344 buffers and inverters, 0 of them hold delay cells, 7700 sinks
    scan_en to clock gate test enable: 7 pins, delay from the port 3.980 to 4.964 ns, worst slew 0.509 ns
    scan_en to scan flop SE: 7682 pins, delay from the port 0.625 to 6.772 ns, worst slew 1.709 ns
    scan_en to u_covariance.u_sum1.u_macro/A_MEN: delay from the port 5.085 to 5.677 ns, hold slack 4.671 ns
    scan_en to u_window.u_snap1.u_macro/A_MEN: delay from the port 4.090 to 4.522 ns, hold slack 3.707 ns

The eleven MEN pins are reached through the gates that hold the memory
enables low while shifting, 4.09 to 5.68 ns after the port, with 3.71
to 4.67 ns of hold slack at the slow corner and 1.50 to 1.85 ns at the
fast one. Every path fits the 40 ns shift cycle.

Worst paths
-----------

From the sign-off's timing reports of the rebuilt base:

::

    func, slow corner, setup
    Startpoint: u_root.g_engine[0].u_engine.busy$_DFFE_PP0P_
    Endpoint: u_root.g_engine[0].u_engine.g_lane[0].re_a_q[12]$_DFFE_PP_
                                            9.6359   data arrival time
                                            9.8484   data required time
                                            0.2126   slack (MET)

    func, fast corner, hold
    Startpoint: u_regs.tbl_write_data[7]$_DFFE_PP_
    Endpoint: u_angle.start_table_end[1]$_DFFE_PP_
                                            0.9615   data arrival time
                                            0.9117   data required time
                                            0.0497   slack (MET)

Hold into u_sum1's address pins, the thin path of the first layout, is
no longer among the worst.

The clean rebuild
-----------------

``make signoff`` ran in a fresh checkout of commit f1aa0f0 with an empty
build folder, on 8 threads, sign-off at -j 7 with both configurations
side by side. Its base sign-off failed on one item and was run again at
commit 1aba553, which drops the base's [frozen] table (the ECO stage now
passes the routed block on unchanged, and the sign-off refuses a start
that is the final layout itself); the layout was not rebuilt, since no
input of any stage changed. The views and the own checks were then run
by their make targets in the same checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 26 s
     - 91,450 cells in the flow's count, 7,682 registers
   * - flow to the base's GDS (tree stage 145 s, global route 21 s)
     - 4 min 20 s
     - routed with 0 violations
   * - ECO revision to its GDS
     - 68 s
     - 268 buffers, routed with 0 violations
   * - sign-off of the base, f1aa0f0
     - 39 min
     - SIGNOFF FAIL: frozen (start is the final layout itself), 29 other checks passed
   * - sign-off of the ECO revision, f1aa0f0
     - 39 min
     - SIGNOFF PASS arnica_doa_eco: 30 passed
   * - sign-off of the base, 1aba553
     - 42 min
     - SIGNOFF PASS arnica_doa: 29 passed; frozen not applicable
   * - views of both revisions
     - 6 min
     - every read-back check passed
   * - own checks of the base
     - 16 min
     - 6 of 6 passed; the equivalence step ended with no verdict at 899 s and reported it as open
   * - own checks of the revision
     - 16 min
     - 4 of 5 passed; revision-equivalence ended with no verdict at 897 s

The revision's equivalence check had no pending row then, so it failed;
it now stands open as equivalence_revision, and make signoff counts an
open check apart from a passed one (commits e271a48 and 87efc40, which
came after the rebuild and were not run through it again).

::

    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    base: clock-report-base passed in 27 s
    base: scan-shift passed in 35 s
    base: xcheck passed in 0 s
    base: bench passed in 12 s
    base: check-floorplan passed in 2 s
    base: equivalence passed in 899 s
    revision: revision-compare passed in 6 s
    revision: revision-compare-negative passed in 29 s
    revision: revision-clock passed in 42 s
    revision: scan-shift-revision passed in 50 s
    revision: revision-equivalence FAILED in 897 s

The floorplan check measured 52.84% utilization on the fixed outline.

The release bars were applied to both configurations at commit 9f6c4cc
(``signoff run --release``, -j 6 and -j 7 side by side, about 45
minutes). Every check passed but the record, because that commit still
held the first layout's figures in runs/signoff.csv::

    SIGNOFF FAIL arnica_doa_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL arnica_doa (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Applied again at commit d87adfb, whose runs/signoff.csv holds the
rebuild's figures, the base passed the release bars::

    SIGNOFF PASS arnica_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision passed them at the same commit::

    SIGNOFF PASS arnica_doa_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 is commit d87adfb.


Open and unchecked
------------------

- The project's equivalence check of the placed netlist and of the
  revision's netlist still ends with no verdict (rows equivalence_placed
  and equivalence_revision, runs/equivalence.rst). The sign-off's equiv
  and rtl checks pass on both revisions; its rtl check rests 1,438 of
  25,244 compare points (the angle unit's multiplier registers among
  them) on 20,000 random cycles rather than a proof.
- CI was not timed again in a fresh clone, since its equivalence step
  still does not prove (runs/ci.rst keeps the last time).
- The three equivalent mutants rest on written arguments, not on a
  formal proof.
