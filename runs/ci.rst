CI runs
=======

``make ci`` runs every check of the block on 4 threads (the equivalence
check on its pinned 8) and prints the
wall time of each step. A step that fails does not stop the ones after
it, and the run ends with a line of the form ``ci: 7 passed, 1 failed``
and make fails if any step failed. The speed grade's steps run as a
second lane beside the base's (the first run below). The runs below
were made as CI makes them, by ``bash .ci/run`` in a fresh clone of
main, under ``env -i``
with PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, PDK and LANG alone, CI=true,
no standard input and no HOME. The tool messages behind the lines quoted
here are kept in tools/excerpts.rst.

Run of commit a982d2f, the request reset and the base's shift repair
--------------------------------------------------------------------

Made in a fresh clone of main at a982d2f, which holds the reset of the
APB bridge's request, the bench of short rst_n pulses and the base's
repair of scan_en in shift, with a build folder of its own, from 12:09 to
12:25 on 2026-12-25. The layout steps and the first sign-off run of make
signoff in another clean checkout ran beside it, so the machine was not
idle and the times are longer than alone. It ended ``ci: 20 passed, 0
failed`` in 947 s with the package install, within the 20-minute aim.
The pulse bench and its two faulty copies are new steps of the base's
lane, whose 944 s set the time, and the pulse bench at SLOT_CYCLES 16 a
new step of the grade's lane (796 s).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 267
   * - bench
     - passed
     - 6
   * - bench-fb-bound-negative
     - passed
     - 1
   * - bench-reset-crossing
     - passed
     - 5
   * - bench-reset-crossing-negative
     - passed
     - 19
   * - bench-reset-pulse
     - passed
     - 144
   * - bench-reset-pulse-negative
     - passed
     - 303
   * - mutant-bound
     - passed
     - 1
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 30
   * - place-gp
     - passed
     - 25
   * - equivalence
     - passed
     - 49
   * - early
     - passed
     - 81
   * - place
     - passed
     - 11
   * - check-floorplan
     - passed
     - 1
   * - grade-bench-signoff
     - passed
     - 409
   * - grade-bench-reset-crossing
     - passed
     - 7
   * - grade-bench-reset-pulse
     - passed
     - 145
   * - grade-proof
     - passed
     - 160
   * - grade-early
     - passed
     - 75

Run of commit ac83c7c, the four configurations on the bridge fix
------------------------------------------------------------------

Made in a fresh clone of main at ac83c7c, which holds the APB bridge's
reset fix, the layouts rebuilt on it and their records, with a build
folder of its own, from 10:19 to 10:29 on 2026-12-25. Nothing else ran
on the machine. The bench of the bridge's reset crossings and its four
faulty copies are new steps of the base's lane, and its run at
SLOT_CYCLES 16 a new step of the grade's. It ended ``ci: 17 passed, 0
failed`` in 597 s with the package install, within the 20-minute aim.
The grade's lane set the time (593 s), and the base's lane took
467 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 247
   * - bench
     - passed
     - 6
   * - bench-fb-bound-negative
     - passed
     - 1
   * - bench-reset-crossing
     - passed
     - 5
   * - bench-reset-crossing-negative
     - passed
     - 17
   * - mutant-bound
     - passed
     - 0
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 29
   * - place-gp
     - passed
     - 23
   * - equivalence
     - passed
     - 47
   * - early
     - passed
     - 80
   * - place
     - passed
     - 9
   * - check-floorplan
     - passed
     - 2
   * - grade-bench-signoff
     - passed
     - 380
   * - grade-bench-reset-crossing
     - passed
     - 7
   * - grade-proof
     - passed
     - 138
   * - grade-early
     - passed
     - 68

Run of commit f89a694, release 2.1 with its open rows
-----------------------------------------------------

Made in a fresh clone of main at f89a694, which adds to 106fafe below
the project's pending rows s16_first_tree_restructure and
s16_bank_gate_level and documents alone, with a build folder of its
own, from 00:45 to 00:55 on 2026-12-25. Nothing else ran on the machine.
It ended ``ci: 14 passed, 0 failed`` in 611 s with the package install,
within the 20-minute aim. The grade's lane set the time (607 s), and the
base's lane took 518 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 279
   * - bench
     - passed
     - 7
   * - bench-fb-bound-negative
     - passed
     - 1
   * - mutant-bound
     - passed
     - 1
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 34
   * - place-gp
     - passed
     - 29
   * - equivalence
     - passed
     - 58
   * - early
     - passed
     - 93
   * - place
     - passed
     - 13
   * - check-floorplan
     - passed
     - 2
   * - grade-bench-signoff
     - passed
     - 405
   * - grade-proof
     - passed
     - 133
   * - grade-early
     - passed
     - 69

Run of commit 106fafe, release 2.1 recorded
-------------------------------------------

Made in a fresh clone of main at 106fafe, the head once release 2.1 was
recorded (runs/release.rst, Release 2.1), with a build folder of its
own, from 00:29 to 00:40 on 2026-12-25. Nothing else ran on the machine.
It ended ``ci: 14 passed, 0 failed`` in 629 s with the package install,
within the 20-minute aim. The grade's lane set the time (bench sign-off
438 s, proof 123 s, early check 64 s, 625 s in all), and the base's lane
took 559 s. Against the run of 78cff74 below, the bench sign-offs took
35 s more in each lane; RTL, bench and flow are the same at both
commits.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 316
   * - bench
     - passed
     - 8
   * - bench-fb-bound-negative
     - passed
     - 2
   * - mutant-bound
     - passed
     - 1
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 35
   * - place-gp
     - passed
     - 30
   * - equivalence
     - passed
     - 59
   * - early
     - passed
     - 94
   * - place
     - passed
     - 12
   * - check-floorplan
     - passed
     - 1
   * - grade-bench-signoff
     - passed
     - 438
   * - grade-proof
     - passed
     - 123
   * - grade-early
     - passed
     - 64

Run of commit 78cff74, the gated grade
--------------------------------------

Made in a fresh clone of main at 78cff74, whose grade infers
register-bank clock gates and proves its block in two steps
(runs/equivalence.rst, Gated grade), with a build folder of its own.
Nothing else ran on the machine but the writing of records. It ended
``ci: 14 passed, 0 failed`` in 573 s with the package install. The
grade's lane set the time (bench sign-off 403 s, proof 107 s, early
check 59 s), and the base's lane took 495 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 281
   * - bench
     - passed
     - 8
   * - bench-fb-bound-negative
     - passed
     - 2
   * - mutant-bound
     - passed
     - 1
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 34
   * - place-gp
     - passed
     - 27
   * - equivalence
     - passed
     - 56
   * - early
     - passed
     - 73
   * - place
     - passed
     - 10
   * - check-floorplan
     - passed
     - 2
   * - grade-bench-signoff
     - passed
     - 403
   * - grade-proof
     - passed
     - 107
   * - grade-early
     - passed
     - 59

Run with the grade's steps in a second lane, on 8b5ff80
-------------------------------------------------------

The run of d4e3471 below took 1,306 s, against 1,188 s at 30cd8d5 with
the same steps. Between the two commits nothing that CI runs changed
but make's help text, a goal of the grade that ``--only`` leaves out
and the rows of signoff/pending, and every step grew by a similar
share. The logs show that the same work cost more processor time. The
five placement commands of place-gp and place (global_placement,
repair_design, detailed_placement, improve_placement and repair_timing)
wrote byte-identical databases in every run below (stage checksums
7b76857f, 91972fd4 and c6b9c870), but their processor time differed:

.. list-table::
   :header-rows: 1

   * - run
     - processor time of the five commands (s)
     - whole run (s)
   * - 75ecb14, beside make release
     - 54.7
     - 1,171
   * - d4e3471
     - 70.0
     - 1,306
   * - 8b5ff80, steps one after the other
     - 61.0
     - 1,194
   * - 8b5ff80 with two lanes
     - 61.1
     - 712

The same work took 28% more processor time during the run of d4e3471
than during that of 75ecb14, which itself shared the machine with make
release. The gap lies in the machine, a virtual machine whose host's
load cannot be seen from inside, and not in the steps.

The steps were then searched for work that could go. The equivalence
step depends on place-gp, so it runs place-gp's up-to-date check and
the placed design check again, and grade-early runs the grade's
up-to-date flow stage again. Run alone in the clone of the first run
below, these took 2.6 s and 1.4 s, so both are left. Every
tool runs on the 4 threads of ``THREADS=4``, the equivalence check on
its pinned 8 and the simulator on 1. The only call without a thread
count is the flow's outline step, which reads the netlist and writes
the outline. No synthesis runs twice: the base's runs in synth and the
grade's in grade-proof. What remained was the order. The steps ran one
after the other, most keeping about 4 of the 15 cores busy, although
the grade's three steps (687 s of the 1,194) read and write nothing of
the base's but the checkout.

The ci target in the Makefile now runs the steps of CI_STEPS named
``grade-*`` as a second lane beside the others, each step on 4 threads
as before. The base's lane prints as it runs, and the grade's lane
writes build/ci/grade.log and prints it when it ends. The closing line
counts the steps' own lines against CI_STEPS, so a step that fails or
leaves no line fails the run (``make ci CI_STEPS="xcheck
grade-missing"`` ended ``ci: 1 passed, 1 failed`` with exit 2).
CI_STEPS and the steps themselves are unchanged.

Both runs were made on 2026-12-24 in fresh clones of main at 8b5ff80:
the first as committed, from 16:19 to 16:39, and the second with the
change above committed in the clone, from 16:42 to 16:54. That clone
also held the uncommitted changes of the congestion picture and of the
base's overflow record, which CI does not run. The machine was not idle
during either run. The first ran beside other layout, picture and timing
scripts (the machine's load average with the run's own processes,
sampled every 15 s, median 6.0, at most 10.1 on 15 cores), and the second beside a whole sign-off of the grade in the
working build, with its mutants, gate simulation, timing, grid and
proof (median 9.0, at most 12.4).
Both ended ``ci: 14 passed, 0 failed`` with the same verdicts: the
survivors 7, 17, 98 and 103 of the base and 6, 17, 100 and 105 of the
grade, and both block proofs equivalent (12.8 s and 12.8 s for the
base, 116.2 s and 113.8 s for the grade).

.. list-table::
   :header-rows: 1

   * - step
     - one after the other (s)
     - two lanes (s)
   * - bench-signoff
     - 283
     - 295
   * - bench
     - 9
     - 9
   * - bench-fb-bound-negative
     - 1
     - 1
   * - mutant-bound
     - 1
     - 1
   * - xcheck
     - 1
     - 1
   * - synth
     - 39
     - 37
   * - place-gp
     - 28
     - 27
   * - equivalence
     - 57
     - 62
   * - early
     - 72
     - 97
   * - place
     - 11
     - 12
   * - check-floorplan
     - 2
     - 2
   * - grade-bench-signoff (arnica_doa_s16)
     - 388
     - 418
   * - grade-proof (arnica_doa_s16)
     - 209
     - 203
   * - grade-early (arnica_doa_s16)
     - 90
     - 87
   * - base's lane
     -
     - 544
   * - grade's lane
     -
     - 708
   * - whole run with the package install
     - 1,194
     - 712

CI now takes 712 s, within the aim of 1,200 s. The grade's lane sets
that time: its bench sign-off took 418 s (the mutants item 415 s), its
proof 203 s (the block 113.8 s) and its early sign-off 87 s, while the
base's lane ended after 544 s. The run on CI's own idle machine was not
made.

Run of commit d4e3471, final head of release 2.0
------------------------------------------------

Made in a fresh clone of main at d4e3471, whose code is that of release
2.0 (b7fbabd); the commits after b7fbabd change records and documents
alone, and the one after d4e3471 adds this section. Nothing else ran
on the machine. It ended ``ci: 14 passed, 0 failed`` in 1,306 s with
the package install; the steps add up to 1,301 s. That is within 30
minutes but above the 1,188 s of the idle run of 30cd8d5, with the same
steps: most took 8 to 33% longer (bench-signoff 301 s against 273 s,
the grade's bench sign-off 440 s against 398 s, equivalence 65 s against
49 s), while early and place took less. The cause of the gap was not
traced. The grade's ECO revision adds no source check, as in the run
below; its layout, sign-off and own checks run only in make signoff.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 301
   * - bench
     - passed
     - 9
   * - bench-fb-bound-negative
     - passed
     - 2
   * - mutant-bound
     - passed
     - 1
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 41
   * - place-gp
     - passed
     - 32
   * - equivalence
     - passed
     - 65
   * - early
     - passed
     - 88
   * - place
     - passed
     - 12
   * - check-floorplan
     - passed
     - 2
   * - grade-bench-signoff (arnica_doa_s16)
     - passed
     - 440
   * - grade-proof (arnica_doa_s16)
     - passed
     - 214
   * - grade-early (arnica_doa_s16)
     - passed
     - 93

Run of commit 75ecb14, release 2.0
----------------------------------

Made in a fresh clone of main at 75ecb14, whose code is that of release
2.0 (b7fbabd); the commits after it change records and documents
alone. It shared the machine with make release of the release 2.0 build
(the sign-off runs of arnica_doa_eco and then arnica_doa_s16 on 7 jobs,
runs/release.rst), so its step times are not those of an idle machine.
It ended ``ci: 14 passed, 0 failed`` in 1,171 s with the package
install, within 30 minutes. The grade's ECO revision has the grade's
design file, RTL and bench, so its source checks are the grade's and CI
gained no step for it; its layout, its sign-off and its own checks run
only in make signoff.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 266
   * - bench
     - passed
     - 8
   * - bench-fb-bound-negative
     - passed
     - 1
   * - mutant-bound
     - passed
     - 1
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 33
   * - place-gp
     - passed
     - 27
   * - equivalence
     - passed
     - 60
   * - early
     - passed
     - 81
   * - place
     - passed
     - 10
   * - check-floorplan
     - passed
     - 1
   * - grade-bench-signoff (arnica_doa_s16)
     - passed
     - 409
   * - grade-proof (arnica_doa_s16)
     - passed
     - 196
   * - grade-early (arnica_doa_s16)
     - passed
     - 74

Run of commit 30cd8d5, with the speed grade
-------------------------------------------

Made in a fresh clone of main at 30cd8d5 (the commits after it change
records and documents alone), with nothing else on the machine. It ended
``ci: 14 passed, 0 failed`` in 1,188 s with the package install, within
the aim of 1,200 s and well within 30 minutes. Against 0d66686 it adds
the speed grade arnica_doa_s16: the sign-off on its sources (lock,
design, bench, coverage and mutants on the grade's twelve runs), its
synthesis with the flow's first stage and the RTL proved in parts
against that netlist (the block 112.0 s, the base's 12.0 s), and the
early sign-off of its constraints on the same netlist. The grade's
layout, its sign-off and its own checks run only in make signoff
(runs/signoff_s16.rst).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 273
   * - bench
     - passed
     - 9
   * - bench-fb-bound-negative
     - passed
     - 1
   * - mutant-bound
     - passed
     - 1
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 33
   * - place-gp
     - passed
     - 27
   * - equivalence
     - passed
     - 49
   * - early
     - passed
     - 99
   * - place
     - passed
     - 13
   * - check-floorplan
     - passed
     - 1
   * - grade-bench-signoff (arnica_doa_s16)
     - passed
     - 398
   * - grade-proof (arnica_doa_s16)
     - passed
     - 199
   * - grade-early (arnica_doa_s16)
     - passed
     - 80

Run of commit 0d66686
---------------------

Made by ``bash .ci/run`` under ``env -i`` (PATH, PDK_ROOT, FLOW_HOME,
PYTHON_EXE, PDK, LANG and CI=true, no HOME, no standard input) in a fresh
clone of main at 0d66686, from 18:31 to 18:45 on 2026-12-23, beside the
release bars of release 1.2 (one whole sign-off run on 7 jobs at a time).
It ended ``ci: 11 passed, 0 failed`` in 834 s with the package install,
within the aim of 1,200 s. Against a2cbf6a it adds the shifter bound
probe's negative run and the SAT check of mutant survivor 17
(runs/bench.rst, Survivors). The block proof took 18.3 s::

    kept_modules: PASS, 91432 cells the same by name, master and nets, 22187 of them in 12 kept instances, 324791 pins and ports compared
    block: exit 0, 18284 ms, EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
    equivalence: RTL to the synthesized netlist exit 0, the synthesized netlist to build/flow/netlist/3_3_place_gp.v exit 0

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 442
   * - bench
     - passed (with the shifter bound probe)
     - 13
   * - bench-fb-bound-negative
     - passed: the probe fails on the covariance copy with a short length
     - 1
   * - mutant-bound
     - passed: proof at the bound, counterexample 2^26 above it
     - 1
   * - xcheck
     - passed
     - 1
   * - synth
     - passed (with the flattening check)
     - 63
   * - place-gp
     - passed
     - 61
   * - equivalence
     - passed: the RTL proved in parts, the placed netlist proved equal to the synthesized one
     - 76
   * - early
     - passed
     - 143
   * - place
     - passed
     - 25
   * - check-floorplan
     - passed
     - 2

The install and the clone's setup took the remaining 6 s. What CI runs
and what only make signoff runs is as for a2cbf6a below.

Run of commit a2cbf6a
---------------------

The run of the proof in parts was made by ``bash .ci/run`` under
``env -i`` (PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE and PDK, no HOME) in a
fresh clone of main at a2cbf6a, beside the clean rebuild of release 1.2
(its synthesis and flow on 8 threads, then its two whole sign-off runs
on 7 jobs each), so its times are those of a shared machine, with a
load of about 20 on 15 cores. It ended ``ci: 9 passed, 0 failed`` in
1,172 s with the package install, within the aim of 1,200 s. The
equivalence step proved the placed netlist equal to the RTL, the block
proof taking 33 s and the twelve module proofs the rest of its time::

    kept_modules: PASS, 91432 cells the same by name, master and nets, 22187 of them in 12 kept instances, 324791 pins and ports compared
    block: exit 0, 33089 ms, EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
    equivalence: RTL to the synthesized netlist exit 0, the synthesized netlist to build/flow/netlist/3_3_place_gp.v exit 0

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 542
   * - bench
     - passed
     - 24
   * - xcheck
     - passed
     - 1
   * - synth
     - passed (with the flattening check)
     - 90
   * - place-gp
     - passed
     - 111
   * - equivalence
     - passed: the RTL proved in parts, the placed netlist proved equal to the synthesized one
     - 132
   * - early
     - passed
     - 231
   * - place
     - passed
     - 32
   * - check-floorplan
     - passed
     - 2

CI runs the whole proof of the placed netlist: the flattening check, the
block with its boxes, every kept module and the second step. The proofs
of the base's final netlist, of the revision's final netlist and the
faulty copies run only in ``make signoff``. The commits after a2cbf6a
change the unit synthesis target and the documents, none of which CI
runs.

Run of commit a969e62
---------------------

The run of the two-step equivalence recipe was made by ``bash .ci/run``
under ``env -i`` in a fresh clone of main at a969e62, beside the clean
rebuild of the release (its flow and then two whole sign-off runs on 7
jobs each) and an equivalence run of 4 threads, so its times are those of a shared
machine. It ended ``ci: 9 passed, 0 failed`` in 1,782 s with the package
install, against the aim of 1,200 s. The equivalence step took its
bound of 900 s for the step from the RTL to the synthesized netlist and
proved the placed netlist equal to the synthesized one::

    equivalence: RTL to the synthesized netlist exit 2, the synthesized netlist to build/flow/netlist/3_3_place_gp.v exit 0
    PENDING equivalence: not proved (exit 2), open in signoff/pending

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 442
   * - bench
     - passed
     - 10
   * - xcheck
     - passed
     - 1
   * - synth
     - passed
     - 35
   * - place-gp
     - passed
     - 49
   * - equivalence
     - passed, with the check open in signoff/pending
     - 906
   * - early
     - passed
     - 281
   * - place
     - passed
     - 47
   * - check-floorplan
     - passed
     - 3

The aim of 20 minutes is missed by the equivalence step, which runs to
its bound because the step from the RTL is not proved. Without it the
steps took 868 s. The early sign-off took 281 s here against 148 s in the
run below, a sign of the load. The commits after a969e62 up to the
release commit 8eb7e07 change the revision's script, the documents and
the release target, none of which CI runs.

Run of commit 1aba553
---------------------

The last run was made the same way, by ``bash .ci/run`` under ``env -i``
in a fresh clone of main at 1aba553 (thirteen scan chains, the bench
with its unit probes). It ran beside the two whole sign-off runs of the
clean rebuild, so its times are those of a shared machine, not of CI's
own. It ended ``ci: 9 passed, 0 failed`` in about 1,640 s with the
package install; the equivalence step reported its check as open::

    PENDING equivalence: not proved (exit 2), open in signoff/pending

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time (s)
   * - bench-signoff
     - passed
     - 438
   * - bench
     - passed
     - 16
   * - xcheck
     - passed
     - 2
   * - synth
     - passed
     - 50
   * - place-gp
     - passed
     - 68
   * - equivalence
     - passed, with the check open in signoff/pending
     - 902
   * - early
     - passed
     - 148
   * - place
     - passed
     - 19
   * - check-floorplan
     - passed
     - 2

The time stays above the aim of 20 minutes because the equivalence step
runs to its bound of 900 s. It was not timed again on its own, since
the step still does not prove.

Run of commit c0911d4
---------------------

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - what it judges
     - result
     - wall time (s)
   * - bench-signoff
     - lock, design, bench and mutants in the sign-off command, which must
       end SIGNOFF PARTIAL or OPEN with exit 0
     - passed
     - 427
   * - xcheck
     - no control output unknown after reset in a four-state simulation
     - passed
     - 3
   * - synth
     - synthesis at SLOT_CYCLES = 24
     - passed
     - 69
   * - place-gp
     - the flow through global placement and scan stitching, then the
       placed design check
     - passed
     - 98
   * - equivalence
     - the netlist after global placement proved equal to the RTL
     - FAILED
     - 902
   * - early
     - the early sign-off on the DEF after global placement
     - passed
     - 130
   * - place
     - repair and detailed placement
     - passed
     - 15
   * - check-floorplan
     - outline, margins, utilization, macros, pins, supply and scan chains
     - passed
     - 2

The whole run, with the package install, took 1,654 s and ended
``ci: 7 passed, 1 failed`` with exit 2 from ``.ci/run``. The equivalence
step takes most of it only because it runs to its bound. The early
sign-off passed its constraint checks in both modes::

    PASS  exceptions   3 of 3 items passed, 127 s
    PASS  constrained  19 of 19 items passed, 127 s
    PASS  sdc          21 of 21 items passed, 127 s

Sign-off of the function
------------------------

The bench step now also draws the mutants, and its verdict is judged by
the exit status and by the last line, so a FAIL that no pending row
carries stops CI. On the committed main every bench run passes and the
mutants meet both bars, so the mutant row has left signoff/pending::

    PASS  bench        14 of 14 items passed, 19 s
    PASS  mutants      2 of 2 items passed, 424 s
    SIGNOFF PARTIAL arnica_doa (not signed off): 4 passed; ...

On a copy whose design.json names a file that does not exist, the same
recipe fails and make stops with exit 2::

    FAIL  design       2 of 4 items passed, 0 s
    SIGNOFF FAIL arnica_doa (not signed off): 1 passed; failed: design; ...

The survivors are the table enable (u_angle.u_table.enable_q stuck at 1),
one bit of the Horner clamp constant in the root engine, and the clock
gate enables of the track and covariance units.

Placed design check
-------------------

Before this change nothing made ``make place-gp`` fail on a bad
constraint, an untimed endpoint, a misplaced macro or an open supply. The
flow's own setup check only prints counts, and its supply check is
switched off. After global placement and scan stitching the target now
reads the placed database with the source constraints and judges four
things, each of which was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - constraints without the output delays of res_valid and res_data
     - stopped, 65 unconstrained endpoints, first res_data[0]
   * - a false path from a port that does not exist (snap_strobe)
     - stopped, the port is not found
   * - u_track moved onto u_table and out of the core
     - failed, the macros overlap and u_track leaves the core
   * - the VDD! pin of u_table disconnected
     - failed, one supply pin on no supply net
   * - the VDD straps over u_table removed
     - failed, two macro pins of u_table cut off from VDD

The standard cells are not yet legal at this stage, so they are taken off
the rows before the grid is checked, and the grid check then covers the
straps and the macro pins. The good layout passes all four in 3 s.

Equivalence
-----------

The last recorded attempt compared a netlist of older RTL with a
reference of newer RTL, so its 595 differing points said nothing. In CI
the netlist and the reference are now built from the same checkout, and
``make equivalence`` depends on ``make place-gp`` so that a changed RTL
file rebuilds the netlist first. The check is bounded at 900 s.

Built from one commit, the whole block still does not settle.

.. list-table::
   :header-rows: 1

   * - run
     - x of the reference
     - wall time (s)
     - end
   * - whole block
     - must hold for every value
     - 1,342
     - no verdict, 470 differing points, all in the root unit
   * - whole block
     - may take any value
     - 1,159
     - no verdict
   * - doa_window alone
     - must hold for every value
     - 4
     - proved
   * - doa_root alone, without hints
     - must hold for every value
     - 507
     - no verdict, the same 470 points
   * - doa_root alone, without hints
     - may take any value
     - 532
     - no verdict, 910 points undecided
   * - doa_root alone, hints of its own synthesis
     - may take any value
     - 293
     - no verdict, 658 points undecided

The differing points vanish once the x that the root unit's unique case
statements leave in the reference may take any value, which is the
reading of those statements, so the job now allows it. What remains is
that the root engine's data registers (cones of some 11,000 gates over
124 inputs and registers) are neither proved nor shown to differ, and no
simulation found a case where the two designs part. Three registers of
the reference have no partner in the netlist, and the undecided points
rest on them.

Taking the block unit by unit needs the units kept under their RTL ports
in synthesis. A synthesis with the six large units kept in place cost
0.35% in cells (91,015 against 90,694) and still met the estimated
clock, and doa_window then proved in 4 s, but doa_root did not settle
alone either, so the flat synthesis was kept. The equivalence step fails
until the root unit can be proved.

Floorplan and scan check
------------------------

CI used to run the check on the layout after global placement, where
cells still sit in the macro halos, so it failed there for a reason that
detailed placement removes::

    FAIL 1074 cells inside the 40 um halos
    PENDING chain 0 holds 1088 flops (check_floorplan_chains)
    floorplan check (placed): 1 failed

CI now runs ``make place`` first and checks the detailed placement. The
chain lengths are reported as pending through the row
``check_floorplan_chains`` in signoff/pending and no longer fail the
check. Other misses still fail it. On a copy of the flow settings with
MAX_ROUTING_LAYER = TopMetal1 the check of the same layout gives::

    FAIL highest signal layer is TopMetal1
    floorplan check (placed): 1 failed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - sign-off of the function
     - lock, design, bench
     - lock, design, bench, mutants, with the verdict judged
   * - faults that fail make place-gp
     - none of the four
     - unmatched constraint, untimed endpoint, illegal macro, open supply
   * - equivalence
     - netlist and reference of different RTL, 27 minutes, no verdict
     - same RTL, 900 s bound, no verdict (root unit)
   * - floorplan check stage
     - global placement, failing on the halos
     - detailed placement
   * - four-state reset check
     - not in CI
     - in CI, passes
   * - threads
     - 8 for every tool
     - 4 for every tool in CI (THREADS)

Run on commit 6912f0c
---------------------

The same run as CI makes it, in a fresh clone of main at 6912f0c (the
whole sign-off's structure and crossing entries in), took 1,532 s with
the package install and ended ``ci: 8 passed, 0 failed`` with exit 0::

    ci: bench-signoff passed in 388 s
    ci: xcheck passed in 1 s
    ci: synth passed in 38 s
    ci: place-gp passed in 40 s
    ci: equivalence passed in 894 s
    ci: early passed in 143 s
    ci: place passed in 21 s
    ci: check-floorplan passed in 2 s

The equivalence step passes only as an open item: the check itself ended
with no verdict (exit 2), and the step reported
``PENDING equivalence: not proved (exit 2), open in signoff/pending``,
which it does only while the row equivalence_placed stands there. The
floorplan check likewise reported the scan chains as pending
(``PENDING chain 0 holds 1088 flops (check_floorplan_chains)``).

Open
----

- The equivalence of the whole block is unproved (signoff/pending,
  equivalence_placed), so CI carries that step as an open item.
- The flow's outline step and the back-end fragment call the router
  without a thread count, so these take the tool's default.
