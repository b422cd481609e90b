Release build of commit 8eb7e07
===============================

Release 1.1 was rebuilt by ``make signoff`` in a fresh clone of commit
8eb7e07 with an empty build folder, on 8 threads (sign-off at -j 7, both
configurations side by side), and ``make release`` then applied the
release bars to the same build. Every figure here comes from that build.
The project's own checks ran on 8 threads there, so their equivalence
times are those of 8 threads. The 4-thread figures of runs/equivalence.rst
come from the trial builds of this work.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (clean rebuild of f1aa0f0)
     - release 1.1 (build of 8eb7e07)
     - commits
   * - registers that reset to 1
     - flops with a clear storing the complement
     - sg13g2_sdfbbp_1 storing their own value, from the synthesis target on
     - 7ef83d3
   * - root engine cases over the one-hot phase
     - unique case
     - plain case
     - cb5e7da
   * - equivalence recipe
     - registers free, reset and relation search, one step
     - registers paired by name, the RTL to the synthesized netlist once and each later netlist to the synthesized one
     - a46652c, 5d1955d, a969e62
   * - faulty copies for the equivalence check
     - none
     - a gate of the root engine datapath and a set flop's data inverter, each NOT-EQUIVALENT on its register
     - 9a0521c, a969e62
   * - input pins
     - no diode inside the block
     - an sg13g2_antennanp within 27.0 um of each of the 233 input pins
     - a208135
   * - abstract
     - antenna figures from the writer, none on the 18 unread inputs
     - gate, diffusion and metal areas on every signal pin, checked on read-back and shown to fail without them
     - a208135
   * - revision script
     - stopped on a dont_touch output buffer that drives its pin directly
     - the first chain buffer goes in after it
     - abdcca5
   * - release target
     - two whole sign-off runs one after the other
     - side by side
     - 8eb7e07

Sign-off
--------

::

    SIGNOFF PASS arnica_doa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS arnica_doa_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both ran with --record, which wrote runs/signoff.csv, so the record item
was not compared in these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 base
     - release 1.1 ECO revision
   * - setup slack, slow corner
     - +0.213 ns
     - +0.126 ns
     - +0.126 ns
   * - hold slack, fast corner
     - +0.050 ns
     - +0.074 ns
     - +0.074 ns
   * - synthesized cells, registers
     - 91,442, 7,682
     - 91,256, 7,682
     - the same netlist
   * - power at the workload
     - 93.16 mW
     - 93.64 mW
     - 93.66 mW
   * - static drop, VDD and VSS
     - 0.082%, 0.095%
     - 0.078%, 0.088% (1.05 mV)
     - the same
   * - clock skew at the registers and latency (the sign-off's figures)
     - not recorded
     - 0.228 ns, 2.199 ns
     - 0.227 ns, 2.199 ns
   * - wire length
     - 5.52 m
     - 5.61 m
     - 5.66 m
   * - coverage, lines and branches
     - 100%, 99.65%
     - 100%, 99.65%
     - the same
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - the same
   * - DRC markers, LVS
     - 0, 13 of 13
     - 0, 13 of 13
     - 0, 13 of 13
   * - cells added by the revision
     - 268
     -
     - 260
   * - the sign-off's rtl check
     - not recorded
     - 1,387 of 25,244 points on random cycles (u_angle.blend_held first)
     - the same

The release 1.0 column is runs/signoff.csv of that release, the README
of that release.
Setup lost 0.087 ns against release 1.0 and hold gained 0.024 ns.

Release bars
------------

``make release`` on the same build, both configurations side by side::

    SIGNOFF PASS arnica_doa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first release run of the ECO configuration was killed by the kernel
for lack of memory (12.6 GB resident), while the base's release run and
an equivalence run of 8 threads (7.2 GB) shared the machine with it. It
was run again on its own (make release-arnica_doa_eco) on the same
build::

    SIGNOFF PASS arnica_doa_eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars passed in both configurations, with the record item
compared against the runs/signoff.csv that the build wrote. The
project's own equivalence rows stay open in signoff/pending, and the
bars passed with them there.

Own checks
----------

::

    base: clock-report-base passed in 21 s
    base: scan-shift passed in 31 s
    base: xcheck passed in 1 s
    base: bench passed in 8 s
    base: check-floorplan passed in 1 s
    base: equivalence PENDING (open in signoff/pending) in 900 s
    base: equivalence-final PENDING (open in signoff/pending) in 5 s
    base: equivalence-negative passed in 10 s
    base: views-check-negative passed in 1 s
    base: 7 passed, 2 pending, 0 failed
    revision: revision-compare passed in 6 s
    revision: revision-compare-negative passed in 19 s
    revision: revision-clock passed in 28 s
    revision: scan-shift-revision passed in 44 s
    revision: revision-equivalence PENDING (open in signoff/pending) in 14 s
    revision: 4 passed, 1 pending, 0 failed

Every own check passed but the three equivalence checks, which end
PENDING because the step from the RTL to the synthesized netlist ended
with 117 points undecided at its bound (runs/equivalence.rst). Their
second steps proved the placed, the base's final and the revision's
final netlist equal to the synthesized one. The pairing record passed::

    pairing PASS 7838 reference bits: 7674 by name, 8 by name in flops with a set pin, 0 as complements, 156 removed as unread; 7682 flip-flops in the netlist

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - clock report, clk, slow corner
     - insertion 2.279 ns, earliest 1.934 ns (u_sum2 A_CLK), skew 0.345 ns, the same in the revision
   * - clock report, clk, fast corner
     - insertion 1.042 ns, earliest 0.850 ns, skew 0.193 ns, the same in the revision
   * - clock report, pclk
     - 0.692 to 0.697 ns slow, 0.310 to 0.314 ns fast
   * - scan shift, both revisions
     - every chain shifts at its stitched length (twelve clk chains of 634 or 635, the pclk chain 71)
   * - floorplan check
     - utilization 52.81% on the floorplan, 52.79% placed; the macro hook's positions (FLW-0901) are those of doc/floorplan.rst
   * - revision compared with the base
     - 1,384 clock cells and 7,702 clock sinks the same both ways, 260 logic cells added, none removed, resized or moved
   * - revision's res_* paths at 4.4 ns
     - setup +1.647 ns (res_data[10]), hold +0.430 ns (res_data[33])
   * - abstract of both revisions
     - 345 signal pins, 0 antenna figures missing, 0 differing from the pin table; the copy without antenna lines fails with 923 figures missing
   * - pin diodes
     - 233, the farthest 27.0 um from its pin (snap_data[133])

Failures on the way
-------------------

The first flow run with the set flops stopped in detailed routing on a
net named ``one_``, which the router took for a supply net
(DRT-0305), because the step wrote the tied pins as constants. It now
writes tie cells. The scan swap then stopped on an instance that it had
destroyed while still walking the instance list, and now removes the
freed tie cells after the walk. A first version that built the set flops
in the scan swap, after synthesis, failed the sign-off's equiv check on
the eight registers (569 next states and 8 resets and sets differing from
the synthesized netlist), so the step moved into the synthesis target.
The first release build stopped in make revision, where the first
buffer of res_data[53]'s chain could not go in after the base's
dont_touch output buffer (RSZ-3003), fixed in abdcca5.
