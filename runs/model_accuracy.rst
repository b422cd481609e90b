Reference model accuracy
========================

The angle error of the bit-exact model (model/doa_model.py, run through
the cycle-level Model at 16 cycles per snapshot) was measured against the
true arrival angles of generated scenes and compared with the
double-precision model (model/doa_float.py) on the same snapshots. The
figures below were made by::

    python3 model/accuracy.py --groups 8 --snapshots 200 --settle 24 --seed 1

The run takes about eight seconds on one core.

Each case uses eight groups. Every group has its own arrivals, drawn with
sin(theta) between -0.8 and 0.8 and with the long-baseline phases of any
two arrivals at least 90 degrees apart, all arrivals at the same power.
The 20 dB cases let each sin(theta) drift by 2e-4 per range sample,
and the error is taken against the angle of the newest snapshot. The
first 24 results of each group are left out, so that the window is full
and the tracks have settled, which leaves 1408 results per case. The
error figures cover the results with the right count, with the
estimated angles paired to the true ones in the order of least squared
error.

Results
-------

.. list-table::
   :header-rows: 1

   * - arrivals
     - SNR (dB)
     - model
     - count right
     - RMS (deg)
     - 95th percentile (deg)
     - errors over 1 deg
   * - 1
     - 20
     - fixed
     - 1.000
     - 0.135
     - 0.266
     - 0
   * - 1
     - 20
     - float
     - 1.000
     - 0.135
     - 0.264
     - 0
   * - 2
     - 20
     - fixed
     - 1.000
     - 1.185
     - 0.193
     - 0.57 %
   * - 2
     - 20
     - float
     - 1.000
     - 1.185
     - 0.194
     - 0.57 %
   * - 3
     - 20
     - fixed
     - 1.000
     - 9.083
     - 20.859
     - 7.65 %
   * - 3
     - 20
     - float
     - 1.000
     - 9.083
     - 20.856
     - 7.65 %
   * - 1
     - 60, no drift
     - fixed
     - 1.000
     - 0.003
     - 0.007
     - 0
   * - 1
     - 60, no drift
     - float
     - 1.000
     - 0.001
     - 0.002
     - 0
   * - 2
     - 60, no drift
     - fixed
     - 1.000
     - 1.158
     - 0.004
     - 0.50 %
   * - 3
     - 60, no drift
     - fixed
     - 1.000
     - 8.730
     - 20.735
     - 7.65 %

The float rows of the 60 dB cases with two and three arrivals match the
fixed rows to within 0.003 degrees and are left out.

What limits accuracy
--------------------

The fixed-point arithmetic is not the limit. At 20 dB the fixed and float
models agree to a few thousandths of a degree, and their shared error
comes from the eight-snapshot window. Without noise the fixed-point floor
of one arrival is 0.003 degrees RMS, set by the linear interpolation of
the angle table and by the truncated arctangent constants of the CORDIC.
The table error stays within 0.006 degrees for |sin(theta)| below 0.8
and grows towards endfire, where asin is steep. For an exact phase at
sin(theta) = 0.998 the last table step gives 87.41 degrees against a
true 86.38, and at 0.99 it gives 81.93 against 81.89.

With two and three arrivals the RMS figure is set by a few gross errors,
in which the short-baseline phase picks the wrong wrap of the
long-baseline phase and the angle is off by a whole ambiguity step. The
filter that isolates one arrival from the row-5 sums removes the other
arrivals only where their cross terms average out, and over eight
snapshots with random phases they keep roughly 1/sqrt(8) of their
amplitude. With three arrivals this leaves enough to move the
short-baseline phase past the 45 degree decision margin in 7.65 % of
the results, at 20 dB and at 60 dB alike. The 95th percentile of the
three-arrival case therefore lies among those wrap errors. A longer
window or a per-arrival check of the chosen wrap against its track would
lower it, and neither is part of the specification.

The 20 dB single-arrival figure contains a lag of the window behind the
drifting angle, about 3.5 range samples, worth up to 0.05 degrees at the
drift used.

Not measured
------------

Unequal powers, arrivals closer than 90 degrees of long-baseline phase,
sin(theta) beyond 0.8, SNR values other than 20 and 60 dB, and the
effect of repeats and of resets on the tracks were not measured. The
first results after the window fills, which start from the empty seeds,
are left out. The figures were made again after the empty seeds moved to
20, 140 and 250 degrees and the track update began to reuse the words
read for the seeds, and did not change.
