Release builds
==============

Release 2.1 build of commit b522267, make signoff
--------------------------------------------------

Release 2.1 is to hold the four configurations with the speed grade's
register-bank clock gates (doc/plan.rst, Register-bank clock gates).
``make signoff THREADS=8`` started on 2026-12-24 at 19:26 in a fresh
clone of commit b522267 with an empty build folder, with nothing else
on the machine, and ``make release THREADS=8`` followed on the same build
(Release bars of 2.1, below). The commits after b522267 change records
and documents alone. make signoff ended with exit 0 after 9,218 s::

    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_s16_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    base: 12 passed, 0 pending, 0 failed
    revision: 6 passed, 0 pending, 0 failed
    arnica_doa_s16: 11 passed, 1 pending, 0 failed
    arnica_doa_s16_eco: 6 passed, 0 pending, 0 failed

The pending own check is the grade's sram-hold-check, open in
signoff/pending (s16_sram_hold_margin). The runs/signoff.csv that the
four runs wrote is the committed one, byte for byte.

.. list-table::
   :header-rows: 1

   * - configuration
     - wall time
     - machine peak
   * - arnica_doa
     - 1,363 s
     - 24.4 GB
   * - arnica_doa_eco
     - 1,452 s
     - 25.9 GB
   * - arnica_doa_s16
     - 2,458 s
     - 35.4 GB
   * - arnica_doa_s16_eco
     - 2,198 s
     - 40.2 GB

The base's synthesized netlists (bc935bff and 507849d5), its final DEF,
odb and netlist and its revision's DEF and netlist are byte-identical
to those of the release 2.0 build, so the base and its revision stay as
released in 1.2. The grade's synthesized netlist (0bb01556), its final
DEF (beb691e1) and netlist (864ee201) and its revision's DEF (9033339b)
are byte-identical to those of the working build that runs/power_s16.rst
and runs/revision_s16.rst record. The grade's sign-off figures equal
that build's, all 90 of the grade and 95 of its revision, but for the
simulation's wall time, and the views that make signoff wrote for the
grade and its revision (build/s16/views) and the clock reports' per-sink
tables are byte-identical to that build's too.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - arnica_doa
     - arnica_doa_eco
     - arnica_doa_s16
     - arnica_doa_s16_eco
   * - setup slack, slow corner
     - +0.274 ns
     - +0.274 ns
     - +0.375 ns
     - +0.375 ns
   * - hold slack, fast corner, both modes
     - +0.043 ns
     - +0.043 ns
     - +0.059 ns
     - +0.059 ns
   * - res_* at 4.4 ns, setup and hold (flow extraction)
     -
     - +1.430, +0.414 ns
     -
     - +0.923, +0.619 ns
   * - synthesized cells, registers
     - 91,424, 7,684
     - the same netlist
     - 122,949, 10,751 (969 bank gates)
     - the same netlist
   * - die
     - 2,656.96 by 1,771.24 um
     - the same
     - 2,985.76 by 1,990.48 um
     - the same
   * - power at the workload (at most 120 mW for the grade), static drop
     - 93.57 mW, 0.097%
     - 93.59 mW, 0.097%
     - 113.81 mW, 0.077%
     - 113.86 mW, 0.077%
   * - clock latency and skew at the registers
     - 2.223, 0.207 ns
     - 2.223, 0.207 ns
     - 2.435, 0.323 ns
     - 2.436, 0.323 ns
   * - wire length
     - 5.64 m
     - 5.69 m
     - 8.91 m
     - 8.96 m
   * - cells added by the revision
     -
     - 278
     -
     - 390
   * - DRC markers, LVS
     - 0, 13 of 13
     - 0, 13 of 13
     - 0, 13 of 13
     - 0, 13 of 13
   * - global routing, end of the stage
     - 87 tracks on 79 edges (open)
     - the base's
     - 566 tracks on 353 edges (open)
     - the grade's
   * - routed SRAM hold at the flow's 0.2 ns margin (make sram-hold-check)
     - not among its own checks
     - not among its own checks
     - 0.156 ns (open)
     - not among its own checks

Release bars of 2.1
~~~~~~~~~~~~~~~~~~~

``make release THREADS=8`` ran on the same build and the same untouched
checkout from 2026-12-24 22:30 to 2026-12-25 00:24, with nothing else on
the machine, and ended with exit 0 after 6,819 s (1 h 54 min). It ran
the four configurations one at a time with --release and without
--record, so the record item compared each configuration's figures
against runs/signoff.csv as committed and as make signoff had written it
(17 of 17 items in each), and the goals item passed 4 of 4 in each; the
grade's goals include its frozen outline (die_area_um2 5,943,096 um2
against at most 5,943,200)::

    SIGNOFF PASS arnica_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS arnica_doa_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS arnica_doa_s16: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS arnica_doa_s16_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - run of make release
     - wall time
     - machine's used memory at the peak
   * - arnica_doa
     - 1,327 s
     - 24.5 GB
   * - arnica_doa_eco
     - 1,397 s
     - 26.0 GB
   * - arnica_doa_s16
     - 1,983 s
     - 36.1 GB
   * - arnica_doa_s16_eco
     - 2,108 s
     - 40.2 GB
   * - make release in all
     - 6,819 s
     - 40.2 GB

The times and peaks come from build/signoff/release_memory.tsv, sampled
as for make signoff. make signoff and make release together took
16,037 s (4 h 27 min). The checkout's working tree was unchanged after
both (git status clean).

Release 2.0 (commit b7fbabd)
----------------------------

Release 2.0 holds four configurations: the base arnica_doa and its ECO
revision arnica_doa_eco as released in 1.2, and the speed grade
arnica_doa_s16 and its ECO revision arnica_doa_s16_eco. ``make signoff
THREADS=8`` and then ``make release THREADS=8`` ran in a fresh clone of
commit b7fbabd with an empty build folder, on 2026-12-24 from 07:08,
with nothing else on the machine but a CI run during part of make
release (runs/ci.rst). The commits after b7fbabd change records,
documents and make's help text alone.

make signoff built the four layouts, signed each configuration off with
--record, one at a time, and ran the views and every own check of each.
It ended with exit 0 after 7,960 s (2 h 13 min)::

    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_s16_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    base: 12 passed, 0 pending, 0 failed
    revision: 6 passed, 0 pending, 0 failed
    arnica_doa_s16: 7 passed, 0 pending, 0 failed
    arnica_doa_s16_eco: 6 passed, 0 pending, 0 failed

.. list-table::
   :header-rows: 1

   * - part of make signoff
     - wall time
     - machine's used memory at the peak
   * - synthesis of both grades, the four layouts
     - about 12 min
     - not sampled
   * - sign-off of arnica_doa with --record
     - 1,192 s
     - 24.1 GB
   * - sign-off of arnica_doa_eco with --record
     - 1,262 s
     - 27.3 GB
   * - sign-off of arnica_doa_s16 with --record
     - 1,983 s
     - 32.8 GB
   * - sign-off of arnica_doa_s16_eco with --record
     - 2,048 s
     - 38.9 GB
   * - views of the four layouts and every own check
     - about 13 min
     - not sampled
   * - make signoff in all
     - 7,960 s
     - 38.9 GB

The memory figures are the machine's used memory sampled every 5 s
during each run (build/signoff/memory.tsv). The --record runs wrote
runs/signoff.csv back with the rows of the base, its revision and the
grade unchanged; the grade revision's row changed, since it had been
recorded on the grade's earlier layout, and the build's file is
committed (75ecb14).

The base's synthesized netlists are those of release 1.2 (sha256
bc935bff flat, 507849d5 hierarchical), and the base's final DEF,
database and netlist and its revision's DEF and netlist are
byte-identical to those of the make signoff of commit 1405ee2, whose
base equals release 1.2's; its sign-off figures are those of release
1.2. The base's own checks gained the views' Liberty check on two faulty
copies (views-check-negative) and the revision's proof on two faulty
copies of its final netlist (revision-equivalence-negative). The grade's
final DEF and its revision's are byte-identical to those of the working
build in which they were first signed off (runs/routed_s16.rst,
runs/revision_s16.rst).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - arnica_doa
     - arnica_doa_eco
     - arnica_doa_s16
     - arnica_doa_s16_eco
   * - setup slack, slow corner
     - +0.274 ns
     - +0.274 ns
     - +0.268 ns
     - +0.268 ns
   * - hold slack, fast corner, both modes
     - +0.043 ns
     - +0.043 ns
     - +0.096 ns
     - +0.096 ns
   * - res_* at 4.4 ns, setup and hold (flow extraction)
     -
     - +1.430, +0.414 ns
     -
     - +0.891, +0.512 ns
   * - synthesized cells, registers
     - 91,424, 7,684
     - the same netlist
     - 136,811, 10,751
     - the same netlist
   * - die
     - 2,656.96 by 1,771.24 um
     - the same
     - 2,985.76 by 1,990.48 um
     - the same
   * - power at the workload, static drop
     - 93.57 mW, 0.097%
     - 93.59 mW, 0.097%
     - 133.51 mW, 0.102%
     - 133.56 mW, 0.102%
   * - clock latency and skew at the registers
     - 2.223, 0.207 ns
     - 2.223, 0.207 ns
     - 2.163, 0.227 ns
     - 2.164, 0.226 ns
   * - wire length
     - 5.64 m
     - 5.69 m
     - 9.11 m
     - 9.17 m
   * - cells added by the revision
     -
     - 278
     -
     - 338
   * - DRC markers, LVS
     - 0, 13 of 13
     - 0, 13 of 13
     - 0, 13 of 13
     - 0, 13 of 13
   * - global routing, end of the stage
     - 87 tracks on 79 edges (open)
     - the base's
     - 84 tracks on 71 edges (open)
     - the grade's

Release bars
~~~~~~~~~~~~

``make release THREADS=8`` ran on the same build right after make
signoff, from 09:20 to 11:21, and ended with exit 0 after 7,255 s
(2 h 01 min). It ran the four configurations one at a time with
--release and without --record, so the record item compared each
configuration's figures against runs/signoff.csv as written by make
signoff (17 of 17 items in each) and the goals item passed 4 of 4 in
each; the grade's goals include its frozen outline (die_area_um2
5,943,096 um2 against at most 5,943,200)::

    SIGNOFF PASS arnica_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS arnica_doa_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS arnica_doa_s16: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS arnica_doa_s16_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - run of make release
     - wall time
     - machine's used memory at the peak
   * - arnica_doa
     - 1,312 s
     - 24.5 GB
   * - arnica_doa_eco
     - 1,467 s
     - 28.2 GB
   * - arnica_doa_s16
     - 2,259 s
     - 35.8 GB
   * - arnica_doa_s16_eco
     - 2,213 s
     - 41.7 GB
   * - make release in all
     - 7,255 s
     - 41.7 GB

The times and peaks come from build/signoff/release_memory.tsv, sampled
as for make signoff. A CI run (runs/ci.rst) shared the machine during
part of these runs, so the release runs' times and peaks are above those
of make signoff's runs of the same configurations; make signoff and make
release together took 15,215 s (4 h 14 min).

Pictures
~~~~~~~~

runs/arnica_doa_congestion.png was redrawn from the base layout of this
build, which is that of release 1.2, once the picture target gave the
overflow in the records' unit. Its legend reads 87 tracks on 79 edges,
the router's figure after its last pass, where the picture of release
1.2 counted the 76 gcells that hold those edges ("over capacity 76").
runs/arnica_doa_s16_congestion.png, drawn from the grade's kept layout
before that change, still counts gcells: its "over capacity 68" stands
for the 68 gcells that hold the grade's 84 tracks on 71 edges, as the
grid of this build's grade database gives them.

Release 1.2 (commit 9ec4bc4)
----------------------------


Release 1.2 was rebuilt by ``make signoff`` in a fresh clone of commit
9ec4bc4 with an empty build folder, on 8 threads (sign-off at -j 7, both
configurations side by side as that commit schedules them), on
2026-12-23 from 15:14 to 16:22 (1 h 08 min). Every figure here comes from
that build. A CI run of a2cbf6a shared the machine for its first 20
minutes (runs/ci.rst). The record of release 1.1 is runs/release_1.1.rst.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~

runs/arnica_doa_units.png, arnica_doa_clock_tree.png,
arnica_doa_congestion.png and arnica_doa_revision_se.png were drawn
from this build (make pictures and make revision-picture in the clone),
with the pin diodes, the set flops and the kept modules' cells in them.
The congestion map has since been redrawn from the release 2.0 build
(Release 2.0, Pictures).
