Release build of commit 9ec4bc4 (release 1.2)
=============================================

Release 1.2 was rebuilt by ``make signoff`` in a fresh clone of commit
9ec4bc4 with an empty build folder, on 8 threads (sign-off at -j 7, both
configurations side by side as that commit schedules them), on
2026-12-23 from 15:14 to 16:22 (1 h 08 min). Every figure here comes from
that build. A CI run of a2cbf6a shared the machine for its first 20
minutes (runs/ci.rst). The record of release 1.1 is runs/release_1.1.rst.

Changes since release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (build of 8eb7e07)
     - release 1.2 (build of 9ec4bc4)
     - commits
   * - arithmetic in the RTL
     - functions of the covariance and angle units
     - five modules (doa_part, doa_scale_fb, doa_scale_r5, doa_cmul, doa_blend), twelve instances, registers where they were
     - 7c33053
   * - synthesis
     - flat
     - the five modules kept as borders with the ports of the text, built in place; a hierarchical netlist beside the flat one, checked equal cell by cell
     - 77345ef
   * - first equivalence step
     - flat, no verdict (117 points undecided at 900 s)
     - in parts: block with boxes, each variant alone; proved
     - 77345ef, 54e895f
   * - equivalence thread count
     - that of THREADS (4 in CI, 8 in make signoff)
     - pinned at 8 everywhere
     - 77345ef
   * - signoff/pending
     - four equivalence rows
     - empty
     - 54e895f

Sign-off
--------

::

    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both ran with --record, which wrote runs/signoff.csv (committed from this
build), so the record item was not compared in these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 base
     - release 1.2 ECO revision
   * - setup slack, slow corner
     - +0.126 ns
     - +0.274 ns
     - +0.274 ns
   * - hold slack, fast corner
     - +0.074 ns
     - +0.043 ns
     - +0.043 ns
   * - synthesized cells, registers
     - 91,256, 7,682
     - 91,424, 7,684 (91,408 before the set flops' tie cells)
     - the same netlist
   * - power at the workload
     - 93.64 mW
     - 93.57 mW
     - 93.59 mW
   * - static drop
     - 0.088% (1.05 mV)
     - 0.097% (1.16 mV)
     - the same
   * - clock skew and latency at the registers (the sign-off's figures)
     - 0.228 ns, 2.199 ns
     - 0.207 ns, 2.223 ns
     - 0.207 ns, 2.223 ns
   * - wire length
     - 5.61 m
     - 5.64 m
     - 5.69 m
   * - coverage, lines and branches
     - 100%, 99.65%
     - 100%, 99.65%
     - the same
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - the same
   * - DRC markers, LVS
     - 0, 13 of 13
     - 0, 13 of 13
     - 0, 13 of 13
   * - cells added by the revision
     - 260
     -
     - 278 (none removed, resized or moved)
   * - the sign-off's rtl check
     - 1,387 of 25,244 points on random cycles
     - 1,385 of 25,244 (u_angle.blend_held first)
     - the same

Setup gained 0.148 ns. Synthesis now reports its latest path in the root
engine's lanes rather than the covariance parts (FLOW-046), and the
estimate met the clock with 0.07 ns to spare against 0.05.

Hold lost 0.031 ns. The five worst hold paths at the fast corner are all
scan hops in functional mode: a flop of the track unit's gated clock
drives the scan data pin of the next flop in its chain, in the root
engine's reciprocal or the angle unit, whose clock arrives about 0.14 ns
later (u_track.rotate_phase[10] to
u_root.g_engine[0].u_engine.u_recip.seed_q[0] SCD: launch clock 0.942
ns, capture 1.084 ns, slack +0.0425 ns). The stitch orders the chains by
location, so the new placement made these hops; release 1.1's worst
hold was a table-memory write data pin (+0.074 ns). The flow repairs
hold with a margin of 0.08 ns by its own estimate, and the sign-off's
extraction reads these hops 35 to 40 ps lower. The next pass should
repair the scan data pins with a larger margin, or keep chain hops
within one clock subtree.

The new mutant survivor, 17, is the stream shifter's lower saturation
compare; runs/bench.rst gives the argument that no reachable input
changes it. The mutant check passed in both configurations. Since this
build (commit 19c8e64), a SAT proof shows that the mutant changes no
result while the shifter's operand stays within the bound of that
argument, and a bench probe checks the bound on every operand that the
bench drives; neither ran in this build.

Own checks
----------

::

    base: clock-report-base passed in 27 s
    base: scan-shift passed in 41 s
    base: xcheck passed in 1 s
    base: bench passed in 10 s
    base: check-floorplan passed in 4 s
    base: equivalence passed in 88 s
    base: equivalence-final passed in 7 s
    base: equivalence-negative passed in 11 s
    base: equivalence-parts-negative passed in 17 s
    base: views-check-negative passed in 1 s
    base: 10 passed, 0 pending, 0 failed
    revision: revision-compare passed in 5 s
    revision: revision-compare-negative passed in 24 s
    revision: revision-clock passed in 32 s
    revision: scan-shift-revision passed in 61 s
    revision: revision-equivalence passed in 9 s
    revision: 5 passed, 0 pending, 0 failed

Every own check of both revisions passed, and signoff/pending is empty.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - equivalence, first step (runs/equivalence.rst)
     - flattening check PASS (91,432 cells); block EQUIVALENT in 23.1 s; 12 of 12 module proofs EQUIVALENT, 0.3 to 6.9 s each; pairing PASS (7,676 by name, 8 in set flops, 154 removed as unread)
   * - equivalence, second step
     - placed 2.4 s, base final 3.0 s, revision final 3.6 s, all EQUIVALENT
   * - clock report, clk, slow corner
     - insertion 2.310 ns, earliest 1.918 ns (u_sum2 B_CLK), skew 0.392 ns
   * - clock report, clk, fast corner
     - insertion 1.019 ns, earliest 0.845 ns, skew 0.175 ns
   * - clock report, pclk
     - 0.556 to 0.565 ns slow, 0.254 to 0.257 ns fast
   * - revision compared with the base
     - 1,370 clock cells and 7,702 clock sinks the same both ways, 278 logic cells added, none removed, resized or moved
   * - revision's res_* paths at 4.4 ns
     - setup +1.430 ns (res_data[0]), hold +0.414 ns (res_data[39])

Memory
------

A sampler of the machine's used memory every 10 s ran through the build.
The peak was 46.3 GB of 47.2 GB at 15:57, with both sign-off runs in
their DRC, LVS and drop checks (the runs themselves held 12.9 and 9.6 GB,
their KLayout and Magic jobs 2 to 5 GB each); with the CI run beside
them, 35.7 GB at 15:33. make signoff's own peak process was 13.1 GB.
That leaves no room to spare, so flow/signoff.mk, changed after this build,
runs the two configurations one after the other in both make signoff
and make release. The sign-off above was made with the former schedule;
the release bars below ran one configuration at a time.

Release bars
------------

``make release`` on the same build, run again from 17:56 to 19:23 in the
clone after the first attempt was cut off by the end of a session: the two
configurations one after the other, each ``signoff run --release`` on 7
jobs with runs/signoff.csv as committed from this build, so that the
record item was compared::

    SIGNOFF PASS arnica_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS arnica_doa_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - wall time
     - largest process (max RSS)
     - machine's used memory at the peak
   * - arnica_doa
     - 45 min 11 s
     - 9.8 GB
     - 23.6 GB (18:32, with a CI run beside it)
   * - arnica_doa_eco
     - 41 min 30 s
     - 13.2 GB
     - 25.2 GB (19:18, alone)

The goals item passed (4 of 4) and the record item matched the 17
figures of runs/signoff.csv in both. The mutant check drew the same
survivors as the sign-off run (7 and 17 in all, 98 and 103 in control), and the
rtl check again left 1,385 of 25,244 points to random cycles
(u_angle.blend_held and others). With one configuration at a time the
machine kept more than 20 GB free throughout.

Clean rebuild of commit 0d66686
-------------------------------

To run the schedule of one configuration at a time end to end, and the
two checks added after 9ec4bc4 (the shifter bound probe's faulty copy and
the SAT check of mutant survivor 17, runs/bench.rst), ``make signoff
THREADS=8`` and then ``make release`` ran in a fresh clone of 0d66686 with
an empty build folder, on 2026-12-23 from 19:23 to 22:37, with nothing
else on the machine. 0d66686 differs from 9ec4bc4 in the schedule, the two
checks, the unit synthesis target and records; RTL, constraints and flow
scripts are the same.

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - machine's used memory at the peak
   * - synthesis and flow to the base's final layout, the ECO revision
     - 9 min
     - 3.2 GB
   * - sign-off of arnica_doa with --record
     - 42 min
     - 23.5 GB
   * - sign-off of arnica_doa_eco with --record
     - 48 min
     - 24.9 GB
   * - views and own checks of both revisions
     - 10 min
     - 1.7 GB
   * - make signoff in all
     - 1 h 50 min (6,587 s)
     - 24.9 GB; largest process 12.8 GB
   * - make release, both configurations one after the other
     - 1 h 24 min (38 and 46 min)
     - 24.9 GB; largest process 13.0 GB

::

    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    base: 12 passed, 0 pending, 0 failed
    revision: 5 passed, 0 pending, 0 failed
    release arnica_doa: SIGNOFF PASS arnica_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release arnica_doa_eco: SIGNOFF PASS arnica_doa_eco: 31 passed; not applicable: rebuilt, levels, faults

The rebuild gave the release 1.2 build's results: the synthesized
netlist byte for byte, both final databases (6_final.odb) byte for byte,
both final GDS files equal in KLayout's layout comparison (their bytes
differ in the time stamps), the sign-off figures of all four runs
identical, and runs/signoff.csv written back unchanged. The block proof
took 20.6 s. The peak of 24.9 GB leaves 22 GB of the machine free, so the
schedule fits with room to spare; it takes about 40 minutes longer than
the side-by-side one.

Pictures
--------

runs/arnica_doa_units.png, arnica_doa_clock_tree.png,
arnica_doa_congestion.png and arnica_doa_revision_se.png were drawn
from this build (make pictures and make revision-picture in the clone),
with the pin diodes, the set flops and the kept modules' cells in them.
