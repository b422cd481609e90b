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
The table error stays within 0.006 degrees for abs(sin(theta)) below 0.8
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
short-baseline phase past the 45 degree decision margin often enough
that 7.65 % of the angles lie more than 1 degree off, at 20 dB and at
60 dB alike. The 95th percentile of the
three-arrival case therefore lies among those wrap errors. A longer
window or a per-arrival check of the chosen wrap against its track would
lower it, and neither is part of the specification.

The 20 dB single-arrival figure contains a lag of the window behind the
drifting angle, about 3.5 range samples, worth up to 0.05 degrees at the
drift used.

Weaker and close arrivals
-------------------------

Two named scenes of model/accuracy.py measure how often an arrival takes
a wrong wrap when it is weaker than another or closer than 90 degrees of
long-baseline phase. The figures below were made by::

    python3 model/accuracy.py weaker --seed 1 2 3 4 5 6 7 8
    python3 model/accuracy.py close --seed 1 2 3 4 5 6 7 8

Each command takes about five seconds on one core. Every seed runs eight
groups of 200 snapshots with the same arrivals, each group from scene
seed 100 x seed + group, and leaves out the first 24 results of each
group as above, which leaves 1408 results per seed.

.. list-table::
   :header-rows: 1

   * - scene
     - sin(theta)
     - power
     - SNR of the strongest (dB)
     - amplitude spread
   * - weaker
     - 0.3, -0.5
     - second 6 dB below the first
     - 40
     - 0.7 to 1.3
   * - close
     - 0.1, 0.45, -0.3
     - equal
     - 45
     - none

Both scenes draw a new phase for every arrival in every snapshot, as
scene.Scene does. In the weaker scene each arrival's amplitude is also
scaled in every snapshot by a factor drawn uniformly from 0.7 to 1.3
(the Spread class, set by --spread 0.3). The long-baseline phases of the
close scene are 72, -36 and 144 degrees, so 0.1 and -0.3 are 72 degrees
apart.

A wrong wrap is an angle more than 1 degree from its true angle, as in
the drawn cases, but the angles of a result are paired with the true
arrivals on their long-baseline phase, which a wrong wrap does not
change. Pairing on the angle, as the drawn cases do, hands a wrapped
angle the truth of another arrival when it lands nearer to that one, and
then counts both angles of the pair. The script prints that count as
well (over 1 deg). In the weaker scene it counts twice every wrap to
30 or +90 degrees, and finds 2220 of 22,528 angles (9.85 %) over 1
degree against 1767 wrong wraps in 11,264 results.

The weaker scene
~~~~~~~~~~~~~~~~

Every result has two angles. The stronger arrival never takes a wrong
wrap. The weaker arrival, at -30 degrees, goes to 0, 30, -90 or +90
degrees, the other wraps of its long-baseline phase.

.. list-table::
   :header-rows: 1

   * - seed
     - results
     - stronger wrong
     - weaker wrong
     - weaker rate
     - to 0
     - to 30
     - to -90
     - to +90
   * - 1
     - 1408
     - 0
     - 241
     - 17.1 %
     - 112
     - 1
     - 61
     - 67
   * - 2
     - 1408
     - 0
     - 160
     - 11.4 %
     - 84
     - 5
     - 36
     - 35
   * - 3
     - 1408
     - 0
     - 190
     - 13.5 %
     - 94
     - 6
     - 39
     - 51
   * - 4
     - 1408
     - 0
     - 269
     - 19.1 %
     - 163
     - 10
     - 57
     - 39
   * - 5
     - 1408
     - 0
     - 226
     - 16.1 %
     - 112
     - 3
     - 50
     - 61
   * - 6
     - 1408
     - 0
     - 257
     - 18.3 %
     - 103
     - 13
     - 85
     - 56
   * - 7
     - 1408
     - 0
     - 195
     - 13.8 %
     - 75
     - 5
     - 56
     - 59
   * - 8
     - 1408
     - 0
     - 229
     - 16.3 %
     - 136
     - 10
     - 51
     - 32
   * - all
     - 11264
     - 0
     - 1767
     - 15.7 %
     - 879
     - 53
     - 435
     - 400

The float model gives 1764 wrong wraps in all, and no seed differs from
the fixed model by more than one. Without the amplitude spread
(--spread 0) the weaker rate is 16.7 % (1876).

The close scene
~~~~~~~~~~~~~~~

One result of seed 7 has count 2 and is left out, so the seeds give
11,263 results with three angles. A wrong wrap goes to the next wrap on
either side, and 24 of the 1568 go two wraps away. A result can hold
more than one wrong wrap.

.. list-table::
   :header-rows: 1

   * - seed
     - results
     - wrong at 0.1
     - wrong at 0.45
     - wrong at -0.3
     - of the angles
     - results with one
     - of the results
   * - 1
     - 1408
     - 73
     - 79
     - 60
     - 5.02 %
     - 199
     - 14.1 %
   * - 2
     - 1408
     - 73
     - 78
     - 67
     - 5.16 %
     - 200
     - 14.2 %
   * - 3
     - 1408
     - 84
     - 73
     - 77
     - 5.54 %
     - 219
     - 15.6 %
   * - 4
     - 1408
     - 67
     - 57
     - 53
     - 4.19 %
     - 164
     - 11.6 %
   * - 5
     - 1408
     - 49
     - 52
     - 49
     - 3.55 %
     - 137
     - 9.7 %
   * - 6
     - 1408
     - 68
     - 75
     - 48
     - 4.52 %
     - 174
     - 12.4 %
   * - 7
     - 1407
     - 83
     - 46
     - 65
     - 4.60 %
     - 185
     - 13.1 %
   * - 8
     - 1408
     - 53
     - 82
     - 57
     - 4.55 %
     - 172
     - 12.2 %
   * - all
     - 11263
     - 550
     - 542
     - 476
     - 4.64 %
     - 1450
     - 12.9 %

Counted on angle pairing the seeds give 5.40 to 9.52 % of the angles
over 1 degree, 7.61 % in all. The float model gives 1449 results with a
wrong wrap in all. One angle of seed 7 in the fixed model is more than
1 degree off without a wrong wrap.

Dependence on the SNR
~~~~~~~~~~~~~~~~~~~~~

The wrong wraps come from the cross terms that the eight-snapshot window
leaves, and these scale with the arrivals and not with the noise. The
commands above were run again with --snr 20, 60 and 80 for the weaker
scene and with --snr 65 for the close one. For a given seed the scene
draws the same phases and spreads at every SNR, and only the noise
differs.

.. list-table::
   :header-rows: 1

   * - scene
     - SNR (dB)
     - results with a wrong wrap
     - rate
   * - weaker
     - 20
     - 1819 of 11264
     - 16.1 %
   * - weaker
     - 40
     - 1767 of 11264
     - 15.7 %
   * - weaker
     - 60
     - 1762 of 11264
     - 15.6 %
   * - weaker
     - 80
     - 1759 of 11264
     - 15.6 %
   * - close
     - 45
     - 1450 of 11263
     - 12.9 %
   * - close
     - 65
     - 1443 of 11263
     - 12.8 %

From 40 to 80 dB no seed of the weaker scene moves by more than 8
results, and the stronger arrival stays right at every SNR. At 20 dB
the noise adds a little, and the rate rises by 0.5 of a percentage
point. The share of the weaker arrival's wraps between -90 and +90
degrees does move with the SNR (435 and 400 at 40 dB, 689 and 136 at
80 dB). Its long-baseline phase is 0, and the sign of the root's phase
selects the set of wraps that is searched, so the noise decides for
each result on which side it lands.

Not measured
------------

Unequal powers and arrivals closer than 90 degrees of long-baseline
phase were measured only in the two named scenes above. sin(theta)
beyond 0.8, SNR values other than 20 and 60 dB in the drawn cases, and
the effect of repeats and of resets on the tracks were not measured. The
first results after the window fills, which start from the empty seeds,
are left out. The figures were made again after the empty seeds moved to
20, 140 and 250 degrees and the track update began to reuse the words
read for the seeds, and did not change.
