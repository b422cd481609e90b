Top-level bench at SLOT_CYCLES = 24
====================================

The top-level bench (tb/arnica_doa_tb.sv) replays vector files that
tests/cases/make_vectors.py writes from the reference model. The block's
RTL default moved from 16 to 24 cycles per snapshot, and the bench cannot
override parameters, so the vectors must be made for the slot that the RTL
is built with. Against the new default every run failed at first, because
the CONFIG read expected 16 and the overrun and repeat spacings no longer
matched the acceptance rule.

Cause and fix
-------------

The generator now parses the SLOT_CYCLES default from rtl/arnica_doa.sv and
writes it into the header of every vector file. Every run reads CONFIG
before its traffic. The bench stops at once if CONFIG differs from the
header, and fails a run that reaches its traffic without a CONFIG read.
The overrun offsets (1, 12 and 23 cycles), the repeat spacing, the
configuration landing windows and the bound on a table access all follow
the slot. The traffic run gained off-grid gaps of 24 to 47 cycles, with
pairs that add up to 50 to 54 so that track reads meet queued writes, and
returns of a group 74 to 83 cycles after its last snapshot. In the model
that group is a repeat up to 77 cycles, or up to 80 where a snapshot in
between delays the writes, and is accepted normally after that.

Two runs were added for the survivors of the last mutant run:

* scan_mode holds scan_mode high with scan_en low. The reset pins then act
  directly, so the snapshot offered in the cycle in which rst_n rises is
  accepted, a bus transfer set up just after the rise ends without error,
  and a transfer held by presetn ends within 11 pclk cycles. The model has
  no scan option. The generator gives it the rst_n release two edges
  early, which is exactly the delay of the synchronizer.
* close_roots writes ORDER 1 and GAIN 0xFF80 and offers pairs of arrivals
  0.01 and 0.012 apart in sin(theta) (scenes close_pair_10, close_pair_12
  and close_pair_12_quiet in scene.py) beside a group of noise
  (noise_floor). The generator repeats the Newton steps of the model for
  every result and refuses to write the file unless at least one step falls
  below the step floor, one unclamped result with a quality above 0 has a
  step within 4096 above it, and the track rate is limited both high and
  low.

A fifth group of twelve snapshots (tests/cases/horner_edge.py) was later
added to close_roots after its traffic, with GAIN back at its default and the
units idle between the group's snapshots, which come every fourth slot. Its
samples were tuned in the model so that the twelfth snapshot gives a cubic
whose second Newton step forms the imaginary Horner sum of root 0 as exactly
-131072, the lowest value that is not clamped. The result is counted, not
clamped and of quality 2. The generator refuses to write the file unless
such a result is present.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - snapshots
     - results
     - edges
     - main subject
   * - workload
     - 6144
     - 6144
     - 147770
     - all 64 groups at one snapshot every 24 cycles
   * - reset_clk
     - 179
     - 172
     - 4681
     - rst_n in mid-traffic, the first accepted snapshot after it
   * - reset_apb
     - 152
     - 152
     - 4291
     - presetn alone, in pulses and with a waiting transfer
   * - reset_meets_apb
     - 80
     - 80
     - 4377
     - rst_n inside register and table writes
   * - registers
     - 216
     - 45
     - 1695
     - register map, counters, table read-back
   * - traffic
     - 441
     - 429
     - 10951
     - overrun, off-grid gaps, repeats at the edge of the busy window
   * - config
     - 313
     - 313
     - 7994
     - ORDER, GAIN and TABLE_END written between snapshots
   * - scenes
     - 144
     - 144
     - 3770
     - special scenes
   * - scan_mode
     - 170
     - 164
     - 4570
     - resets acting directly in scan mode
   * - close_roots
     - 140
     - 140
     - 4752
     - step floor, near-floor steps, track rate limits, lowest Horner sum
   * - first_repeat
     - 39
     - 39
     - 1298
     - repeats of a group's first snapshot after rst_n, zero pivots

The ten runs take 2.6 s of simulation in Verilator. The model-alone check
of steady traffic still passes at 12, 13, 16 and 24 cycles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 16, eight runs
     - 24, eight runs
     - 24, ten runs
     - 24, Horner group
   * - cycles per snapshot
     - 16.00
     - 24.00
     - 24.00
     - 24.00
   * - latency (cycles)
     - 90
     - 90
     - 90
     - 90
   * - lines covered
     -
     - 99.72% (1401 of 1405)
     - 100% (1405 of 1405)
     - 100% (1405 of 1405)
   * - branches covered
     -
     - 98.77% (561 of 568)
     - 99.47% (565 of 568)
     - 99.65% (568 of 570)
   * - mutants caught, all
     - 25 of 30
     - 27 of 30
     - 28 of 30
     - 29 of 30
   * - mutants caught, control
     -
     - 18 of 20
     - 18 of 20
     - 18 of 20

The 16-cycle figures are those of the last run before the move. The last
column was measured on RTL that already holds the zero-operand reciprocal
and the empty seeds of repeats, which add two branches. From the sign-off
output of the ten runs::

    coverage lines pass 100 % (at least 90), 1405 of 1405 covered
    coverage branches pass 99.472 % (at least 90), 565 of 568 covered
    mutants all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    17,all,caught,test=scan_mode,"rtl/doa_reset_sync.sv:24: u_preset_clk.reset_n stuck at 0 ..."
    28,all,caught,test=close_roots,"rtl/doa_root_engine.sv:46: bit 1 of the value after 'return -18'sd131072;' ..."

and of the runs with the Horner group::

    coverage lines pass 100 % (at least 90), 1405 of 1405 covered
    coverage branches pass 99.649 % (at least 90), 568 of 570 covered; not rtl/doa_root.sv:37 (cond_else), rtl/doa_solve.sv:34 (cond_else)
    mutants all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    22,all,caught,test=close_roots,"rtl/doa_root_engine.sv:52: bit 1 of a constant inverted in 'value < -40'sd131072' ..."

Uncovered branches and survivors
--------------------------------

Two branches are not reached. The wrap of the engine turn in doa_solve
and doa_root (the else arm at doa_solve.sv:34 and doa_root.sv:37) cannot be
taken with one engine, which is what SLOT_CYCLES = 24 builds. The lead
saturation of the real part (doa_solve.sv:149), which needs the last L
entry to saturate at -131072, was missed by the ten runs and is reached in
the last measurement.

The last two mutant runs drew the same survivors, with these verdicts:

.. list-table::
   :header-rows: 1

   * - mutant
     - before the Horner group
     - after it
   * - 22, u_root lane 0, bit 1 of -131072 in the Horner clamp test
     - survived
     - caught by close_roots
   * - 7, u_angle.u_table.enable_q stuck at 1
     - survived
     - survived, proved equivalent below
   * - 97, u_track.gate_enable stuck at 1
     - survived
     - survived, proved equivalent below
   * - 102, u_covariance.u_clock_gate.enable stuck at 1
     - survived
     - survived, proved equivalent below

Mutant 22 makes the imaginary Horner sum of lane 0 count as clamped at
-131072 and -131071. Random close-pair scenes never came near that sum,
because a coefficient that large came from a clamped L entry. The Horner
group reaches it without any clamp, and the mutant turns the quality of that
result from 2 into 0::

    BENCH FAIL close_roots edge 16809: result of edge 16720: expected 100bdf38bbf9f07b, seen 1003df38bbf9f07b

Equivalent mutants
------------------

The other three survivors cannot change any output of the block, from any
start state, with scan_en at 0 as the sign-off holds it. The proofs below
are written arguments over the RTL. The formal checks of them that
follow ended without a proof and without a difference.
The sign-off's own proof of each ended without a verdict within its limit,
and a miter of one unit needs the SRAM contents of both copies to be equal,
which a property over the unit's ports cannot state. Edges are counted as
in the RTL comments, and a register loaded at an edge holds the new value
in the cycle after it.

u_track.gate_enable stuck at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of doa_track on the gated clock, apart from the rotator
u_rotate, loads only under seed_request, a bit of seed_step,
update_request, update_step, psi_valid or write_take, and write_take
implies write_pending != 0. Each of these is a term of gate_enable, so the
original gate passes every edge at which one of them loads, and at every
other edge they hold in both designs. The mutant therefore differs only in
the rotator's pipeline (stage[0] to stage[6], x and y), which has no enable.

Let S be the edge that samples seed_request. seed_step keeps the gate open
from S to S+23. rotate_phase loads at S+13, S+14 and S+15 and then holds
until the next request. The rotator is a feed-forward pipeline of eight
registers, so after eight edges that both designs see with the same
rotate_phase its state is the same in both, whatever it was before. That is
the case from S+8 on. From S+23 on, eight edges have passed with the last
rotate_phase, both pipelines hold the rotation of that phase, and the
mutant's further edges keep it there. The pipelines can therefore differ
only after rst_n has cut a seed sequence short, until S+8 of the next
request.

The rotator is read at three edges, all after S+8. seed_held loads x and y
at S+22 and S+23, and the root unit takes seeds[2] at its start edge, S+24
(EDGE_ROOT - EDGE_SOLVE). The next request comes at S+24 or later, because
accepted snapshots are at least SLOT_CYCLES apart. So seeds, seed_valid,
track_busy and the track memory's pins are the same in both designs at
every edge at which they are read.

u_covariance.u_clock_gate.enable stuck at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate's enable is ``accept_valid | (|phase)``. Let A be the edge that
samples accept_valid, so that phase[k] is high after A+k and the gate
passes A to A+14. The registers with a load condition (group_q, context_q,
lane_first_q, the diagonals, the lengths, r5_raw, r5_bits and the outputs
solve_fb, solve_r5 and solve_context) load under accept_valid, cov_start or
a bit of phase. cov_start is accept_valid delayed by three edges in
doa_window, which is phase[2] under the same reset, so each condition is a
term of the enable and these registers are the same in both designs.

The registers without a condition are the operand selects, subtract_q,
new_part, old_part, sum_q, pair_raw and double_raw. In the original they
reach their idle values before the gate closes. The selects are 0 from
A+10, the parts 0 from A+11, sum_q is lane_first_q ? 0 : sum_read from A+12
(the last window read lands at A+10), and pair_raw and double_raw follow at
A+13. At A+14, the last edge that the gate passes, the whole set already
equals what further edges would load, so the mutant's extra edges change
nothing.

The set differs only when rst_n clears phase in mid-sequence, which leaves
the original with stale values. At the next acceptance edge A the selects
load 0 in both designs, the parts are equal from A+1, sum_q from A+2, and
pair_raw and double_raw from A+3. Their first readers load at A+5 (r5_raw,
r5_bits and the write data of word 0 for the sum memories) and A+6
(diagonal_a), so they never see a stale value. The write data pins of the
sum memories follow sum_q at every edge, but they differ only while A_MEN
is low.

u_angle.u_table.enable_q stuck at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With enable_q held at 1 the table macro is enabled at every edge of the
angle unit's gated clock, and read_pending is ~write_q. address_q,
write_data_q and write_q (request & write) are unchanged. In the original
write_q implies enable_q, so both designs write the same words at the same
edges, and the table contents are always equal.

Let a read request be sampled at edge k. Both designs read address_q at
k+1, where the contents are equal, both have read_pending high after k+1,
and both load read_data at k+2 with the same word. The mutant's other reads
return the word at address_q and change read_data only at edges at which
the original holds it.

Every reader of table_read takes it in the cycle after k+2 for its own read
request. Interpolation reads it at ticks 79, 80, 82, 83, 85 and 86 for the
lookups at ticks 76, 77, 79, 80, 82 and 83, and tbl_read_data loads it at
access[2], three edges after a read was served. The gated clock runs at all
of these edges through tick_q and access. No output of the block can
therefore tell the two designs apart.

The step floor mutant of the 16-cycle draw (bit 12 of STEP_FLOOR) is not in
the draw at 24. The same change made by hand in a copy of the RTL fails
close_roots with 10 errors, the first of them::

    BENCH FAIL close_roots edge 13259: result of edge 13170: expected 040600000bb70bf7, seen 04020000cb3a0bde

Survivors of the release 1.2 build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Moving the arithmetic into kept modules (doc/plan.rst, Arithmetic kept
apart) moved the mutant sites, and the sign-off's mutant check of the
release 1.2 build drew the three survivors above as 7, 98 and 103, and in
the base's run one more:

    survivor 17 (all): rtl/doa_scale_fb.sv:19: u_covariance.u_stream_scale.wide[42] stuck at 1 in 'wide < -50'sd131072', in the logic of u_covariance.u_stream_scale.scaled

The stream shifter scales c, e and f, the off-diagonal entries of the
forward-backward matrix F = R + J R* J, with n = bitlen(max(a, b)) of its
diagonal entries. F is a sum of the window's outer products, so each
off-diagonal entry is at most the geometric mean of its two diagonal
entries in magnitude, apart from the truncation of each part by 4 bits,
which moves a window sum by at most eight units; so each real and
imaginary part v has |v| < 2^n + 8 and wide = (v << 17) >>> n lies within
a few units of 2^17 in magnitude. The mutant sets bit 42 of the compare's
operand, which changes the compare only for wide between -2^42 - 131,072
and -2^42, a value some 2^25 times the largest that the shifter can
reach. The bound |v| < 2^n + 8 is a written argument over the RTL and the
specification's arithmetic (doc/plan.rst, Forward-backward average and
normalisation); no input reaches the mutant's range, so no killing test
exists and the mutant stays a survivor. The mutant check still passed in
both configurations.

Two checks now stand on the two halves of that argument:

- The step from the bound to the mutant is proved. ``make mutant-bound``
  (tests/mutants/scale_fb_bound.sh) builds the mutant's copy of
  doa_scale_fb from the RTL and proves with Yosys's SAT solver that the two
  give the same result for every 33-bit operand v and length n <= 33 with
  |v| < 2^n + 8 (no model found, under a second). With the bound widened
  2^26 times the solver finds a difference (length 5, an operand near
  -2^31), which the target requires, so the proof is seen to fail where the
  mutant can act.
- The bound itself is checked on every operand that the bench drives
  through the shifter. The probe u_fb_bound (tb/arnica_doa_probes.sv,
  bound into doa_covariance by ``make bench`` only) compares each real and
  imaginary part taken at phases 7 to 12 with 2^n + 8, where n is the
  length loaded at phase 6. In the eleven bench runs after this change it
  checked 46,968 operands (36,864 in workload, 2,574 in traffic, 1,878 in
  config, 234 to 1,050 in each of the others) and none reached the bound;
  the largest |v| - 2^n was -1, in first_repeat and scenes. ``make
  bench-fb-bound-negative`` runs workload on a copy of the covariance unit
  whose length is one short and requires the probe to fail; it does::

      BENCH FAIL arnica_doa_tb.dut.u_covariance.u_fb_bound at 103099914: shifter operand -4422834 reaches 2^22 + 8

The bound over every input, not only those of the bench, remains the
written argument above: no formal check of the covariance unit's sums
against it was run.

Formal checks of the equivalent mutants
---------------------------------------

The three survivors of "Equivalent mutants" were each checked as a copy of
the RTL in which the register or signal is tied to 1, made by
tests/mutants/apply.py. The golden is the unchanged RTL. Both designs were
written as flat word-level references at SLOT_CYCLES 24, with scan_out
removed and scan_en and scan_mode held at 0.

No check ended in a proof, and none found a difference. The written
arguments above therefore still stand without a formal check, the mutants
stay survivors, and no testbench scenario was made. The attempts are
recorded here so that they can be repeated.

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the copy
     - equivalence checker
     - miter in ABC
   * - u_angle.u_table.enable_q
     - both assignments of enable_q give 1'b1
     - not run
     - no answer
   * - u_track.gate_enable
     - gate_enable is 1'b1
     - no answer at 936 s
     - no answer
   * - u_covariance.u_clock_gate.enable
     - the gate's enable pin is 1'b1
     - not run
     - no answer

Equivalence checker at the block's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checker takes word-level cells in the golden only, and it refuses the
mutant's reference as a candidate. The candidate is therefore the mutant's
reference lowered to gate cells by Yosys (techmap, with every x set to 0),
and the golden's x may take any value. Registers are free, because the
mutants load some registers at edges at which the RTL holds them, and both
designs start from a reset. The job (tools/mutant_proofs.mk, target
``mutant-equivalence-track_gate`` of tests/mutants/mutants.mk) has these
keys::

    coarse_cells: true
    fine_cells: both
    golden_x: dont_care
    mode: reset
    reset: {rst_n: 0, presetn: 0}
    reset_cycles: 3
    clock: ['clk', 'pclk']
    control_rule: off
    constants: {scan_en: 0, scan_mode: 0}
    threads: 4
    budget_wall_s: 1200

For the track mutant the check ended without a verdict (exit 2) after
935.8 s of wall time on 4 threads, with 3,101 s of CPU and 2.6 GB::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 935 s; no-proof no relation between the registers was found

This is what the argument leads one to expect. The rotator registers of
u_track differ between the designs from a reset until the next seed
request, so no relation that pairs equal registers holds, and the checker
found no other. This run used the RTL of commit 30b9802, before the root
engine's unique case statements became plain ones (cb5e7da), and it was not
repeated on the later RTL.

The other two mutants were not run. The checker compares every macro at
its pins in every cycle, and both mutants change pins of an idle macro.
The covariance mutant changes A_DIN of the three sum macros while A_MEN is
low, and the table mutant changes A_MEN of the table macro itself. Neither
is a difference at the block's ports, and the checker has no key that
leaves a pin out while its macro is idle.

Miter in ABC
~~~~~~~~~~~~

The second attempt builds a miter of the two references in Yosys, which
compares every output of the block at every step, and gives it to ABC
(tests/mutants/miter.sh). The model differs from the RTL's semantics in
these ways:

- Each step is a rising edge of clk, of pclk or of both, as two free inputs
  choose, so every order of the two clocks' edges is covered. A register
  behind a clock gate loads at a clk edge at which the gate's enable is
  high, which is what the gate's latch passes
  (tests/mutants/clock_enables.py).
- An asynchronous reset acts within the step in which it is low.
- Every register is 0 before the first step. That holds the block's
  internal resets asserted, so the first step leaves every reset register
  at its reset value, and the unreset registers have one power-up, the same
  in both designs.
- scan_en and scan_mode are tied to 0, and every x of both references is 0.

The SRAM macros are cut (tests/mutants/cut_macros.py). Their outputs
become inputs that both designs share, and their inputs become outputs of
the miter. A pin other than a clock, an enable or a BIST pin is compared
only while its port's enable is high, because the kit's behavioural model
of the macros (SRAM_1P_behavioral_bm_bist and
SRAM_2P_behavioral_bm_bist) neither stores nor reads at an edge with the
enable low. This lets the covariance mutant's A_DIN pins differ while the
sum macros are idle. For the table
mutant the table macro is not cut but replaced in both designs by
tests/mutants/table_macro.v, which has the kit model's function with
A_BIST_EN low, as the design ties it.

ABC first merges the registers that signal correspondence proves equal
(&scorr) and then runs dprove on what is left. That tries a bounded
search, induction and interpolation, and ends with property-directed
reachability limited to MUTANT_PROOF_S seconds. The target
``mutant-proofs`` of tests/mutants/mutants.mk repeats these runs and fails
unless each ends in a proof::

    make -f tests/mutants/mutants.mk -j3 mutant-proofs MUTANT_PROOF_S=900

The runs below used the RTL of commit cb5e7da, which is also that of the
checkout at a969e62. The miter was built in 120 s to 160 s (4.2 GB to
4.5 GB) for each mutant, and ABC then ran on one thread.

.. list-table::
   :header-rows: 1

   * - miter
     - latches
     - AND nodes
     - after &scorr
     - end
     - wall (s)
   * - table mutant, table macro modelled
     - 31,330
     - 528,812
     - 29,120 and 462,847
     - no answer
     - 1,691
   * - track mutant
     - 14,915
     - 428,336
     - 13,150 and 368,591
     - no answer
     - 1,664
   * - covariance mutant
     - 14,915
     - 428,320
     - 12,707 and 383,186
     - no answer
     - 1,681
   * - table mutant, table macro cut
     - 14,914
     - 428,363
     - 12,685 and 362,801
     - difference in frame 6
     - 219

Signal correspondence merged few registers of the two designs, although
the designs differ in a handful of registers, so nearly the whole block was
left to the sequential engines. Each run was stopped by the limit of
1,500 s on ABC (MUTANT_PROOF_S plus 600 s) while dprove was still at work,
and the make target failed, as it must. The bounded part of dprove stopped
at its conflict limit in frame 0 for the track and covariance mutants and
in frame 10 for the table mutant.

The method was checked on small pairs of references. It found an adder
against a subtracter different in the second step, and it found a clock
gate's register tied to 1 different at the cut macro's A_MEN pin in the
second step, where the register was 0 in the golden while the gate was
open. It proved an adder and a gated design against themselves. On the
block, the table mutant with its macro cut instead of modelled is the check
of the method, because its A_MEN pin differs at the first table access.
That miter failed in frame 6, as it must (last row of the table).

A first round of these runs was discarded. Its miter was built with the
option that ignores the bits that the golden holds at x, and once every x
had been set to 0 that option ignored every bit that the golden held at 0,
so the miter could not fail. A model that kept the clocks and the clock
gates' latches, turned into logic by clk2fflogic, was also dropped. It
needed two steps for each edge and held 32,210 latches for the track
mutant.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No mutant has a proof, so the written arguments are the only support for
  the equivalence of these three mutants.
- A run that ends without a difference shows only that none appears within
  the frames that its bounded search reached, here 0 to 10 steps. That is
  far fewer than the 89 clk edges from a snapshot to its result, so the
  runs are no bounded check of these mutants either.
- The miter covers one power-up of the unreset registers, so a difference
  that rests on the power-up state would not be seen.
- The checker's attempt covers the track mutant alone, on the earlier RTL.

Checks shown failing
--------------------

Each new check was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - CONFIG against the vectors
     - registers made for a slot of 16
     - ``CONFIG reads 24, the vectors were made for SLOT_CYCLES 16`` at edge 39
   * - CONFIG read before traffic
     - scenes with the CONFIG read made an ID read
     - ``CONFIG was not read before the traffic``
   * - scan_mode
     - the file's scan_mode bit cleared
     - 8 errors, the first ``apb read 008 ... unexpected apb_pslverr``, then
       ``missing result for the snapshot of edge 14089``
   * - scan_mode
     - the scan bypass of doa_reset_sync tied to 0 in a copy of the RTL
     - ``apb record 3 at 004: no apb_pready after 200 pclk cycles``
   * - close_roots in the bench
     - STEP_FLOOR + 4096 in a copy of doa_root_engine.sv
     - 10 errors, as above
   * - close_roots in the generator
     - every scene seed raised by one
     - ``FAIL close_roots: a boundary case was not reached``
   * - Horner group in the generator
     - bit 4 of row 1's I sample of the twelfth snapshot inverted
     - ``0 at the lowest Horner sum``, then ``FAIL close_roots: a boundary
       case was not reached``
   * - Horner group in the bench
     - mutant 22 of the sign-off's draw
     - 1 error, as above

presetn held beside a waiting transfer
--------------------------------------

Under the simulator every run passed but scan_mode, which failed one bus
read, the ORDER read that waits while presetn is low for three pclk cycles
in scan mode::

    BENCH FAIL scan_mode edge 15976: apb read 008 (record 695): read 00002080, expected 00000010

The cause was in the bench. A presetn record with the overlap flag drives
presetn low and forks a process that raises it after the given number of
pclk cycles, while the bus loop goes on to the waiting transfer. A process
started by fork with join_none runs only when its parent blocks, and by then
the loop had loaded the next record into write_data, a static variable,
which for a read is 0. presetn therefore rose in the same picosecond in
which it fell, and the pulse of three cycles that the vectors assume was
never applied, in either simulator. Traces of presetn, the bus, the bridge
handshake and the read mux, taken from copies of the bench, show the
simulator's run::

    133043.000 e15964 presetn -> 0 (psel 1 paddr 008) waiting 0 request 0 address 00c
    133043.000 fork child starts, record 695, write_data 0
    133043.000 e15964 presetn -> 1 (psel 1 paddr 008) waiting 0 request 0 address 00c
    133043.250 e15964 psel1 pen0 paddr008 | start0 wait1 req1 addr00c | reqseen0 ack0 rdata00002080 word3

With scan_mode high the pulse reaches the asynchronous resets of doa_apb
directly. The simulator ran their always_ff blocks after presetn was high
again, so they took the clocked branch, and waiting and bridge_request were
set from the transfer on the bus. bridge_address has no reset and loads
only at a rising edge of pclk, so it still held 0x00C from the GAIN read
before, and the clk side answered with GAIN. Verilator took the reset
branch for the same pulse (apb_prdata cleared), and the transfer then
started at the next rising edge with the right address. Neither is a
fault of the design, since a pulse of zero width is not an input that the
interface allows (the shortest presetn pulse it describes lasts one pclk
cycle).

The fix copies the length into an automatic variable declared in the fork,
which is set when the fork runs. presetn now stays low for three pclk
cycles in both simulators, and the read waits for the release::

    133043.000 fork child starts, record 695, write_data 0, low_cycles 3
    133103.000 e15971 presetn -> 1 (psel 1 paddr 008) waiting 0 request 0 address 008
    133203.000 e15983 apb read 008 (record 695) ended after 7 cycles, read 00000010

reset_apb holds the same kind of record (record 682, a presetn pulse of
three cycles with an ORDER read waiting behind it, scan_mode low) and had
the same zero-width pulse before. It now applies the pulse too, and the read ends
after 9 pclk cycles, within its bound of 14. The vectors are unchanged, and
the generator still writes the same scan_mode and reset_apb files.

.. list-table::
   :header-rows: 1

   * - run
     - before, simulator
     - before, Verilator
     - after, both
   * - scan_mode
     - fails record 695 with GAIN's value
     - passes, zero-width presetn pulse
     - passes, presetn low 60 ns, ORDER read ends after 7 cycles
   * - reset_apb
     - passes, zero-width presetn pulse
     - passes, zero-width presetn pulse
     - passes, presetn low 60 ns, ORDER read ends after 9 cycles
   * - other eight runs
     - pass
     - pass
     - pass

After the fix all ten runs pass under the simulator (make bench) and in the
sign-off's bench check (``PASS  bench        14 of 14 items passed``).

First snapshots, repeats and zero reciprocals
---------------------------------------------

The specification now defines recip(0) as (32767, 0) and takes every track
of a group's first snapshot and of a repeat as empty. The run first_repeat
(tests/cases/make_vectors.py) starts from a bench in which nothing has
written the track memory, so every word is X under the simulator. Its
first seven snapshots, one slot apart, are:

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - scene
     - case
   * - 16, 40
     - 30
     - three_equal
     - first snapshot, then its repeat, which reads at edge 64, before the writes at 92 to 94
   * - 64, 112
     - 31
     - zero
     - the same with an all-zero window, so D1 = 0, reads at 136 before the writes at 140 to 142
   * - 88, 160
     - 32
     - two_equal
     - repeat 72 cycles later, which reads at 184, after the writes at 164 to 166
   * - 136
     - 33
     - constant
     - first snapshot of a rank-one window

The four groups then fill their windows in turn to counted results. Every
result word is compared with the model, so the three repeats are checked
for count 0, quality 0 and zero angles. The generator refuses to write the
file unless the model holds two repeats of a first snapshot that read
before its writes, one that reads after them, each with count 0, and a
result with D1 = 0::

    first_repeat: 2 repeats of a first snapshot read before its track writes, 1 after them, 10 results with D1 = 0

The bench now fails any result word with an unknown bit in every run
(``result word ... has unknown bits``). The rest of the checking sits
inside the block, where no port shows it, because recip(0) is never used
and the seeds of a repeat are masked by its count of 0. Three checkers are
bound into the units:

* doa_solve_engine and doa_root_engine: wherever the divider's operand of
  three edges of its own clock before was 0, the output must be
  (32767, 0). Operands taken while the engine works on its schedule are
  counted.
* doa_track: at every seed_valid no bit of seeds may be X, and the seeds
  of a first snapshot or a repeat must be the rotated empty seeds,
  (7694, 2806), (-6275, 5267) and (-2806, -7694).

The sign-off's design check refuses a bench that binds into the design::

    fail bench/inside: 3 places where the bench reaches inside the design: tb/arnica_doa_tb.sv:674 bind doa_solve_engine, ...

so the checkers are not part of tb/arnica_doa_tb.sv. They were kept in a
file of their own outside the project (arnica_doa_probes.sv) and compiled
after the bench by ``make bench BENCH_FILES=...``. With them all eleven
runs pass under the simulator, and first_repeat fails if it reaches no zero
pivot or no repeat. The counts per run were:

.. list-table::
   :header-rows: 1

   * - run
     - zero pivots
     - zero step energies
     - seed sets
     - of repeats
   * - workload
     - 20
     - 0
     - 6144
     - 0
   * - reset_clk
     - 20
     - 0
     - 174
     - 0
   * - registers
     - 0
     - 0
     - 45
     - 9
   * - traffic
     - 0
     - 0
     - 429
     - 15
   * - scenes
     - 502
     - 0
     - 144
     - 0
   * - close_roots
     - 10
     - 0
     - 140
     - 0
   * - first_repeat
     - 384
     - 0
     - 39
     - 3

reset_meets_apb counts 10 zero pivots and no repeat, and reset_apb, config
and scan_mode count neither. Without the checkers first_repeat checks only the result
words, which is also what the sign-off's bench check runs in Verilator
(``PASS  bench        15 of 15 items passed``, first_repeat 0.10 s).

No scene reaches recip(0) in the root unit. A step energy is 0 only when
den is 0. In the first step den is formed from the seeds, which lie on a
circle of radius 8192 and at least 2048 apart in phase, so no difference is
below about 1600 and no product of two of them rounds to 0. A step w is at
most 2^15 in each part (a numerator saturated to 18 bits times a mantissa
below 2^15, shifted by 17), so two roots can never meet in a saturated
corner either. The second step therefore needs two roots that are equal
after the first, or for a cubic two differences whose product has both
parts in 0 to 8191 before the shift. Over the 752 results of order 2 and 3
in the vectors of the ten earlier runs, with every lane formed as the
engine forms it (lane 2 of a quadratic included), the smallest step energy
is 18,842. One route remains that no scene tries: seed 2 is moved to
s_1 + 21845 when it lies close to an earlier seed, and that equals s_0
exactly when the tracks predict s_1 = s_0 - 21845, which gives a step
energy of 0 in the first step. The root unit's checker stays bound in
every run. In a doctored track unit that gave three equal seeds it counted
12 zero step energies, each with (32767, 0).

The checks were run on bad inputs:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - recip(0) in the solve unit
     - doa_recip.sv of commit 7a83c19 (before the zero fix)
     - 384 errors, ``recip(0) gives (32767, 50), expected (32767, 0)``; every result word still matches
   * - seeds of a repeat, four-state
     - doa_track.sv of commit 8834a43 (before the track fix), memory X
     - passes, see below
   * - seeds of a repeat, empty seeds
     - doa_track.sv of commit 8834a43, track memory from a random two-state start (seed 7)
     - 2 errors, at the two repeats that read before the writes; the current RTL passes the same start
   * - seeds, four-state
     - a copy of doa_track.sv whose clock gate lacks the seed_step term
     - 7 seed errors, the first two ``seeds xxxxxxxxxxxxxxxxxxxxxxxxxxx have unknown bits``, and 6 wrong results
   * - result words, four-state
     - first_repeat without the table load, so the table memory is X
     - ``result word 79ffxxxxxxxxxxxx has unknown bits`` at the first counted result

The four-state check does not fail against the track unit of commit
8834a43. There the prediction is chosen by
``if (read_word.valid && !seed_first)``, and an X condition takes the else
branch, which is the empty seed. The same happens in the rotator's
direction tests, so an X phase still gives known seeds. The X of the
unwritten words therefore stops in kept_valid, which a repeat never
writes. The defect shows only with defined contents, as in silicon, and
the empty-seed check finds it::

    BENCH FAIL arnica_doa_tb.dut.u_track.u_seed_check at 103408272: seeds fd5601e2d06bbfeeb7fa4801666 of a first snapshot or repeat, expected the empty seeds f87cbf50a0524fe77d02bd81e0e

Open items
----------

The checkers of the units are not in the project. They need a bench file
of their own that make bench compiles after tb/arnica_doa_tb.sv and the
sign-off's bench check does not, which takes a line in tb/bench.mk. Until
then the zero reciprocal and the seeds of repeats are unchecked in every
regular run, and first_repeat checks only its result words.


Coverage and the mutant draw were not measured again with the fixed
bench. Both runs that hold an overlapping presetn pulse now reach reset
states of the bus side that they skipped before, so the figures above may
move.

Commands
--------

::

    python3 tests/cases/make_vectors.py
    python3 tests/cases/make_vectors.py close_roots
    python3 tests/cases/make_vectors.py first_repeat
    make bench BUILD=build/h10 BENCH_FILES="tb/arnica_doa_tb.sv build/h10/arnica_doa_probes.sv"
    signoff run signoff/arnica_doa.toml --only design,bench -j 2 --out build/h10/bench
    signoff run signoff/arnica_doa.toml --only lock,design,bench,coverage,mutants --out build/tb2/signoff -j 3
    signoff run signoff/arnica_doa.toml --only mutants -j 4 --out build/h2/mutants_after
