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
     - 128
     - 128
     - 3386
     - step floor, near-floor steps, track rate limits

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
   * - cycles per snapshot
     - 16.00
     - 24.00
     - 24.00
   * - latency (cycles)
     - 90
     - 90
     - 90
   * - lines covered
     -
     - 99.72% (1401 of 1405)
     - 100% (1405 of 1405)
   * - branches covered
     -
     - 98.77% (561 of 568)
     - 99.47% (565 of 568)
   * - mutants caught, all
     - 25 of 30
     - 27 of 30
     - 28 of 30
   * - mutants caught, control
     -
     - 18 of 20
     - 18 of 20

The 16-cycle figures are those of the last run before the move. From the
final sign-off output::

    coverage lines pass 100 % (at least 90), 1405 of 1405 covered
    coverage branches pass 99.472 % (at least 90), 565 of 568 covered
    mutants all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    17,all,caught,test=scan_mode,"rtl/doa_reset_sync.sv:24: u_preset_clk.reset_n stuck at 0 ..."
    28,all,caught,test=close_roots,"rtl/doa_root_engine.sv:46: bit 1 of the value after 'return -18'sd131072;' ..."

Uncovered branches and survivors
--------------------------------

Three branches are not reached. The wrap of the engine turn in doa_solve
and doa_root (the else arm at doa_solve.sv:34 and doa_root.sv:37) cannot be
taken with one engine, which is what SLOT_CYCLES = 24 builds. The lead
saturation of the real part (doa_solve.sv:149) needs the last L entry to
saturate at -131072. The close_roots run reaches it on the imaginary part only.

Four mutants survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason it stays
   * - u_root lane 0, bit 1 of -131072 in the Horner clamp test
     - The test differs only for a Horner sum of exactly -131072 or -131071
       in a result that is otherwise unclamped and has a quality above 0.
       Over 240 close-pair scenes of 32 snapshots at ORDER 0 and 1, the
       lowest such sum was -31623, because a coefficient large enough to
       reach -131072 comes from a clamped L entry.
   * - u_angle.u_table.enable_q stuck at 1
     - The extra reads return the entry last addressed. The lookups and the
       bus read take the read data only in the cycle after their own read,
       so no port shows the change.
   * - u_track.gate_enable stuck at 1
     - A clock-gate enable held high changes only power.
   * - u_covariance.u_clock_gate.enable stuck at 1
     - A clock-gate enable held high changes only power.

The step floor mutant of the 16-cycle draw (bit 12 of STEP_FLOOR) is not in
the draw at 24. The same change made by hand in a copy of the RTL fails
close_roots with 10 errors, the first of them::

    BENCH FAIL close_roots edge 13259: result of edge 13170: expected 040600000bb70bf7, seen 04020000cb3a0bde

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

Commands
--------

::

    python3 tests/cases/make_vectors.py
    signoff run signoff/arnica_doa.toml --only lock,design,bench,coverage,mutants --out build/tb2/signoff -j 3
