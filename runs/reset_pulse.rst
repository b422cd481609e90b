Short rst_n pulses at the APB bridge
====================================

The pclk half of the APB bridge learns of rst_n through two
synchronizers in series (u_reset_pclk, then u_domain_reset), so
domain_reset_seen rises only at the second rising pclk edge after rst_n
falls. A transfer whose setup cycle ended at one of the first two edges
still raised bridge_request. One edge after domain_reset_seen rose, the
pclk half withdrew the request and ended the transfer with apb_pslverr,
as the interface says. After a pulse shorter than about 23 ns, however,
the clk half had already left reset and seen the request low before it
rose, so it served it. The write landed, and bridge_acknowledge, still
high when the next transfer began, ended that transfer two cycles after
its setup cycle with the withdrawn request's read data and no error. The
RTL before commit 9b21459 held the request in reset with rst_n and did
not show this, and zero-delay simulation of the whole block with long
resets cannot show it either.

Fix
---

Commit 8b66db8 gives bridge_request a reset of its own
(doc/design_review.rst, case 48):

- presetn, or rst_n through u_reset_pclk and two further pclk stages
  (request_release), clears it. It is cleared at once when rst_n falls
  and released two pclk edges after u_reset_pclk releases, by which edge
  domain_reset_seen is high whatever the phase of the pulse. Every
  transfer taken since rst_n fell has then raised no request and ends
  through fail, and a request that the clk half serves after its reset
  is one that the pclk half does not fail.
- u_domain_reset has no reset. Cleared by presetn, it missed a fall of
  rst_n that presetn overlapped, and a transfer held by request_release
  would then never end.
- scan_mode keeps the request's reset on presetn alone while the chains
  shift.

No register of the pclk half samples bridge_request, so the rule of
case 47 still holds: rst_n changes no signal that a register of the pclk
half samples without a synchronizer. The figures of the interface do not
move. Its row for rst_n during a transfer now says exactly when a table
write that ends with apb_pslverr has landed: only if rst_n fell after the
clk edge at which the table macro took the write, three clk cycles
before the acknowledge (doc/interface.rst, Where requests meet).

Bench
-----

tb/reset_pulse_tb.sv drives rst_n pulses of nine widths from 1.5 to
40 ns, falling in 0.5 ns steps from 70 ns before to 170 ns after the
setup edge of a write of GAIN, ORDER or a table entry, at ten pclk phases
over a clk period. The cycle after the write ends sets up a read of ID
(half of the trials) or of the written word, and a read-back follows
once the clk domain has recovered. The bench checks each transfer's
outcome and cycle count against doc/interface.rst and that a write which
ended with apb_pslverr changed nothing, the table write taken before
rst_n fell apart. An order section holds both resets low from power-up
or asserts them in either order, releases them in either order with
eight gaps and six phases, and uses the bus at once.

.. list-table::
   :header-rows: 1

   * - RTL
     - make bench-reset-pulse, base and grade alike
   * - 7fb2a73, before the fix
     - 19,179 failures in 12,246 of 259,770 pulse trials and 3 of 289 order trials, in 14 kinds, first ``GAIN write then ID read, phase 0.13 ns, rst_n low from P0-19.8 ns for 1.5 ns, set up at P3, apb_pready after 2 cycles, apb_pslverr 0, apb_prdata 00000000, expected 41444f41``
   * - request reset by rst_n only while u_reset_pclk is asserted (a trial, not committed)
     - the pulse sweep passes, 9 order trials fail: presetn released 14 to 47 ns before rst_n, u_domain_reset then still in reset and late, a request withdrawn but served
   * - 8b66db8
     - passes, 259,770 pulse trials and 289 order trials

make bench-reset-pulse-negative runs the bench on two faulty copies of
doa_apb.sv. With the request reset by presetn alone it fails with ``GAIN
write landed`` (the original fault), and with u_domain_reset cleared by
presetn with ``ID read after the resets: no apb_pready``. Both benches
of the bridge, their negatives and the APB unit bench pass on the fixed
RTL in both grades. The bench has no snapshot traffic, so table accesses
never wait behind the angle unit's lookups, and a read that was due but
ended with apb_pslverr at the documented cycle passes, since reads have
no undisturbed reference.

Layouts
-------

Both grades were synthesized and laid out again, first with the flow unchanged,
and both ECO revisions rebuilt on the new databases by the same scripts.
A working build and the clean checkout of the sign-off below gave the
same final DEF for all four, byte for byte (sha256 3c0d533e base,
5f66b0cb base revision, fbd83537 grade, 2bd68fdf grade revision).

The first sign-off of the base's new layout failed its electrical check
in shift: a sg13g2_buf_1 that timing repair had put on scan_en
(rebuffer10420) drove 356.6 fF at the slow corner and 324.9 fF at the
typical one, against 300 fF. The flow's repair_design runs in func, where
scan_en is held at 0 and its net is left alone. Commit a982d2f gives the
base the speed grade's setting that repairs that net in shift too
(SHIFT_REPAIR_DESIGN, flow/arnica_doa.mk); the worst cell of the base's
scan_en tree then drives 226.1 fF (make scan-enable-report). That run was
stopped once the failure showed, and its layout is not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - base, bridge fix
     - base, now
     - grade, bridge fix
     - grade, now
   * - global routing, end (first pass), tracks over on edges
     - 60 on 59 (79 on 71)
     - 61 on 55 (89 on 76)
     - 63 on 63 (70 on 69)
     - 1366 on 665 (1460 on 630)
   * - clk insertion and skew, slow corner (make clock-report-base)
     - 2.239 and 0.383 ns
     - 2.204 and 0.411 ns
     - 2.593 and 0.323 ns
     - 2.599 and 0.375 ns
   * - clk insertion and skew, fast corner
     - 1.010 and 0.187 ns
     - 0.975 and 0.181 ns
     - 1.172 and 0.148 ns
     - 1.154 and 0.144 ns
   * - latest clk sink on the global routes at the tree stage
     -
     -
     - 2.889 ns
     - 2.934 ns
   * - flops' mean clock arrival and SRAM lead before it, slow corner
     -
     -
     - 2.414 ns, 0.015 to 0.108 ns
     - 2.445 ns, -0.040 to 0.221 ns
   * - SRAM hold at the fast corner (make sram-hold-report, margin 0.2 ns)
     -
     -
     - 0.148 ns at u_sum0 A_ADDR[8], four pins under 0.2 ns
     - 0.164 ns at u_sum1 B_ADDR[2], three pins under 0.2 ns
   * - bank gates in the layout, worst enable setup at the slow corner
     -
     -
     - 1,934; +1.643 ns unit gate, +1.811 ns bank gate
     - 1,903; +1.324 ns unit gate, +1.779 ns bank gate
   * - scan chains
     - 634 or 635 flops in twelve clk chains, 71 on pclk
     - the same, 73 on pclk
     - 889 or 890, 71 on pclk
     - the same, 73 on pclk
   * - ECO revision, cells added
     - 263
     - 265
     - 390
     - 346
   * - ECO revision, res_* setup and hold at 4.4 ns (flow extraction)
     - +1.484 and +0.413 ns
     - +1.570 and +0.433 ns
     - +0.937 and +0.602 ns
     - +0.695 and +0.558 ns
   * - router violations after detailed routing
     - 0
     - 0
     - 0
     - 0

The grade's global-route overflow rose twentyfold with the flow
unchanged. Global placement put u_track's kept_prediction and kept_rate
registers (384 flops) north of the track macro and its seed and rotation
logic south of it, so their nets cross Metal2 vertically past both ends
of the macro, where u_root's second engine lies too. After the last pass
Metal2 holds 1232 of the 1366 tracks (runs/arnica_doa_s16_congestion.png).
No attempt on it was made, and the row stays open in signoff/pending.

Sign-off
--------

The four configurations were signed off by one ``make signoff`` in a
clean checkout of commit a982d2f, with an empty build folder, on
8 threads and 7 sign-off jobs, from 12:09 on 2026-12-25. The grade ran
first. Its own figures went to runs/signoff.csv with --record.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup and hold
     - power
     - wall time, peak memory
   * - arnica_doa_s16
     - SIGNOFF PASS, 29 checks
     - +0.279 and +0.063 ns
     - 115.94 mW, against at most 120
     - 1,722 s, 33.7 GB
   * - arnica_doa
     - SIGNOFF PASS, 29 checks
     - +0.477 and +0.036 ns
     - 93.05 mW
     - 1,162 s, 24.6 GB
   * - arnica_doa_s16_eco
     - SIGNOFF PASS, 30 checks
     - +0.279 and +0.063 ns
     - 115.98 mW
     - 2,651 s, 36.0 GB
   * - arnica_doa_eco
     - SIGNOFF PASS, 30 checks
     - +0.477 and +0.036 ns
     - 93.07 mW
     - 1,514 s, 27.7 GB

The views of all four were written and checked, and the own checks
ended as follows::

    base: 16 passed, 0 pending, 0 failed
    revision: 6 passed, 0 pending, 0 failed
    arnica_doa_s16: 14 passed, 1 pending, 0 failed
    arnica_doa_s16_eco: 5 passed, 0 pending, 1 failed

The pending check is the grade's sram-hold-check (s16_sram_hold_margin).
The failed one is the grade revision's negative equivalence check, a
fault of the check and not of the layout. Its doctored netlist turned
the first NAND2 behind g_lane[1].operand_q[5] into a NOR2, and on this
netlist that gate drives logic that other registers share. The
equivalence check refused the netlist, listing differences on sixteen
bits of g_lane[0].operand_q, but named none on the register behind the
fault, which the negative check requires (tools/excerpts.rst, Doctored
netlists).

Commit 4507a46 makes tests/equivalence/doctor.py follow only nets that
reach no other pin and fault the first gate that has a dual with the
same pins. On the placed netlist and the revision's final netlist of
each grade that is the register's own data driver, an sg13g2_o21ai_1
that becomes an sg13g2_a21oi_1.

On the same build, at 4507a46, ``make checks-revision GRADE=s16`` then
passed 6 of 6, the equivalence check refusing the doctored gate with one
differing point, on g_lane[1].operand_q[5] (tools/excerpts.rst), and
the base's ``make equivalence-negative`` and ``make checks-revision``,
which the new doctoring reaches too, passed again.
The layouts, the sign-off runs and the other own checks were not run
again for it.

A second ``make signoff``, in a clean checkout of commit 4507a46 with an
empty build folder, from 14:51 to 17:16 on 2026-12-25, then rebuilt the
four layouts byte for byte (the same sha256 as above) and signed them
off with the same figures, runs/signoff.csv included, in 1,939, 1,181,
2,108 and 1,322 s at peaks of 33.3, 27.1, 39.4 and 26.1 GB, with every
own check passing::

    SIGNOFF PASS arnica_doa_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_s16_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    base: 16 passed, 0 pending, 0 failed
    revision: 6 passed, 0 pending, 0 failed
    arnica_doa_s16: 14 passed, 1 pending, 0 failed
    arnica_doa_s16_eco: 6 passed, 0 pending, 0 failed

The grade's power by unit, by scripts/power_breakdown.py on its sign-off
run (mW), with the units under 3 mW, the top level and the cells that
serve several units summed as the rest:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - combinational
     - clock buffers, gates and nets
     - total
   * - u_root
     - 55,928
     - 14.650
     - 16.937
     - 8.401
     - 39.988
   * - u_covariance
     - 24,083
     - 5.938
     - 7.044
     - 3.630
     - 16.612
   * - u_solve
     - 27,763
     - 4.877
     - 6.142
     - 5.251
     - 16.271
   * - u_angle
     - 15,179
     - 6.269
     - 5.030
     - 3.494
     - 14.792
   * - u_track
     - 9,376
     - 3.640
     - 0.809
     - 3.464
     - 7.913
   * - SRAM macros
     - 8
     -
     -
     -
     - 10.453
   * - the rest
     - 10,835
     - 3.757
     - 0.554
     - 5.600
     - 9.910
   * - total
     - 143,172
     - 39.129
     - 36.516
     - 29.840
     - 115.938

What was not run: make release, so the release bars were not applied to
these layouts.
