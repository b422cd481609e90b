Lanes of the speed grade at placement
=====================================

The RTL before the lanes (commit cb7f540) dealt snapshots to the solve
engines and to the root engines by a turn register in each unit, and
collected each unit's engines through a selection into one set of
output registers. At 16 cycles that selection stands at the end of the
solve engines' last step and of the root engines' last Newton step, both
full-period chains. Commit 8c81ea3 pairs the engines in lanes, with the
solve outputs of each engine read by its own root engine, and holds each
root engine's result for a cycle before the collect register (doc/plan.rst,
Pipeline). Commit 8839804 is the RTL measured here.

Both netlists were taken through the grade's flow of commit c64eaf3 to
detailed placement on 4 threads (``make place GRADE=s16`` with
FLOW_NETLIST and FLOW_DIR set for each), and scripts/handoff_report.tcl
gave the worst setup slack between the units' hand-off registers at the
slow corner, on placement parasitics with ideal clocks:

.. list-table::
   :header-rows: 1

   * - paths
     - before the lanes (cb7f540)
     - lanes (8839804)
   * - solve engines to the solve output registers
     - +0.611 ns, through the selection
     - +1.346 ns
   * - solve output registers to the root engines
     - +1.578 ns
     - +1.833 ns
   * - root engines to the collect register
     - +0.045 ns, through the selection
     - not a path: the engines end in their held results
   * - root engines to their held results
     - not a path
     - +0.038 ns
   * - held results to the collect register
     - not a path
     - +5.176 ns
   * - collect register to the angle unit
     - +0.832 ns
     - +0.605 ns

The solve engines' hand-off gained 0.74 ns. The root engines' last step
did not gain at placement: its worst path (a lane's re_a_q through the
Newton update into the clamp) ends at +0.045 ns through the selection and
at +0.038 ns into the held results, so the engine's own chain binds there
and not the selection. The held results leave the collect 5.2 ns of
slack, which the routed layout keeps for the wire from the far engine
(Arnica-DOA design review of the architecture plan, Third round, case
23, estimates 0.2 ns of selection and 0.4 ns of wire at the slow corner).

The whole block's worst path lay in the covariance unit in both runs
(u_covariance.solve_fb at -2.018 ns before, u_covariance.sum_q at -1.122
ns after), which the grade's floorplan addresses (runs/placed_s16.rst);
those figures follow the placement of each netlist and are not a measure
of the lanes.
