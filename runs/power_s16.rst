Power of the speed grade
========================

The speed grade arnica_doa_s16 of release 2.0 (commit b7fbabd) draws
133.51 mW at the workload in its sign-off at the typical corner (1.20 V,
25 C). The next revision of the grade is to draw at most 120 mW, so
13.51 mW must go. The means is register-bank clock gating. Synthesis
will put an sg13g2_slgcp_1 on each set of registers that share an
enable, and each such gate drives one leaf of up to eight flops. The
pclk domain, the clk side of the APB bridge (u_regs) and the reset and
bridge synchronizers get no such gates. This record gives the measured
starting point.

Release 2.0 breakdown
---------------------

Every table of this section was printed by scripts/power_breakdown.py
from the grade's sign-off run with the release bars in the release 2.0
build of b7fbabd (make release, runs/release.rst, Release 2.0), and the
bank table runs/enable_banks_s16.tsv was written by the same run::

    python3 scripts/power_breakdown.py /var/cache/arnica_doa_r20/signoff/release_arnica_doa_s16 \
      --banks runs/enable_banks_s16.tsv

The script reads the run's report.json, the per-instance power of
power/instances.tsv (internal, switching and leakage of each instance,
written by power/power.tcl from the typical Liberty, layout/final.odb,
the typical SPEF and the activity of the workload simulation), the
Liberty files that power/power.tcl names, the routed netlist
layout/final.v, the per-pin activity of activity/activity.tcl and the
sign-off's clock group in power/clocks.log. It stops with an error if
the instances do not add up to the report's power_mw within 0.1%, if a
netlist instance has no power, if a clock net has a load that is neither
a clock cell nor a clock pin, if its clock network differs from the
sign-off's clock group, or if an activity it needs is missing. The run
took about 19 s.

Groups
~~~~~~

The sign-off's own groups, as report.json gives them:

.. list-table:: Sign-off power groups at the typical corner (mW)
   :header-rows: 1

   * - group
     - power
     - share
   * - clock network
     - 28.580
     - 21.4%
   * - sequential (registers)
     - 56.839
     - 42.6%
   * - combinational
     - 37.637
     - 28.2%
   * - macros
     - 10.458
     - 7.8%
   * - total
     - 133.514
     - 100.0%
   * - internal
     - 90.679
     - 67.9%
   * - switching
     - 42.805
     - 32.1%
   * - leakage
     - 0.031
     - 0.0%

Units
~~~~~

Synthesis keeps the units' registers under their RTL names but flattens
their logic, so most combinational cells carry no unit in their names. A
cell is therefore assigned as follows. A register, an SRAM or a cell
whose name lies inside a unit (the kept arithmetic modules) belongs to
that unit. The reset synchronizers are u_reset_clk, u_preset_clk,
u_reset_pclk and u_preset_pclk, and the top level holds the snapshot
input registers and what no unit claims. Any other combinational cell
belongs to the unit whose register data pins, SRAM input pins, unit
clock gate enables or output ports it reaches through combinational
cells alone. Clock, reset and scan pins are not counted for this. Where
that names more than one unit, or none, the cell goes to the unit of the
registers, SRAM outputs and input ports that reach it, and where that is
not one unit either, to the row "several units". Clock cells are
assigned by the clock pins below them (Clock network). The SRAM macros
are given apart. The flops column holds all of a register's power, its
clock pin included. The clock buffers and clock gates columns hold
internal and leakage power, and the clock nets column holds the
switching power of the nets that clock cells drive, which is the wire
and the pins on it.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - combinational
     - clock buffers
     - clock gates
     - clock nets
     - total
   * - u_window
     - 4,929
     - 3.030
     - 0.228
     - 1.087
     - 0.002
     - 0.762
     - 5.110
   * - u_covariance
     - 25,919
     - 7.782
     - 7.443
     - 2.231
     - 0.004
     - 1.744
     - 19.203
   * - u_solve
     - 31,249
     - 9.450
     - 6.361
     - 2.148
     - 0.003
     - 2.335
     - 20.298
   * - u_track
     - 10,780
     - 6.301
     - 0.732
     - 1.545
     - 0.003
     - 1.439
     - 10.021
   * - u_root
     - 60,773
     - 19.615
     - 17.608
     - 4.295
     - 0.003
     - 3.830
     - 45.352
   * - u_angle
     - 16,070
     - 8.161
     - 5.165
     - 1.776
     - 0.003
     - 1.424
     - 16.529
   * - u_result
     - 406
     - 0.322
     - 0.014
     - 0.170
     - 0.002
     - 0.089
     - 0.597
   * - u_apb
     - 279
     - 0.142
     - 0.001
     - 0.065
     - 0.000
     - 0.029
     - 0.237
   * - u_regs
     - 910
     - 1.006
     - 0.001
     - 0.211
     - 0.000
     - 0.161
     - 1.380
   * - reset synchronizers
     - 11
     - 0.030
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.030
   * - top level
     - 3,815
     - 1.000
     - 0.084
     - 0.168
     - 0.000
     - 0.118
     - 1.370
   * - several units
     - 363
     - 0.000
     - 0.000
     - 1.674
     - 0.000
     - 1.255
     - 2.929
   * - SRAM macros
     - 8
     - 
     - 
     - 
     - 
     - 
     - 10.458
   * - total
     - 155,512
     - 56.839
     - 37.637
     - 15.372
     - 0.022
     - 13.186
     - 133.514

.. list-table:: SRAM macros (mW)
   :header-rows: 1

   * - instance
     - cell
     - power
   * - u_angle.u_table.u_macro
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 0.776
   * - u_covariance.u_sum0.u_macro
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2.048
   * - u_covariance.u_sum1.u_macro
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1.585
   * - u_covariance.u_sum2.u_macro
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1.584
   * - u_track.u_track.u_macro
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1.513
   * - u_window.u_snap0.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.991
   * - u_window.u_snap1.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.990
   * - u_window.u_snap2.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0.971

u_root draws a third of the grade (45.36 mW), and u_solve, u_covariance
and u_angle draw 56.05 mW together. The row "several units" is the trunk
of the clock tree and the reset and scan_en distribution. The net from
each clock port to its first buffer is driven by the port, so its
switching power is in no instance and in no sign-off figure.

Clock network
~~~~~~~~~~~~~

The clock network is found from connectivity. It starts at the clk and
pclk ports and follows every load of each net. Buffers, inverters and
delay cells (cells whose function is A or !A), and clock-gating cells
(sg13g2_slgcp_1) reached at their clock pin, are clock cells, and their
outputs are followed in turn. The walk stops at register and macro clock
pins. Any other load fails the script, antenna diodes aside. A clock
cell belongs to a unit when every clock pin below it is in that unit,
and to "several units" otherwise. The cells found are exactly the
sign-off's clock group.

.. list-table:: Clock network by level (mW)
   :header-rows: 1

   * - clock
     - level
     - cells
     - register clock pins
     - internal and leakage
     - switching
     - total
   * - clk
     - leaf buffers (drive register clock pins)
     - 1,463
     - 10,678
     - 9.980
     - 7.881
     - 17.861
   * - clk
     - macro clock buffers
     - 11
     - 
     - 0.026
     - 0.016
     - 0.042
   * - clk
     - trunk and branch buffers
     - 467
     - 
     - 5.275
     - 5.228
     - 10.503
   * - clk
     - unit clock gates
     - 7
     - 
     - 0.022
     - 0.010
     - 0.032
   * - pclk
     - leaf buffers (drive register clock pins)
     - 9
     - 71
     - 0.065
     - 0.024
     - 0.089
   * - pclk
     - trunk and branch buffers
     - 4
     - 
     - 0.026
     - 0.027
     - 0.053
   * - both
     - total
     - 1,961
     - 10,749
     - 15.394
     - 13.186
     - 28.580

.. list-table:: Clock network and unit assignment checks
   :header-rows: 1

   * - check
     - count
   * - clock cells found from the clk and pclk ports
     - 1,961
   * - of them in the sign-off's clock group (power/clocks.log)
     - 1,961
   * - sign-off clock group cells not found
     - 0
   * - register clock pins reached (clk, pclk)
     - 10,678, 71
   * - macro clock pins reached
     - 11
   * - most register clock pins on one leaf net
     - 8
   * - combinational cells assigned by what they load
     - 114,595
   * - combinational cells assigned by what feeds them
     - 3,312
   * - combinational cells assigned in several units
     - 245
   * - combinational cells assigned by name
     - 24,407

The leaf buffers, each of which drives up to eight register clock pins,
draw 17.95 mW, of which 7.91 mW is the switching of their nets. The
seven unit clock gates of the RTL draw 0.03 mW.

Enable registers
~~~~~~~~~~~~~~~~

The rule works on the cone of logic in front of each flop's D pin, up to
three logic levels deep (buffers and inverters do not count as a level)
and 13 cone inputs. Q and Q_N of one flop are taken as complements
there, so a select used in both polarities meets again. A flop is an
enable register when some net of its cone (select), held at one value
(polarity), makes D equal to the flop's own Q for every value of the
other cone inputs, while at the other value D does not equal Q
throughout. The hold multiplexer is the set of cone cells on a path from
Q to D, in whatever cells synthesis chose. The scan multiplexer inside
the scan flop (SCD and SCE) lies behind the D pin, so it is not part of
the cone. Of the selects that hold, the ones nearest the D pin are kept
and traced back through buffers, inverters and Q_N to their source net.
A bank is the set of flops of one unit with the same selects and
polarities. The hold fraction of a bank is the share of the workload in
which its select holds, taken from the duty of the select net in
activity/activity.tcl. Where several selects each hold (219 registers),
the fraction lies between the largest of theirs and their sum.

.. list-table:: Enable register banks by width: banks (registers)
   :header-rows: 1

   * - unit
     - registers
     - 1
     - 2-3
     - 4-7
     - 8-15
     - 16-31
     - 32-63
     - 64 and up
     - banks
     - in banks
   * - u_window
     - 893
     - 4 (4)
     - 
     - 64 (320)
     - 
     - 
     - 1 (32)
     - 2 (128)
     - 71
     - 484
   * - u_covariance
     - 1,252
     - 
     - 
     - 1 (6)
     - 1 (12)
     - 
     - 10 (373)
     - 4 (310)
     - 16
     - 701
   * - u_solve
     - 2,179
     - 10 (10)
     - 5 (12)
     - 1 (7)
     - 11 (130)
     - 22 (426)
     - 8 (299)
     - 4 (764)
     - 61
     - 1,648
   * - u_track
     - 1,364
     - 2 (2)
     - 
     - 1 (7)
     - 1 (8)
     - 5 (80)
     - 17 (587)
     - 2 (163)
     - 28
     - 847
   * - u_root
     - 3,336
     - 2 (2)
     - 5 (13)
     - 6 (30)
     - 3 (32)
     - 7 (166)
     - 8 (347)
     - 13 (2002)
     - 44
     - 2,592
   * - u_angle
     - 1,154
     - 
     - 
     - 
     - 4 (39)
     - 9 (161)
     - 2 (70)
     - 1 (239)
     - 16
     - 509
   * - u_result
     - 130
     - 
     - 
     - 
     - 
     - 
     - 
     - 1 (64)
     - 1
     - 64
   * - top level
     - 167
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 0
   * - gated units
     - 10,475
     - 18 (18)
     - 10 (25)
     - 73 (370)
     - 20 (221)
     - 43 (833)
     - 46 (1708)
     - 27 (3670)
     - 237
     - 6,845
   * - u_apb (left out)
     - 67
     - 
     - 
     - 
     - 
     - 1 (27)
     - 
     - 
     - 1
     - 27
   * - u_regs (left out)
     - 199
     - 
     - 
     - 
     - 1 (8)
     - 4 (76)
     - 
     - 
     - 5
     - 84
   * - reset synchronizers (left out)
     - 8
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 0
     - 0

.. list-table:: Enable registers in banks of at least a given width
   :header-rows: 1

   * - unit
     - 2 and up
     - 4 and up
     - 8 and up
     - 16 and up
   * - u_window
     - 480
     - 480
     - 160
     - 160
   * - u_covariance
     - 701
     - 701
     - 695
     - 683
   * - u_solve
     - 1,638
     - 1,626
     - 1,619
     - 1,489
   * - u_track
     - 845
     - 845
     - 838
     - 830
   * - u_root
     - 2,590
     - 2,577
     - 2,547
     - 2,515
   * - u_angle
     - 509
     - 509
     - 509
     - 470
   * - u_result
     - 64
     - 64
     - 64
     - 64
   * - top level
     - 0
     - 0
     - 0
     - 0
   * - gated units
     - 6,827
     - 6,802
     - 6,432
     - 6,211
   * - gates of up to 8 registers
     - 947
     - 937
     - 864
     - 826

.. list-table:: Enable register rule
   :header-rows: 1

   * - item
     - count
   * - registers (flops) in the netlist
     - 10,749
   * - enable registers found by the rule
     - 6,956
   * - of them held by any of several selects at the nearest level
     - 219
   * - of them in gated units, clk domain
     - 6,845
   * - banks (select and polarity, by unit)
     - 243
   * - selects whose bank spans two units
     - 2
   * - registers that synthesis named as enable flops ($_DFFE_)
     - 7,335
   * - of them found by the rule
     - 6,956
   * - found by the rule and not so named
     - 0
   * - so named, not found and in gated units
     - 328
   * - not found but reading their own Q within the cone
     - 494
   * - registers in gated units that toggle more often than the low hold fraction lets them load
     - 0
   * - registers in gated units that toggle more often than the high hold fraction lets them load
     - 220

The rule finds 6,956 enable registers, every one of which synthesis also
named as an enable flop ($_DFFE_ in the register name), and none beyond
them. It misses 379 of the 7,335 so named, 328 of them in the gated
units. Most of these holds are folded into and-or cells as the default
arm of a selection among several loads, so that no single net holds the
flop and two or more must do so together. In the rest, three or more
conditions hold the flop together, the conditions meet only beyond the
cone, or the feedback from Q is longer than the cone. A hold behind a
synchronous clear or set is missed too, because the clear arm keeps D
from equalling Q while the enable is off. 494 flops read their own Q
within the cone and are not taken, counters and state registers
included.

.. list-table:: Enable flops named by synthesis that the rule misses, by kind and by register (10 bits or more)
   :header-rows: 1

   * - kind or register
     - count
   * - held only by two cone inputs together
     - 269
   * - held only by three or more conditions, or beyond the cone
     - 100
   * - own Q beyond the cone
     - 10
   * - ``u_track.track_busy``
     - 64
   * - ``u_solve.g_engine.u_engine.l42``
     - 58
   * - ``u_apb.apb_prdata``
     - 32
   * - ``u_root.g_engine.u_engine.g_lane.im_b_q``
     - 28
   * - ``u_root.g_engine.u_engine.phase``
     - 22
   * - ``u_solve.g_engine.u_engine.l21``
     - 21
   * - ``u_root.g_engine.u_engine.g_lane.re_b_q``
     - 19
   * - ``u_solve.g_engine.u_engine.m43``
     - 16
   * - ``u_regs.bridge_read_data``
     - 15
   * - ``u_root.g_engine.u_engine.g_lane.operand_q``
     - 13
   * - ``u_root.g_engine.u_engine.g_lane.im_a_q``
     - 12
   * - ``u_root.g_engine.u_engine.g_lane.re_a_q``
     - 11
   * - ``u_solve.g_engine.u_engine.step``
     - 10

Two selects load registers in two units each, and each unit's share is a
bank of its own. The left-out rows hold the u_apb registers (the whole
pclk domain but the two pclk reset synchronizers), u_regs with the
bridge synchronizer u_regs.u_request, and the four reset synchronizers.
u_apb.u_acknowledge and u_apb.u_domain_reset are inside u_apb.

Clock-only power of a flop
~~~~~~~~~~~~~~~~~~~~~~~~~~

A flop's clock-only internal power is measured on the flops whose Q,
Q_N, D and SCD pins never toggle in the workload, as internal power per
clock transition of the flop's own clock pin. These flops sit on every
part of the tree, on the full clock, on the unit-gated clocks and on
pclk, so the figure holds the real clock slew.

.. list-table:: Clock-only internal energy of a flop, from flops that hold still through the workload
   :header-rows: 1

   * - cell
     - still flops
     - energy per clock transition (fJ)
     - clock-only power at 120 MHz (uW)
     - flops
     - clock-only power of all (mW)
     - power of all (mW)
   * - sg13g2_sdfbbp_1
     - 7
     - 24.39
     - 5.853
     - 9
     - 0.053
     - 0.052
   * - sg13g2_sdfrbp_1
     - 185
     - 21.58
     - 5.178
     - 10,235
     - 47.717
     - 52.707
   * - sg13g2_sdfrbp_2
     - 8
     - 21.62
     - 5.189
     - 505
     - 2.138
     - 4.080

At each flop's own clock rate the clock pins draw 49.91 mW of the
registers' 56.84 mW, so nearly nine tenths of the register group is
clock power.

Reach of register-bank gating
-----------------------------

In the gated units the enable registers' clock pins draw 27.6 to 28.0 mW
while their banks hold, which is 86% of the workload on average. The
leaf clock level that gates would replace or stop draws 9.5 to 10.5 mW
for these registers, and their hold multiplexers at most 0.7 mW. The
table gives the saving for each least bank width. A bank of w registers
takes ceil(w/8) gates, and each gate draws what the unit clock gates
draw at the same open fraction and clock rate.

.. list-table:: Reach of register-bank gating in the gated units (mW, against 13.51 mW to save)
   :header-rows: 1

   * - least bank width
     - banks
     - registers
     - hold fraction
     - gates
     - clock pins while held
     - leaf clock level
     - hold multiplexers
     - gates' own power
     - net saving
   * - 1
     - 237
     - 6,845
     - 0.863 to 0.866
     - 965
     - 27.574 to 28.028
     - 9.458 to 10.547
     - 0.000 to 0.708
     - 2.234 to 2.533
     - 34.500 to 37.049
   * - 2
     - 219
     - 6,827
     - 0.863 to 0.866
     - 947
     - 27.502 to 27.952
     - 9.418 to 10.503
     - 0.000 to 0.700
     - 2.191 to 2.482
     - 34.438 to 36.963
   * - 4
     - 209
     - 6,802
     - 0.863 to 0.865
     - 937
     - 27.396 to 27.844
     - 9.384 to 10.466
     - 0.000 to 0.699
     - 2.169 to 2.457
     - 34.324 to 36.840
   * - 8
     - 136
     - 6,432
     - 0.857 to 0.860
     - 864
     - 25.581 to 26.020
     - 8.729 to 9.793
     - 0.000 to 0.694
     - 1.995 to 2.275
     - 32.035 to 34.512
   * - 16
     - 116
     - 6,211
     - 0.855 to 0.858
     - 826
     - 24.636 to 25.063
     - 8.419 to 9.465
     - 0.000 to 0.683
     - 1.910 to 2.181
     - 30.874 to 33.301

A gate draws 2.365 uW plus 1.278 uW times its open fraction (internal
and leakage), and its output net 0.027 uW plus 2.045 uW times it, at a
full clock, fitted to the 7 unit clock gates.

The low end of each range takes that a hold cycle in which a unit clock
gate is already shut saves nothing more, that each new gate drives the
kept leaf buffer, so that the buffer and its net stop only while the
bank holds and the gate's own output net is added, and that the
multiplexer cells stay. The high end takes the holds as independent of
the unit gates, the sum of the hold fractions where several selects
hold, each gate as the leaf driver in place of its registers' share of
the leaf buffers, and the hold multiplexers as removed. The registers'
own activity sides with the low end. None of them toggles more often
than the low hold fraction allows, and 220 do so for the high one.

The expected saving is 34.3 to 36.8 mW with gates on banks of four
registers or more (937 gates), and 32.0 to 34.5 mW from eight up,
against the 13.51 mW that must go. Not counted are the rest of the clock
tree above the new gates, the enable nets that then load gates instead
of multiplexers, the registers whose enable synthesis leaves as a
multiplexer because it arrives late, and the enable registers that the
rule misses. The 328 of these in the gated units would add about 1.5 mW
of clock pins while held, at 5.18 uW each and a hold fraction of 0.86.
The ranges rest on the duty of each select net alone, because the
activity file holds no joint figures, and on one workload.

Gated grade
-----------

The grade's synthesis now infers a gate on every bank of four or more
registers (doc/plan.rst, Register-bank clock gates), and the layout flow
deals each bank out by location after global placement. The layout was
built with ``make eco GRADE=s16`` on 8 threads in the working build and
signed off with ``make signoff-grade GRADE=s16`` (``signoff run
signoff/arnica_doa_s16.toml -j 7 --record``), which ended ``SIGNOFF PASS
arnica_doa_s16: 29 passed`` in 2,522 s at a machine peak of 38.0 GB,
beside other jobs. Its power at the workload is 113.81 mW, 19.71 mW
(14.8%) under release 2.0 and 6.19 mW under the target of 120 mW. The
tables below were printed by ``python3 scripts/power_breakdown.py
build/s16/signoff/grade`` on that run, and the release 2.0 column by the
same script on the release build, as above.

.. list-table:: Release 2.0 against the gated grade
   :header-rows: 1

   * - figure
     - release 2.0
     - gated grade
   * - power at the workload, typical corner (mW)
     - 133.51
     - 113.81
   * - clock network (mW)
     - 28.58
     - 28.39
   * - registers (mW)
     - 56.84
     - 38.88
   * - combinational (mW)
     - 37.64
     - 36.08
   * - SRAM macros (mW)
     - 10.46
     - 10.46
   * - internal, switching, leakage (mW)
     - 90.68, 42.80, 0.03
     - 74.72, 39.06, 0.03
   * - cells in synthesis (sign-off's count)
     - 136,811
     - 122,949
   * - cells in the layout, fill and taps left out
     - 155,512
     - 144,665
   * - registers (clk and pclk)
     - 10,678 and 71
     - 10,678 and 71
   * - clock gates
     - 7 unit gates
     - 7 unit gates, 2,013 bank gates
   * - clock cells (buffers and gates)
     - 1,961
     - 3,458
   * - clk insertion delay and skew, slow corner (ns)
     - 2.259 and 0.316
     - 2.580 and 0.357
   * - clk insertion delay and skew, fast corner (ns)
     - 1.030 and 0.150
     - 1.151 and 0.140
   * - setup slack, worst of both modes and corners (ns)
     - +0.268
     - +0.375
   * - hold slack, worst of both modes and corners (ns)
     - +0.096
     - +0.059
   * - global-route overflow after the last pass
     - 84 tracks on 71 edges
     - 566 tracks on 353 edges
   * - layout, tree stage to final (make cts and make eco)
     - about 4 min
     - 2 min 40 s and 1 min 44 s
   * - sign-off run
     - 1,983 s (release build)
     - 2,522 s (working build, shared)

The clock figures are those of ``make clock-report GRADE=s16`` on the
final layout and its extraction. The release 2.0 figures of that row are
from runs/revision_s16.rst and doc/integration.rst.

.. list-table:: Power by unit, release 2.0 and gated (mW)
   :header-rows: 1

   * - unit
     - flops
     - combinational
     - clock buffers
     - clock gates
     - clock nets
     - total
   * - u_window
     - 3.030 / 1.451
     - 0.228 / 0.210
     - 1.087 / 0.555
     - 0.002 / 0.226
     - 0.762 / 0.416
     - 5.110 / 2.858
   * - u_covariance
     - 7.782 / 5.943
     - 7.443 / 6.954
     - 2.231 / 2.172
     - 0.004 / 0.490
     - 1.744 / 1.368
     - 19.203 / 16.926
   * - u_solve
     - 9.450 / 4.781
     - 6.361 / 5.950
     - 2.148 / 1.921
     - 0.003 / 1.003
     - 2.335 / 1.622
     - 20.298 / 15.277
   * - u_track
     - 6.301 / 3.630
     - 0.732 / 0.778
     - 1.545 / 1.658
     - 0.003 / 0.553
     - 1.439 / 1.298
     - 10.021 / 7.917
   * - u_root
     - 19.615 / 14.442
     - 17.608 / 16.978
     - 4.295 / 2.806
     - 0.003 / 2.159
     - 3.830 / 3.196
     - 45.352 / 39.581
   * - u_angle
     - 8.161 / 6.359
     - 5.165 / 4.888
     - 1.776 / 1.339
     - 0.003 / 0.319
     - 1.424 / 1.157
     - 16.529 / 14.062
   * - u_result
     - 0.322 / 0.088
     - 0.014 / 0.013
     - 0.170 / 0.233
     - 0.002 / 0.040
     - 0.089 / 0.083
     - 0.597 / 0.457
   * - u_apb, u_regs, reset synchronizers
     - 1.178 / 1.178
     - 0.002 / 0.004
     - 0.276 / 0.257
     - 0.000 / 0.000
     - 0.190 / 0.154
     - 1.647 / 1.593
   * - top level and several units
     - 1.000 / 1.007
     - 0.084 / 0.308
     - 1.842 / 1.820
     - 0.000 / 0.000
     - 1.373 / 1.545
     - 4.299 / 4.679
   * - SRAM macros
     -
     -
     -
     -
     -
     - 10.458 / 10.460
   * - total
     - 56.839 / 38.879
     - 37.637 / 36.082
     - 15.372 / 12.760
     - 0.022 / 4.790
     - 13.186 / 10.838
     - 133.514 / 113.808

.. list-table:: Clock network by level, clk (mW)
   :header-rows: 1

   * - level
     - release 2.0 cells
     - release 2.0 power
     - gated cells
     - gated power
   * - leaf buffers
     - 1,463 (10,678 flops)
     - 17.861
     - 497 (3,621 flops)
     - 5.859
   * - register-bank gates
     -
     -
     - 2,013 (7,057 flops)
     - 5.537
   * - trunk and branch buffers
     - 467
     - 10.503
     - 916
     - 16.769
   * - unit clock gates
     - 7
     - 0.032
     - 7
     - 0.032
   * - macro clock buffers
     - 11
     - 0.042
     - 11
     - 0.042

The registers' clock pins give the saving, 17.96 mW, and the leaf level
adds 6.47 mW more (17.86 mW of leaf buffers against 5.86 mW of leaf
buffers and 5.54 mW of gates). The trunk and branches take 6.27 mW of it
back: the tree builder treats each of the 2,013 gates as a sink whose
own delay it must balance, and builds twice the buffers above them, and
the balancing buffers in front of the branches run at the full clock.
The removed hold logic gives 1.56 mW of combinational power. The
expected 34.3 to 36.8 mW (release 2.0 breakdown above) counted neither
the tree above the gates nor the copies that the layout adds where a
bank's flops spread, which double the gates (969 in synthesis, 2,013 in
the layout) at a mean of 3.5 flops a gate against the planned eight.

Tries
~~~~~

Two layouts were built, each judged at the tree stage before routing.
The first dealt each bank's flops out to the gates that synthesis made,
by count alone. Its leaves spread over up to 77 fF (a gate in u_track
drove seven flops with a 0.49 ns edge at the slow corner), the tree
builder balanced the rest of the tree to those slow leaves, and the
flops' mean clock arrival rose to 3.62 ns on the placement estimate
(2.31 ns in release 2.0), with one branch at 3.80 ns. It was dropped at
the tree stage. The second bounds each leaf by load as well (32 fF, a
0.15 ns edge at the typical corner) and adds copies of a bank's gate
where needed: the mean came to 2.61 ns and the latest sink to 2.94 ns on
the global routes, and the routed figures above. This layout is kept.

The plan restructures a first tree above 2.55 ns before routing. The
kept tree reads 2.94 ns at its latest sink on the global routes at the
tree stage (3.40 ns and 0.66 ns by ``make clock-report GRADE=s16
CLOCK_STAGE=4_cts`` on the placement estimate of its DEF, a reading
that came out 0.59 ns over the routed release 2.0 tree as well), and it
was not restructured: routed and extracted, it meets the plan's 2.6 ns
and 0.5 ns at the slow corner. Its insertion delay is 0.32 ns above
release 2.0's, of which the gates' own delay over a leaf buffer accounts
for about 0.17 ns. The flops' mean arrival at the slow corner rose from
2.164 to 2.446 ns, and the SRAM clock pins now come 0.004 ns after that
mean to 0.222 ns before it, against 0.037 to 0.222 ns before it in
release 2.0 (per-sink tables of ``make clock-report-base GRADE=s16``
in both builds, build/s16/clock/base/slow.clk.tsv). At the fast corner
the lead is 0.006 to 0.082 ns, against 0.021 to 0.085 ns. So the mean
was not kept, and the lead was kept within 0.04 ns at its short end.

Worst paths
~~~~~~~~~~~

From the sign-off's reports of the run above
(build/s16/signoff/grade/timing):

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - from
     - to
   * - setup, func, slow
     - +0.375
     - u_covariance.u_sum1.u_macro (read)
     - u_covariance.u_sum1.read_data[31]
   * - hold, func and shift, fast
     - +0.059
     - u_covariance.solve_fb[93]
     - u_solve.g_engine[0].u_engine.m32[21]
   * - setup, shift, slow
     - +19.306
     - scan_en
     - u_window.u_snap2.read_pending

``make gate-enable-report GRADE=s16`` reads setup and hold on every gate's
enable on the final layout and its extraction. At the slow corner the
worst setup is +1.550 ns on u_root's unit gate (the seven unit gates
read +1.550 to +5.958 ns) and +1.860 ns on a bank gate
(clockgate$_513_leaf10). At the fast corner the worst hold is +0.602 ns
on a unit gate and +0.089 ns on a bank gate (clockgate$_205_leaf1). With
clk at 2 ns in place of 8.333 ns the report fails on 1,728 enables.

Own checks
~~~~~~~~~~

``make checks-grade GRADE=s16`` and ``make checks-revision GRADE=s16`` in
the working build, on the layout signed off above::

    arnica_doa_s16: 11 passed, 1 pending, 0 failed
    arnica_doa_s16_eco: 6 passed, 0 pending, 0 failed

The grade's checks now take the four-state reset check of the final
netlist (``make xcheck-final``, with the gates' latches starting
unknown), the scan_en report, whose tree of 2,997 buffers and inverters
reaches all 12,781 sinks with the 2,020 gates' test enables among them,
the gate-enable report and the inverted gate of
``make equivalence-gate-negative``. The pending line is
``sram-hold-check``, open in signoff/pending (s16_sram_hold_margin).

The placed check first failed on the supply pins of the 1,044 gate
copies, which the placement hook made after the floorplan had joined
every cell to the supply nets. The hook now joins them too. The layout
built again with that change has the same final DEF and netlist, byte for
byte, as the one signed off, and a GDS that differs only in the dates of
its records, so the sign-off above was not run again.
