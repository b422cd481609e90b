Reset crossings of the APB bridge
=================================

Each half of the APB bridge was held in reset by both resets. u_apb
took pclk_presetn & pclk_rst_n and u_regs clk_rst_n & clk_presetn, and
each reset synchronizer asserts its output at once, so the reset of the
other domain cleared a half's handshake registers between edges of its
own clock. Registers of that half that the other reset does not clear
sampled them with no synchronizer between. In the pclk half,
u_acknowledge and bridge_request fell with rst_n while waiting,
apb_pready, apb_pslverr and apb_prdata took finish and start from them.
With rst_n inside the setup window of the pclk edge that ends a read,
apb_pready could rise while waiting stayed high, and the first transfer
after the reset then waited for an acknowledge that no request would
bring. In the clk half, presetn cleared u_request, bridge_acknowledge
and tbl_request, which steer the configuration registers, the counters
and the angle unit's table request. At the clk edge where the angle unit
takes a table read, pending could rise while pending_write and
pending_address kept the last write's values, so an entry that was never
addressed could be written. Zero-delay simulation of the block cannot
show either case, and the block's reset runs passed.

Fix
---

Commit 9b21459 resets each half by its own domain's reset alone
(doc/design_review.rst, case 47):

- The pclk half is reset by presetn. It learns of rst_n only through
  u_domain_reset, as before, and withdraws bridge_request while that
  synchronizer shows the clk domain in reset.
- The clk half is reset by rst_n. It learns of presetn only as a
  withdrawn request through u_request, which now resets high, so that a
  request raised before the clk domain's reset is never served.
- A table access whose request is withdrawn runs to tbl_done but is not
  acknowledged, so the angle unit never holds two accesses and a request
  raised after the withdrawal gets an access of its own.
- bridge_read_data and bridge_error have no reset, and the clk half takes
  the table access's write flag from its own copy.
- u_preset_clk has no reader left and is removed.

The project bench passed all 11 runs of the base and all 12 of the
grade on the fixed RTL. One figure of the interface moved: a transfer
that rst_n meets now ends normally when its apb_pready is due at one of
the first two rising pclk edges after rst_n falls, because the pclk half
learns of the reset only through its synchronizer (doc/interface.rst,
Where requests meet).

Bench
-----

tb/bridge_reset_tb.sv holds two copies of the block with the same
clocks and stimulus. In each trial one copy takes rst_n (presetn) 30 ps
before an edge of pclk (clk) and the other 30 ps after it. Just after the
edge the bench compares every register of the sampling half between the
copies: all of u_apb for rst_n, and u_regs, the angle unit's table port
and u_table's registers for presetn. The table port's inputs, the
macro's pins and the enables of all seven unit clock gates are compared
at the edge itself. Only the synchronizers' first stages are left out. A
register that the reset clears holds its reset value in both copies, so
a difference means that an input changed inside the window. The trials
are reads and writes of ORDER, GAIN and TABLE_END, a read of ACCEPTED, a
write of OVERRUN, and a table read and a table write, each with the
window before every edge from the setup cycle to a few edges after
apb_pready, at four phases between the clocks. After each window the
bench checks the documented outcome: the edge at which the transfer ends,
the first access after the recovery, the table entries not addressed and
the configuration either old or whole new.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - make bench-reset-crossing, fixed RTL
     - pass, 1168 trials, 1128 windows, 41,184 comparisons, in 4.9 s
   * - make bench-reset-crossing GRADE=s16
     - pass, 1216 trials, 1176 windows
   * - the bench on the RTL before 9b21459 (the two registers that the fix adds taken off its lists)
     - 496 failures, first u_apb.apb_pready after rst_n before pclk edge 3 of an ORDER read, then u_apb.waiting, u_angle.pending after presetn before the clk edge that takes a table read, u_angle.u_clock_gate.enable, u_regs.order_fraction, alpha, beta, table_end, overrun and the table request's address, data and flag
   * - make bench-reset-crossing-negative
     - each of four faulty copies fails with the register named: the acknowledge synchronizer also cleared by rst_n (u_apb.apb_pready), the read data cleared by rst_n (u_apb.apb_prdata), u_regs also reset by the presetn pin (u_angle.pending), and the whole pclk half held in reset by rst_n (the outcome check of apb_pready)

Layouts
-------

The new netlists differ from release 2.1's: the base has 91,830 cells in
the sign-off's count against 91,424, with the same 7,684 registers, and
the grade 123,507 with its 10,751 registers. Both grades were laid out
again with ``make eco`` on 8 threads. The base's flow is unchanged, and
it closed at the first layout. The grade took three:

- The first layout read 2.740 ns of insertion delay at u_covariance's
  flops at the slow corner, against the limit of 2.7 ns. Its deepest
  gated trees, u_covariance's and u_track's, began with two sg13g2_buf_8
  levels at 0.07 to 0.15 ns edges on the placement estimate.
- Commit 7f4b3bf sizes every such buffer above the leaves of a gated
  tree up to sg13g2_buf_16 (CLOCK_GATE_TREE_EDGE, eleven cells). The
  routed tree read 2.697 ns, but the grade's sign-off failed its clocks
  check: one leaf of u_solve's threshold register, dealt out within
  24 um after global placement, had been pulled apart to 270 um by
  detailed placement in the dense engine core, and its gate drove 55 fF
  with a 0.228 ns edge at the typical corner against 0.15 ns (nine pins
  over). The grade revision's sign-off, then running, was stopped.
- Commit 26b712c deals every bank out again by location at the tree
  stage, on the legal placement. The second dealing found 568 banks (the
  enable repair splits banks) in 1,934 leaves, and the tree came out
  faster as well::

      [INFO FLW-0937] 568 register banks, 7083 flops in 1934 leaves, 57 gates copied and 180 removed, 2392 flops moved to another gate of their bank
      [INFO FLW-0946] clk_gate5_2: flops 2.619 ns on average, 0 buffers added
      [INFO FLW-0947] global routes: clk sinks from 2.279 ns at u_window.u_snap1.u_macro/A_CLK to 2.889 ns at u_covariance.solve_fb[176]$_DFFE_PP_/CLK, skew 0.611 ns

  The sign-off's clocks, slack and electrical checks passed on it in a
  trial clone before the whole sign-off (setup +0.131 ns, hold
  +0.087 ns).

Each change was made in a trial clone and then rebuilt in the working
build, which gave the trial's final DEF byte for byte. The base's flow
files changed with them, with the new steps switched off, and a rebuild
of the base gave its final DEF byte for byte as signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 2.1
     - base, now
     - grade, release 2.1
     - grade, now
   * - global routing, end (first pass), tracks over on edges
     - 87 on 79 (106 on 90)
     - 60 on 59 (79 on 71)
     - 566 on 353 (625 on 384)
     - 63 on 63 (70 on 69)
   * - clk insertion and skew, slow corner (make clock-report-base)
     - 2.310 and 0.392 ns
     - 2.239 and 0.383 ns
     - 2.580 and 0.357 ns
     - 2.593 and 0.323 ns
   * - clk insertion and skew, fast corner
     - 1.019 and 0.175 ns
     - 1.010 and 0.187 ns
     - 1.151 and 0.140 ns
     - 1.172 and 0.148 ns
   * - flops' mean clock arrival and SRAM lead before it, slow corner
     -
     -
     - 2.446 ns, -0.004 to 0.222 ns
     - 2.414 ns, 0.015 to 0.108 ns
   * - SRAM hold at the fast corner (make sram-hold-report, margin 0.2 ns)
     -
     -
     - 0.156 ns at u_sum1 A_WEN
     - 0.148 ns at u_sum0 A_ADDR[8], four pins under 0.2 ns
   * - bank gates in the layout, worst enable setup at the slow corner
     -
     -
     - 2,013; +1.550 ns unit gate, +1.860 ns bank gate
     - 1,934; +1.643 ns unit gate, +1.811 ns bank gate
   * - scan chains
     - 634 or 635 flops in twelve clk chains, 71 on pclk
     - the same
     - 889 or 890, 71 on pclk
     - the same
   * - ECO revision, res_* setup and hold at 4.4 ns (flow extraction)
     - +1.430 and +0.414 ns
     - +1.484 and +0.413 ns
     - +0.923 and +0.619 ns
     - +0.937 and +0.602 ns
   * - router violations after detailed routing
     - 0
     - 0
     - 0
     - 0

Sign-off
--------

All runs were made in one working build on 8 threads (the sign-off on
7 jobs), one sign-off at a time. The base was signed off by ``make
signoff`` at commit 362d586; its final DEF (sha256 bee407be...) stayed
byte-identical through the later flow changes, which were rebuilt and
compared. The other three were signed off at commit 26b712c by the
targets that make signoff runs, followed by ``make views`` for both
grades and every own check.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - wall time
     - machine peak
     - setup, hold
     - power at the workload
     - static drop
   * - arnica_doa
     - SIGNOFF PASS, 29 passed
     - 1,448 s
     - 24.8 GB
     - +0.322, +0.042 ns
     - 97.67 mW
     - 0.084% (1.00 mV)
   * - arnica_doa_eco
     - SIGNOFF PASS, 30 passed
     - 1,403 s
     - 27.1 GB
     - +0.322, +0.042 ns
     - 97.69 mW
     - 0.084% (1.00 mV)
   * - arnica_doa_s16
     - SIGNOFF PASS, 29 passed
     - 1,873 s
     - 33.1 GB
     - +0.131, +0.087 ns
     - 115.42 mW
     - 0.102% (1.23 mV)
   * - arnica_doa_s16_eco
     - SIGNOFF PASS, 30 passed
     - 2,168 s
     - 38.7 GB
     - +0.131, +0.087 ns
     - 115.47 mW
     - 0.102% (1.23 mV)

Each run passed DRC (590 rules, no marker) and LVS (13 of 13), and wrote
its figures to runs/signoff.csv, which is committed from this build. The
own checks ended::

    base: 14 passed, 0 pending, 0 failed
    revision: 6 passed, 0 pending, 0 failed
    arnica_doa_s16: 13 passed, 1 pending, 0 failed
    arnica_doa_s16_eco: 6 passed, 0 pending, 0 failed

The pending check is the grade's sram-hold-check (s16_sram_hold_margin).
The revisions added 263 buffers to the base and 390 to the grade and
changed nothing else (make revision-compare: 1,668 and 3,596 clock cells
identical both ways).

Runs that failed on the way, each left in build/signoff/memory.tsv or
stopped by hand:

- The base revision's first sign-off failed its lock item, because the
  reset-crossing targets had been appended to tb/bench.mk, a locked file.
  The targets moved to tests/checks.mk (58ec79c) and the run was stopped
  and made again.
- The grade's first sign-off (layout of 7f4b3bf) failed its clocks check
  on the spread leaf above (1,763 s, 33.7 GB), and the grade revision's
  run behind it was stopped.
- The grade revision's revision-equivalence-negative failed at first:
  its doctored copy looked for the set flop of phase[0] in u_root's
  engine 0, which this synthesis of the grade keeps in engine 1 alone.
  tests/equivalence/doctor.py now takes the first engine that has one,
  and the check passed, refusing both copies; the base's two negative
  proofs were run again with it and passed.

The sign-off's coverage of the locked bench leaves out two lines and a
branch of rtl/doa_regs.sv (99.86% of lines, 99.48% of branches in the
base), the marking of a table access whose request presetn withdraws.
The bench never withdraws a request. bench-reset-crossing reaches that
branch 240 times, counted with a copy of doa_regs.sv that prints in it.
The mutant check draws the three survivors that runs/bench.rst argues,
now numbered 18, 97 and 102 in the base and 18, 99 and 104 in the grade.

Not done: ``make release`` on these layouts, a fresh clone with an empty
build folder for the whole of make signoff, and any fix of the open rows
of signoff/pending. scripts/power_breakdown.py stops on the grade's new
sign-off run with a division by zero in its bank count, so the power by
unit of the current layouts was not made.
