Arnica-DOA specification
========================

Arnica-DOA estimates up to three arrival angles for every range sample of
the 64 channel groups of an interferometric swath bathymetry sonar. Each
group is five stave rows high. Rows 1 to 4 are uniformly spaced at two
wavelengths and row 5 lies half a wavelength from row 1, so the short
baseline is one quarter of the long one. For an arrival at elevation
angle theta the phase step between adjacent long-baseline rows is
phi = 4 pi sin(theta), which wraps up to twice each way, and the phase
between row 1 and row 5 is phi / 4, which does not wrap.

The block is one flat level, ``arnica_doa``, in IHP SG13G2 with eight SRAM
macros. It runs on clk at 120 MHz and takes one snapshot of a group at
most every SLOT_CYCLES (N) cycles. Ports, registers and the result format
are given in the interface specification (doc/interface.rst). This
document gives the algorithm and its exact arithmetic, the pipeline, the
memories, the floorplan and the clocking.

Processing of one snapshot
--------------------------

For each accepted snapshot of group g the block

1. reads the oldest of the group's last eight snapshots from the snapshot
   memories and writes the new one in its place,
2. updates the 22 window sums of the group (16 of rows 1 to 4 and 6 of
   row 5 against rows 1, 2 and 3) by adding the products of the new
   snapshot and subtracting those of the oldest,
3. forms the forward-backward averaged 4 by 4 matrix, factors it by
   LDL^H with an order test at each of its first three pivots, and takes
   the prediction polynomial of the detected order (1 to 3),
4. refines the polynomial's roots from the track predictions by two
   simultaneous Newton steps (Weierstrass form),
5. takes the phase of each root, isolates each arrival's short-baseline
   phasor from the row-5 sums, picks the wrap of the long-baseline phase
   that agrees with it, and maps the unwrapped phase to an angle through
   the angle table with linear interpolation,
6. packs the result and presents it exactly 90 cycles after the snapshot,
7. updates one alpha-beta track per arrival in the track memory.

Arithmetic
----------

All arithmetic is two's complement integer arithmetic and every result
below is exact unless a shift or a saturation is written. ``x >>> s`` is
an arithmetic shift right (rounding toward minus infinity) and ``x << s``
a shift left. ``sat(x, w)`` limits x to the w-bit signed range; where it
changes x, the result is said to be clamped. ``bitlen(x)`` is the number
of bits of a non-negative x (0 for 0). ``wrap(x)`` is x reduced to 16-bit
two's complement. Phases are 16-bit binary angles in which 65536 is a
full turn. Complex values in Q13 are pairs of 18-bit signed integers with
13 fraction bits, and ``cmul(a, b)`` is their product with each part
shifted by ``>>> 13`` and saturated to 18 bits::

    cmul(a, b).re = sat((a.re b.re - a.im b.im) >>> 13, 18)
    cmul(a, b).im = sat((a.re b.im + a.im b.re) >>> 13, 18)

``conj`` negates the imaginary part, saturating at 18 bits.

Products and window sums
~~~~~~~~~~~~~~~~~~~~~~~~

Sample r of a snapshot (r = 1 to 5) has the parts I_r and Q_r. The
product of rows i and j is x_i conj(x_j), shifted right by 4::

    re(i, j) = (I_i I_j + Q_i Q_j) >>> 4
    im(i, j) = (Q_i I_j - I_i Q_j) >>> 4

The 22 window sums are the sums of these parts over the last eight
snapshots of the group: P_1 to P_4 (the real parts of (r, r)), C_ij for
(i, j) = (2, 1), (3, 1), (4, 1), (3, 2), (4, 2), (4, 3) and C_5j for
j = 1, 2, 3 (real and imaginary parts). A sum is updated by adding the
new snapshot's part and subtracting the part of the snapshot that it
replaces, in 32 bits. The part of the replaced snapshot is taken as zero
while the group's fill count is below 8, and the old sums are taken as
zero for the first snapshot after the group's valid bit was cleared. A
window sum stays within 2^30 in magnitude, so no update overflows.

Forward-backward average and normalisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward-backward average F = R + J R* J of the 4 by 4 matrix is
persymmetric and has six distinct entries, formed in 33 bits::

    a = P_1 + P_4        b = P_2 + P_3
    c = C_21 + C_43      d = 2 C_32
    e = C_31 + C_42      f = 2 C_41

The matrix M used below has M_11 = M_44 = a, M_22 = M_33 = b,
M_21 = M_43 = c, M_31 = M_42 = e, M_32 = d and M_41 = f, with
M_ji = conj(M_ij).

All ten values are shifted by one amount so that the larger diagonal
entry uses 17 bits. With n = bitlen(max(a, b)) and s = n - 17, each value
v becomes ``sat(v >>> s, 18)`` for s >= 0 and ``sat(v << -s, 18)`` for
s < 0. The six row-5 parts are normalised separately to 15 bits: with
m5 the largest magnitude among them and s5 = bitlen(m5) - 15, each
becomes ``v >>> s5`` or ``v << -s5`` in 16 bits (R51, R52, R53).

Reciprocal
~~~~~~~~~~

``recip(X)`` of a non-negative integer X gives a 16-bit mantissa r and
the length n = bitlen(X), with 1/X close to r 2^(-14-n) for X > 0::

    m  = X << (17 - n)            for 1 <= n <= 17
    m  = X >> (n - 17)            for n > 17        (2^16 <= m < 2^17)
    m  = 2^16                     for X = 0
    r0 = SEED[(m >> 10) & 63]
    t  = (m r0) >> 16
    r  = 2 r0 - ((t r0) >> 15)

SEED[k] = floor(2^31 / (65536 + 1024 k + 512) + 0.5) for k = 0 to 63.

recip(0) is (32767, 0), the mantissa of recip(1) with length 0. The
solve and root units form a reciprocal of every pivot and every step
energy on their schedules, also of those that are never used, so X = 0
does occur. The rules below never use such a result.

LDL^H factorisation and order test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first three pivots of M = L D L^H are found column by column. Entries
of L are Q13. For pivot p with value D_p and (r_p, n_p) = recip(D_p)::

    L_ip = sat((M_ip r_p) >>> (1 + n_p), 18)     (each part, i > p)
    M_ij <- M_ij - (L_ip conj(M_jp)) >>> 13       (i >= j > p)

where the update forms each part of the complex product exactly, shifts
it, subtracts and saturates the result to 18 bits. A diagonal update
keeps only the real part, (L.re M.re + L.im M.im) >>> 13. The updates
needed are, after pivot 1, M_22, M_32, M_42, M_33 and M_43, and after
pivot 2, M_33 and M_43. D_1 = M_11, D_2 = M_22 and D_3 = M_33, each taken
after the updates of the earlier pivots.

With the order fraction F (register ORDER) and the floor 32, a pivot
D_p (p > 1) is small when D_p <= 32 or 256 D_p < F D_1. The order m is

- 0 when D_1 <= 32 (rank loss),
- 1 when D_2 is small,
- 2 when D_2 is not small and D_3 is small,
- 3 otherwise.

A pivot beyond the order is never used, so no small pivot is inverted.

Prediction polynomial
~~~~~~~~~~~~~~~~~~~~~

The polynomial of order m is row m + 1 of L^-1. It is monic, and its
roots lie close to exp(j phi_k) of the arrivals. With every product a
``cmul`` and every sum saturated to 18 bits::

    m = 1:  g0 = -L_21
    m = 2:  g1 = -L_32
            g0 = h0,   h0 = cmul(L_32, L_21) - L_31
    m = 3:  g2 = -L_43
            g1 = cmul(L_43, L_32) - L_42
            g0 = (cmul(L_42, L_21) - L_41) - cmul(L_43, h0)

The solve is clamped if an L entry of pivots 1 to m or a product, sum
or coefficient of the polynomial is clamped; saturation in the
normalisation, the M updates and the angle unit does not count. Its
quality figure is ``min(255, (D_m r_1) >> (6 + n_1))``, the last
accepted pivot D_m against the first in 1/256.

Root refinement
~~~~~~~~~~~~~~~

For m = 1 the root is z_0 = -g0. For m = 2 and 3 the roots start at the
seeds s_0 to s_(m-1) given by the track unit and take two simultaneous
steps. In each step, for every root k, from the values of the previous
step::

    p_k   = polynomial at z_k, by Horner:
            m = 3: t = z_k + g2;  t = cmul(t, z_k) + g1;  p = cmul(t, z_k) + g0
            m = 2: t = z_k + g1;  p = cmul(t, z_k) + g0
    den_k = z_k - z_j                              (m = 2)
            cmul(z_k - z_i, z_k - z_j)             (m = 3; i < j the others)
    E     = den.re^2 + den.im^2                    (exact)
    w_k   = 0, and the step is clamped,            if E < 2^17
    w_k   = sat((sat(num >>> (n - 16), 18) r) >>> 17, 18)   otherwise,
            with (r, n) = recip(E) and num = p_k conj(den_k), each part
            exact: num.re = p.re den.re + p.im den.im,
                   num.im = p.im den.re - p.re den.im
    z_k  <- sat(z_k - w_k, 18)

Sums and differences are saturated to 18 bits. The root unit is clamped
if any of its values is clamped. Root k belongs to track k.

Angle
~~~~~

For every root k < m, the long-baseline phase is psi_k = vec(z_k), where
``vec(x, y)`` is a 16-iteration CORDIC in vectoring mode::

    if x < 0: X = -x, Y = -y, Z = -32768   else X = x, Y = y, Z = 0
    for i = 0 to 15:
        if Y >= 0: X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]
        else:      X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]
    result wrap(Z)

A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
X and Y are held in 21 bits, which never overflow.

The short-baseline phase of arrival k filters the row-5 sums with the
polynomial whose roots are the other arrivals, which leaves the
arrival's own phasor rotated by a known angle::

    m = 1:  phis = vec(R51)
    m = 2:  g = R52 - cmul(conj(z_j), R51)
            phis = vec(g) + vec(z_k - z_j)
    m = 3:  u = conj(z_i + z_j),  v = conj(cmul(z_i, z_j))
            g = R53 - cmul(u, R52) + cmul(v, R51)
            phis = vec(g) + vec(z_k - z_i) + vec(z_k - z_j)

with 18-bit saturation of every sum and difference and the phase sum
taken by wrap. Of the four unwrapped candidates phi = psi + 65536 w, with
w from -2 to 1 when psi >= 0 and from -1 to 2 when psi < 0, the one with
the smallest ``|wrap((phi >>> 2) - phis)|`` is taken, the lowest w on a
tie (``|-32768|`` counts as 32768). phi lies in [-131072, 131071], which
spans -4 pi to 4 pi.

The table holds the angle at the lower edge of each of 512 equal steps
of phi. With p = phi + 131072, k = p >> 9 and f = p & 511::

    T0 = TABLE[k]
    T1 = TABLE[k + 1],  or TABLE_END for k = 511
    angle_k = sat(T0 + (((T1 - T0) f) >>> 9), 16)

Result
~~~~~~

The count is m, except that it is 0 while the group's window is not yet
full (fewer than eight snapshots since the valid bit was set, this one
included) and for a repeated group. The quality is the solve's figure,
and 0 when the count is 0 or the solve or the root unit was clamped.
Angles with k >= count are 0.

Limits of the method
~~~~~~~~~~~~~~~~~~~~

The bit-exact model and its double-precision twin agree to a few
thousandths of a degree, so the limits below belong to the method and
not to the arithmetic (runs/model_accuracy.rst gives the figures).

- The row-5 filter removes the other arrivals only as far as their cross
  terms average out over the eight-snapshot window. With three arrivals
  of equal power at 20 dB, 7.65% of the angles, paired with the arrivals
  by least squared error, lie more than 1 degree from theirs.
- A weaker arrival keeps more of the stronger one's cross term. With two
  arrivals at sin(theta) = 0.3 and -0.5, the second 6 dB weaker, at
  40 dB and with each amplitude varying from 0.7 to 1.3 between
  snapshots, the stronger arrival is always right and the weaker one
  takes a wrong wrap (to 0, 30, -90 or 90 degrees) in 11.4 to 19.1% of
  the 1408 results of each seed, 15.7% over eight seeds.
- Arrivals closer than 90 degrees in long-baseline phase also meet wrong
  wraps. Three equal arrivals at sin(theta) = 0.1, 0.45 and -0.3 at
  45 dB, two of them 72 degrees apart, give a result with a wrong wrap
  in 9.7 to 15.6% per seed, 12.9% over eight seeds.
- These rates are set by the window's cross terms, not by the noise.
  The weaker arrival's rate is 15.7% at 40 dB and 15.6% at 80 dB, and
  the three close arrivals give 12.8% at 65 dB (runs/model_accuracy.rst,
  Weaker and close arrivals).
- Two arrivals whose long-baseline phases coincide, such as two equal
  arrivals at plus and minus 30 degrees, give one root, and their
  short-baseline phasors cancel. The block reports one arrival with
  quality 255, at 0 degrees or, about as often, at 90 or -90 degrees.
- A dead row breaks the shift structure of the rows. With row 3 dead and
  one arrival at 10 degrees the block reports two arrivals, 10.0 and
  67.4 degrees (scene dead_row of tests/cases/scene.py, 30 dB).
- Near endfire the table's linear interpolation departs from asin: at
  sin(theta) = 0.998 the loaded table gives 87.4 degrees for 86.4.


Tracks
~~~~~~

Each group has three track words in the track memory (words 0 to 2 of
the group; word 3 is unused), each holding a valid flag, a phase psi and
a rate, both 16-bit binary angles.

The seeds are formed from the words as read. Every track counts as
invalid for the snapshot that finds its group's valid bit clear (the
group's first snapshot) and for a repeat. A repeat can be accepted before
the first snapshot since reset has written the group's words, and then
reads words that were never written. Its seeds are the empty seeds,
its count is 0 and it writes nothing, so no result and no track word
depends on a word that was never written. A later snapshot of the group
that is not a repeat is accepted only after the first snapshot's last
write. The predicted phase of track k is
wrap(psi + rate) for a valid track and the empty seed E_k otherwise,
with E = 3641, 25486, -20025 (20, 140 and 250 degrees). No two of these
lie mirrored about either axis or opposite each other, because such a
pair stays symmetric under the steps of a polynomial with that symmetry
(z^2 + 1 from 30 and 150 degrees meets at the origin). Seed phases are then separated: s_0 is the
prediction of track 0, and for k = 1, 2 the prediction c of track k is
replaced by wrap(s_(k-1) + 21845) when ``|wrap(c - s_j)| < 2048`` for some
j < k. The seed value is rot(s_k), a 16-iteration CORDIC in rotation mode
that gives 8192 (cos, sin) in Q13::

    t = s; flip = 0
    if t > 16384:  t = t - 32768, flip = 1
    if t < -16384: t = t + 32768, flip = 1
    X = 4975, Y = 0, Z = t
    for i = 0 to 15:
        if Z >= 0: X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]
        else:      X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]
    result (-X, -Y) if flip else (X, Y)

Every accepted snapshot that is not a repeat writes all three words,
computed from the words read for its seeds. For k < count, a track that
was valid moves to::

    pred = wrap(psi + rate)
    e    = wrap(psi_k - pred)
    psi  = wrap(pred + ((ALPHA e) >>> 8))
    rate = sat(rate + ((BETA e) >>> 8), 16)

and a track that was not valid starts at psi = psi_k with rate 0. Tracks
k >= count are written as zero (not valid). ALPHA and BETA are unsigned
8-bit gains from register GAIN.

Pipeline
--------

Latency is fixed at 90 cycles. Edges are counted from the edge E that
samples snap_valid into the input register, and each unit starts a
snapshot at a fixed edge whatever N is.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work for one snapshot
     - edges
   * - input
     - arnica_doa
     - boundary registers, acceptance
     - E to E+1
   * - window
     - doa_window
     - group state lookup, oldest snapshot read, new one written to the same address
     - E+1 to E+4
   * - covariance
     - doa_covariance
     - 44 new and 44 old products, 22 sums read, updated and written, average and normalisation
     - E+4 to E+16
   * - solve
     - doa_solve
     - three pivots with reciprocals and order tests, polynomial
     - E+16 to E+40
   * - root
     - doa_root
     - two simultaneous Newton steps for up to three roots
     - E+40 to E+62 (E+63 with two lanes)
   * - angle
     - doa_angle
     - root phases, short-baseline phases, wrap choice, table interpolation
     - E+62 to E+86 (E+63 to E+87 with two lanes)
   * - result
     - doa_result
     - count and quality rules, packing, output register
     - E+86 to E+89 (E+87 to E+89 with two lanes)
   * - track
     - doa_track
     - read at E+24, seeds by E+40, gains sampled at E+64, writes from E+76 (E+65 and E+77 with two lanes)
     - E+24 to about E+90

res_valid is driven from a register loaded at edge E+89, so the outside
samples it at E+90.

The solve and root engines are paired in lanes. There are K = ceil(24 /
N) lanes, one for each solve engine, since the solve unit is 24 cycles
long, and each lane holds one solve engine and one root engine (the root
unit, 22 cycles long, would need ceil(22 / N), which is one fewer at N =
22 and 23 only). Accepted snapshots are dealt to the lanes in turn by
one turn register in the solve unit, so an engine always finishes before
its next snapshot arrives, at any spacing of N cycles or more. Each
solve engine has output registers of its own, read only by the root
engine of its lane, so nothing selects between the engines at the
solve's end. Each engine runs its own fixed schedule and has its own
multipliers, so the multiplier count of these units follows N.

With one lane (N = 24) the root engine's last step goes straight into
the root unit's output registers. With two lanes (N = 12 to 23) each
root engine's result is first held for a cycle in registers of its own,
and the output registers then collect from the engine that finished. The
collect takes one edge, so the angle unit starts at E+63, gains are
sampled at E+65, track writes are queued at E+77 and the angle unit
delivers at E+87, and the result unit pads one cycle less, so res_valid
still comes from a register loaded at E+89. A selection between two
engines placed apart costs about 0.2 ns of logic and 0.4 ns of wire at
the slow corner, which a full-period chain cannot carry (Arnica-DOA
design review of the architecture plan, Third round, case 23). The angle unit has one pipeline whose
vectoring CORDIC, complex multiplier, table port and interpolation
multiplier are each used at fixed edges within a span of at most 12
edges, so snapshots 12 or more edges apart never meet in it. The
covariance unit updates one sum word of each of its three memories per
cycle and finishes in eight cycles at every N. The track unit keeps the
words read for each snapshot until its update, in ceil(48 / N) entries,
or ceil(49 / N) with two lanes, whose collect cycle delays the update by
one edge (four entries at N = 16).

SLOT_CYCLES is 24 in the base (level arnica_doa), where every unit has
one engine (runs/slot_cycles.rst). It then takes a snapshot every 24
cycles at most, 5 million snapshots a second, which serves 42 of the 64
groups at the full range-sample rate. The speed grade arnica_doa_s16 is
the same RTL at SLOT_CYCLES = 16, with two lanes, which serves all 64
groups (see Speed grade arnica_doa_s16). The grade is chosen by the
define DOA_SLOT_CYCLES of the design file (design_s16.json), whose
default in rtl/doa_pkg.sv is the base's 24, so the top module has no
parameter override in either grade.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - holds
     - address
   * - u_snap0, u_snap1, u_snap2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - rows 1 and 2, rows 3 and 4, and row 5 (upper 32 bits unused) of the last eight snapshots
     - {group, slot}
   * - u_sum0, u_sum1, u_sum2
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - the 22 window sums, eight, seven and seven per macro, read on port B and written on port A
     - {group, word}
   * - u_track
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - three track words per group
     - {group, word}
   * - u_table
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - the angle table
     - step

Every macro has its address, controls and write data in registers in
front of its pins, and its read data is captured in registers at its
pins. BIST inputs are tied off, A_DLY and B_DLY are tied to 1, the bit
masks are all ones, and the memory enables are held low while scan_en is
high. The per-group valid bit, write slot and fill count are registers
reset by rst_n, so no memory needs clearing after reset. The table keeps
its contents through either reset.

The track memory has one port. Each snapshot reads the group's three
words at E+24 to E+26, keeps them for its update, and queues its three
writes at E+76 (E+77 with two lanes). A queued word is written at the first edge at which no
read uses the port (E+76 or E+77 at the earliest), in order, so that reads never
wait. Reads of two snapshots never meet, because snapshots are at least
12 edges apart. The words kept from E+24 are still the group's words at
E+76 or E+77: the writes of an earlier snapshot of the group have landed before
this one is accepted, and a later one is a repeat, which writes nothing. A group is busy from the acceptance of a snapshot that is not
a repeat until the edge that writes its last word, and a snapshot
sampled at that edge is not a repeat. A snapshot accepted while its
group is busy is a repeat.

Implementation
--------------

The block is implemented flat, as one level with no hardened partition,
so timing is signed off on the whole layout at once and no flat timing
across a hierarchy is needed.

Arithmetic kept apart
~~~~~~~~~~~~~~~~~~~~~

Five arithmetic functions are modules of their own, instantiated where
the function is used, with their registers left outside them where they
were:

.. list-table::
   :header-rows: 1

   * - module
     - function
     - instances
   * - doa_part
     - one part of x_i conj(x_j), two 16 x 16 products and a sum
     - six, the new and old part of each covariance lane
   * - doa_scale_fb
     - block normalisation of a forward-backward entry, (v << 17) >>> n saturated to 18 bits
     - two, the stream and held shifters of the covariance unit
   * - doa_scale_r5
     - block normalisation of a row-5 entry, (v << 15) >>> n
     - two, the first and second row-5 shifters
   * - doa_cmul
     - the angle unit's complex product, four 18 x 18 products
     - one
   * - doa_blend
     - one product of the table interpolation, added to the held one
     - one

Synthesis keeps them as borders with the ports of the text and
optimises nothing across them; each place is built where it stands, as a
variant of its module where the surroundings differ (doa_part,
doa_part$1 ..). The layout takes the same cells flattened by name, each
named by the path of its kept instance. Why the parts prove the whole:

- the flow's synthesized netlist holds exactly the cells of the
  hierarchical netlist, by name, library cell and net (checked at each
  synthesis and again at each proof);
- the block is proved equal to the RTL with every kept instance a box at
  its pins in both designs: the same module name, the same pins and
  widths, no parameters, and the same instance names, so each box of the
  netlist stands where the RTL instantiates that module and is driven and
  read alike;
- each variant's netlist is proved equal to the RTL of its module alone,
  as a combinational function of its pins.

A box that computes its module's function in both designs, at pins that
agree, gives the block the same function as the RTL with the module's
text in place, so the flat netlist computes what the RTL computes.
runs/equivalence.rst lists each kept instance with its proof.

The RTL was frozen at commit 831ac40. From then on an RTL change needs
its reason from a report, a review or a failing test, named in its
commit. Five changes followed for the base and three for the speed
grade that left the base's synthesized netlist byte-identical (sha256
bc935bff... of the flat netlist), and then two for both grades, to the
APB bridge, which give the base the flat netlist 7e074a97...:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 112bbaa
     - scan_in and scan_out widened to 13 chains
     - the floorplan and scan check failed with seven clk chains of about 1,087 flops against at most 700
   * - 8834a43
     - doa_recip gives length 0 for a zero operand
     - recip(0) was undefined
   * - 08137fb
     - every track of a repeat is taken as empty
     - a repeat of a group's first snapshot read track words that were never written
   * - cb5e7da
     - plain case in place of unique case over the root engine's one-hot phase
     - a register-by-register equivalence proof found 470 root engine lane points differing where unique case leaves the reference open (runs/equivalence.rst)
   * - the commit that adds rtl/doa_part.sv
     - the covariance parts, the two shifters of each kind, the angle unit's complex product and the interpolation product become kept modules (Arithmetic kept apart, above)
     - the flat proof of the RTL against the synthesized netlist left 115 to 2,118 points undecided after 900 s, depending on its thread count, first in the covariance parts and the row-5 shifter (runs/equivalence.rst)
   * - 8c81ea3
     - solve and root engines paired in lanes, each solve engine with its own output registers, root results held a cycle before one collect register, the result unit padding one cycle less with two lanes
     - the selections at the end of the solve and root engines' full-period chains (Arnica-DOA design review of the architecture plan, Third round, case 23); placed at 16 cycles, the solve hand-off went from +0.611 to +1.346 ns (runs/lanes_s16.rst)
   * - a1d895b
     - the root unit's collect as a chain of two-way selections, not an indexed read
     - the grade's block proof left eight registers of an unread context bit without a partner behind the indexed read (runs/equivalence.rst)
   * - 8839804
     - the track unit keeps ceil(49 / N) entries with two lanes
     - the grade's bench: the workload's update of group 1's ninth snapshot used another group's track word (runs/bench.rst)
   * - 9b21459
     - each half of the APB bridge reset by its own domain's reset alone, the other domain's reset taken through synchronizers, a withdrawn table access left unacknowledged, the acknowledged data without reset
     - a reset of one domain alone inside the window of an edge of the other clock could end a transfer without error and hang the APB port, or write a table entry that was never addressed (doc/design_review.rst, case 47; make bench-reset-crossing)
   * - 8b66db8
     - bridge_request cleared by rst_n at once and held low until two pclk edges after the clk domain's reset releases in the pclk domain, the pclk synchronizer of that reset without a reset of its own
     - after a short rst_n pulse the clk half served a request that the pclk half ended with apb_pslverr, so the write landed and its acknowledge ended the next transfer with the wrong data (doc/design_review.rst, case 48; make bench-reset-pulse)

The outline was derived once, from the netlist of the RTL of commit
831ac40 at SLOT_CYCLES = 24 (doc/floorplan.rst), and is a fixed figure
of the flow from then on (flow/outline.tcl: die from (0.16, 2.68) to
(2,657.12, 1,773.92) um, core 20 um inside it on the placement grid).
A later netlist moves the utilization, not the outline:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (mm2)
   * - die
     - 2,656.96
     - 1,771.24
     - 4.706
   * - core
     - 2,616.96
     - 1,731.24
     - 4.531

Size
----

The block's size per unit at SLOT_CYCLES = 24 is measured by one
synthesis that keeps the units, the memory wrappers and the clock gates
as modules of their own (``make synth-units``, tools/synth_units.tcl of
commit 5ebe13d, RTL of commit 112bbaa). Engines, reciprocals and CORDICs
are counted in the unit that holds them, and the input registers and
reset synchronizers of the top level with the window unit. The budget is
the estimate at N = 16 (Arnica-DOA architecture, section Cell budget at
N = 16). Area is standard cell area. The eight macros are counted among
the cells of the memory wrappers and add 1,018,417 um2.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - budget (cells)
   * - window and input
     - 2,300
     - 680
     - 49,698
     - 1,500
   * - covariance
     - 22,292
     - 997
     - 254,043
     - 9,000
   * - solve
     - 14,254
     - 1,090
     - 179,451
     - 8,500
   * - root
     - 28,169
     - 1,557
     - 337,868
     - 7,000
   * - angle
     - 14,528
     - 1,110
     - 187,723
     - 3,000
   * - track
     - 8,337
     - 1,072
     - 127,275
     - 2,000
   * - result
     - 351
     - 131
     - 8,763
     - 1,000
   * - APB and registers
     - 1,097
     - 266
     - 21,387
     - 1,000
   * - memory wrappers and clock gates
     - 1,949
     - 779
     - 50,542
     -
   * - total
     - 93,277
     - 7,682
     - 1,216,750
     - 33,000

The table sums to 2,020 cells (2.2%) more than the flat synthesis of the
same RTL, which gives 91,257 cells and the same 7,682 registers, because
logic is not merged or restructured across the kept module borders.

The estimate fell short in the five arithmetic units. The budget was set
at N = 16, where the solve, root and angle units hold two engines each,
yet at N = 24 with one engine each these five units hold 87,580 cells
against 29,500 budgeted. The root unit is four times its budget, the
angle and track units more than four times, the covariance unit 2.5
times and the solve unit 1.7 times. The registers alone take half the
budget of the track unit (1,072 of 2,000) and more than a third of that
of the angle unit (1,110 of 3,000), which left little for the rotation
CORDIC and gain multipliers of the track unit, or for the vectoring
CORDIC, complex multiplier and interpolation multiplier of the angle
pipeline. The covariance unit forms
its 44 new and 44 old products in eight cycles at every N (see
Pipeline), so its size does not follow N. The memory wrappers and clock
gates had no budget. Window and input, result, APB and registers come
within about 800 cells of theirs. The estimate did not count an engine
per unit holding its own multipliers, reciprocal and state for a whole
schedule.

Speed grade arnica_doa_s16
--------------------------

The speed grade arnica_doa_s16 is the same RTL at SLOT_CYCLES = 16,
which takes a snapshot every 16 cycles, so that 64 groups fill the 1,024
cycles of one range sample and every group is served at the full rate.
Ports (the thirteen scan chains included), clocks, modes, budgets, the
90-cycle latency, the eight macros and the clock targets are the base's,
so the top level can take either grade.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - speed grade
   * - level
     - arnica_doa
     - arnica_doa_s16
   * - design file
     - design.json
     - design_s16.json, which defines DOA_SLOT_CYCLES as 16
   * - sign-off configuration
     - signoff/arnica_doa.toml
     - signoff/arnica_doa_s16.toml
   * - locked limits
     - signoff/arnica_doa.limits.toml
     - signoff/arnica_doa_s16.limits.toml
   * - build folder
     - build/
     - build/s16/ (make GRADE=s16)
   * - lanes (solve and root engine pairs)
     - 1
     - 2
   * - track entries, ceil(48 / N), or ceil(49 / N) with two lanes
     - 2
     - 4
   * - collect cycle in the root unit
     - none
     - one, taken from the result unit's padding

The top module is arnica_doa in both, with no parameter override. The
grade's bench runs are the bench of the base on vectors made by the
reference model at N = 16 (tests/cases/s16, runs/bench.rst).

The grade's synthesis at commit 8839804 gave 136,792 cells and 10,751
registers flat, and 136,281 cells in the synthesis that keeps the units
apart, whose units sum to 136,275 (runs/size_s16.rst, which
keeps the count of every synthesis of the grade). The planned size of
about 134,000 cells came from the RTL before the lanes, which
synthesizes to 133,332 cells and 9,982 registers at N = 16. The lanes
add about 670 registers (a second set of solve output registers and the
root unit's held results) and the fourth track entry about 100, with
their loads, so the planned size is corrected to about 137,000 cells and
10,750 registers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - engines by instance
   * - window and input
     - 2,314
     - 680
     - 49,980
     -
   * - covariance
     - 22,672
     - 997
     - 260,642
     -
   * - solve
     - 28,532
     - 2,179
     - 360,504
     - 2 (u_solve.g_engine[0], [1])
   * - root
     - 55,646
     - 3,336
     - 675,936
     - 2 (u_root.g_engine[0], [1])
   * - angle
     - 14,515
     - 1,110
     - 187,784
     - none
   * - track
     - 9,195
     - 1,272
     - 143,946
     - 4 entries (u_track.kept_prediction[0] to [3])
   * - result
     - 347
     - 130
     - 8,703
     -
   * - APB and registers
     - 1,106
     - 266
     - 21,340
     -
   * - memory wrappers and clock gates
     - 1,948
     - 779
     - 1,068,934 (the macros included)
     -
   * - sum of the units
     - 136,275
     - 10,749
     - 2,777,768
     -

The solve and root units are twice the base's (28,532 against 14,212
and 55,646 against 27,198), the track unit holds two more entries, and
the other units are the base's within the spread of the unit synthesis.


Register-bank clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade serves all 64 groups, so its seven unit clock gates stay open
through the workload, while most of its registers load in a few of the 16
cycles of a slot. Synthesis of the grade therefore turns the enable of
each bank of registers into a clock gate (sg13g2_slgcp_1, the unit
gates' cell, with scan_en on its test enable), and the hold logic in
front of those registers goes. The base's synthesis is unchanged.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - reason
   * - least bank width
     - 4 registers
     - 6,802 of the 6,845 enable registers of the gated units lie in banks
       of four or more (runs/power_s16.rst), and below four a gate's own
       clock pin costs about as much as the flops it stops
   * - most flops behind one gate
     - 8, and 32 fF of flops and wire
     - the kit's fanout limit, and a 0.15 ns edge at the typical corner,
       the clock pins' limit
   * - gate delay taken for the enable rule
     - 0.355 ns
     - the gate's slow-corner delay at eight flops (39 fF, 0.174 ns input
       edge), from the kit's tables
   * - left out
     - u_apb (the pclk domain), u_regs (the clk side of the APB bridge),
       the four reset synchronizers
     - the bridge's crossing is qualified by a multiplexer that a gated
       clock would replace, and the synchronizers must see every edge

A gate's clock pin leads its flops by the gate's own delay, so synthesis
carries that lead as the clock-gating setup check
(constraints/arnica_doa_s16_synth.sdc), and a bank whose enable arrives
later keeps its hold logic. In the grade's synthesis 26 registers keep it
that way and 105 in banks under four. The same file times scan_en,
scan_mode, rst_n and presetn from their clocks for synthesis alone,
because synthesis gates no enable behind an untimed input or a path
exception, and without this no bank behind the unit gates or the reset
synchronizers is gated.

Synthesis gives each bank one gate for each eight registers in bit
order. After global placement the layout flow deals each bank's flops
out again by location (flow/gate_leaves.tcl), halving a bank along its
wider spread until each part holds at most eight flops and 32 fF, and
adds copies of the bank's gate, on the same clock, enable and test
enable, where the parts outnumber the gates. The tree stage deals the banks out
again in the same way on the legal placement (flow/clock_tree.tcl),
because detailed placement can pull a leaf's flops apart in a dense
core. Each gate then stands at the centroid of its leaf and drives it
directly, in the place of the leaf buffer, and the tree builder takes
the gate's delay into its balance. Before the other trees are built, a
buffer above the leaves of a unit gate's tree whose edge is slower than
0.07 ns on the placement estimate is sized up to sg13g2_buf_16, because
the deepest gated trees set the insertion delay of the whole clock. The
unit gates keep their branches from the trunk's end. The gates are
sinks of the unit gates' trees, and the tree builder hangs each where
its balance puts it (in release 2.1 four to seven buffers below its unit
gate, six for 1,413 of the 2,013), not on a level chosen by the flow.
The flops' mean and the SRAM clock pins' lead are left to that balance.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1, gated
     - request reset, gated
   * - cells in synthesis (flat)
     - 136,792
     - 122,930
     - 122,645
   * - registers
     - 10,751
     - 10,751
     - 10,753
   * - gated registers, gates in synthesis
     - none
     - 7,057 behind 969 gates
     - 7,083 behind 973 gates
   * - gates in the layout
     - 7 unit gates
     - 7 unit gates and 2,013 bank gates (1,044 copies)
     - 7 unit gates and 1,903 bank gates
   * - power at the workload, typical corner
     - 133.51 mW
     - 113.81 mW
     - 115.94 mW
   * - clk insertion and skew, slow corner
     - 2.259 ns and 0.316 ns
     - 2.580 ns and 0.357 ns
     - 2.599 ns and 0.375 ns
   * - clk insertion and skew, fast corner
     - 1.030 ns and 0.150 ns
     - 1.151 ns and 0.140 ns
     - 1.154 ns and 0.144 ns

The planned size of the grade falls with the hold logic, from about
137,000 to about 123,000 cells (runs/size_s16.rst, Register-bank clock
gates). The power, clock and closure figures of the gated layout are in
runs/power_s16.rst.

The grade has an ECO revision of its own, arnica_doa_s16_eco, for the
same top-level change as the base's: res_valid and res_data move to the
east half of the south edge, with buffers on their nets only, from the
grade's signed-off final database, by the base's method and script
(doc/revision.rst, Speed grade). Its configuration,
signoff/arnica_doa_s16_eco.toml, includes the grade's locked limits and
feed points, times snap_* and res_* at 4.4 ns, and freezes everything
but the 65 result pins against the grade's final DEF. The grade's
locked limits carry its frozen outline, 2,985.76 by 1,990.48 um, as a
goal on die_area_um2 of at most 5,943,200 um2. Release 2.0 held the
four configurations (arnica_doa, arnica_doa_eco, arnica_doa_s16 and
arnica_doa_s16_eco) from one checkout, and release 2.1 (commit b522267)
holds them with the grade's register-bank clock gates, signed off and
released from one fresh checkout (runs/release.rst, Release 2.1). After
the bridge fix all four were laid out and signed off again
(runs/reset_crossing.rst), and once more after the APB request got a
reset of its own, by one make signoff in a clean checkout
(runs/reset_pulse.rst).
