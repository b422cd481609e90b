Placement at SLOT_CYCLES = 24
=============================

The netlist of 93,574 cells went through the floorplan, scan swap, global
placement, scan stitch, repair and detailed placement in about six
minutes on eight threads. The floorplan came out as derived in the
floorplan chapter: a core of 2,628.00 by 1,738.80 um at 53.07% starting
utilization, all eight macros at their planned places and orientations,
and every pin in its window.

Timing
------

At the slow corner with ideal clocks the placed design misses setup by
0.310 ns at worst, with a total of -3.627 ns over 23 endpoints. This is
within the placement goal of -0.42 ns. Hold is not repaired before the
clock tree, and its worst slack of -0.645 ns says nothing yet.

::

    wns max -0.310
    tns max -3.627
    u_root.g_engine[0].u_engine.g_lane[1].acc_im[15]$_DFF_P_/D  7.532  7.842  -0.310 (VIOLATED)
    u_covariance.old_part[2][27]$_DFF_P_/D                     7.718  7.939  -0.221 (VIOLATED)
    u_covariance.sum_q[63]$_DFF_P_/D                           7.700  7.916  -0.216 (VIOLATED)
    u_root.angle_clamp$_DFFE_PP_/D                             7.714  7.917  -0.204 (VIOLATED)

The failing paths fall into two groups, and both are fixed in the RTL by
the owners of the units, not by settings.

- Root unit. From u_root.g_engine[0].u_engine.roots[1] to the lane
  accumulator acc_im takes 51 cells. A complex product and its
  accumulation are formed in one cycle. A second path ends on
  u_root.angle_clamp, which gathers the clamp flags of every value of the
  engine in the same cycle as the values themselves.
- Covariance unit. From u_covariance.phase[9] to old_part and new_part
  takes 49 cells. The phase decode selects the operands of the products
  and the 16 by 16 product follows in the same cycle. The update of sum_q
  adds and subtracts the parts in the cycle after, and also misses.

Splitting each of these at a register (operand select apart from the
product, the clamp flags gathered a cycle late) would take them well
inside the period.

Scan
----

The clk domain holds 7,604 flops and the pclk domain 71, so the seven clk
chains hold 1,082 to 1,087 flops each, against the target of at most 700.
Eight chains of 700 can carry 4,900 clk flops at most. The stitch script
builds the over-long chains with a warning so that the layout goes on,
and the floorplan check fails on them. Meeting the target needs fewer
flops (the register budget of the plan) or more scan ports.

Checks
------

The floorplan check passes on the floorplan (outline, margins,
utilization, scan flops) and fails on the placed design only on the
seven chain lengths. It was seen to fail on a bad input: a copy of the
flow settings with MAX_ROUTING_LAYER = TopMetal1 and a 20 um halo gave::

    FAIL highest signal layer is TopMetal1
    FAIL macro halo is 20 20 um
    floorplan check (floorplan): 2 failed

The early sign-off on the DEF after global placement and stitching passed
its constraint checks in both modes::

    PASS  constrained  19 of 19 items passed, 133 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 133 s
    PASS  sdc          21 of 21 items passed, 134 s

The equivalence check of the netlist after global placement against the
RTL ended without a verdict after 27 minutes::

    diagnosis: points that differ, with registers paired by name or behaviour (595)
    diagnosis: registers without partner (none found): ... candidate u_angle.u_vec.stage[0][36]$_DFF_P_ ...
    Verdict: INCONCLUSIVE (exit 2): ... name the reset, which may be presetn=0, rst_n=0

The netlist had been synthesized before the root and angle units changed,
while the reference was built from the RTL as it stood, so the two
designs were not the same and the differing points are expected. The job
now names both resets. The check has not yet been run on a netlist and a
reference of one RTL, so equivalence is unproven.

The clock tree, routing, DRC and the full sign-off were not run.
