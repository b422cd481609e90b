ECO revision with the result pins on the south edge
===================================================

The ECO revision is a second layout of Arnica-DOA, delivered beside the
base for a top level whose result consumer sits south of the block. It
takes the base's final database and moves res_valid and res_data[63:0]
from the east edge to the east end of the south edge, where the
floorplan keeps the edge free of macros. Each result net gets a chain of
buffers along its new route. Nothing else changes: the RTL, the clock
tree, every other pin, every macro and every other cell keep what the
base has, and the block is still proved equal to the frozen RTL.

The revision has its own functional constraints, in which the snapshot
and result ports carry 4.4 ns, and its own sign-off configuration,
``signoff/arnica_doa_eco.toml``. The shift mode is timed with the base's
constraints.

Flow
----

``make revision`` runs after the base, on the final results of its ECO
stage (``REVISION_BASE``, by default ``build/flow/eco/results``, which
must hold ``6_final.odb``, ``.def`` and ``.spef``). The script
``flow/revision.tcl`` runs in one router session:

1. The base database, its extraction and the revision's constraints are
   read at the slow and fast corners.
2. The 65 pins are placed on the south edge.
3. Each result net gets its buffer chain (below).
4. Setup and hold are repaired with every other cell and net set
   dont_touch, so repair can only size, add or remove buffers of the
   chains.
5. Fill is lifted in a box 30 um around the new cells, the new cells are
   legalized with every other cell LOCKED (and PLACED again afterwards),
   the lifted fill is put back under its own name wherever no new cell
   took its place, and only the gaps left beside the new cells get new
   fill.
6. The wires of the changed nets are destroyed and routed again by an
   incremental global route and a detailed route, with antenna repair if
   the check finds a violation.

The flow's own final stage then writes the database, DEF, netlist, SPEF
and GDS into ``build/revision/results`` as ``6_final.*``. The port slack
before and after, on the base's extraction and on the revision's, goes
to ``build/revision/reports/ports_base.rpt`` and ``ports_revision.rpt``.

Pins
----

The pins are on Metal2, the layer of the other pins on the north and
south edges, at the pitch that the result pins had on the east edge
(7.46 um, snapped to the Metal2 tracks, so 7.20 or 7.68 um). res_data[0]
is westmost and res_valid eastmost, half a pitch inside the core's east
edge. The floorplan keeps the south edge free of macros east of x 1,650
of its 2,165 um core, which is x 2,014.61 in the die of the frozen
outline, and the script stops if the pins would start west of that.
The pins sit on the die's lower edge (y 2.68); the table gives the
centre of each in x, in um, as placed on the outline frozen with the
RTL.

.. csv-table::
   :header: port, x (um)

   res_data[0], 2155.84
   res_data[1], 2163.52
   res_data[2], 2170.72
   res_data[3], 2178.40
   res_data[4], 2185.60
   res_data[5], 2193.28
   res_data[6], 2200.48
   res_data[7], 2208.16
   res_data[8], 2215.36
   res_data[9], 2223.04
   res_data[10], 2230.24
   res_data[11], 2237.92
   res_data[12], 2245.60
   res_data[13], 2252.80
   res_data[14], 2260.48
   res_data[15], 2267.68
   res_data[16], 2275.36
   res_data[17], 2282.56
   res_data[18], 2290.24
   res_data[19], 2297.44
   res_data[20], 2305.12
   res_data[21], 2312.32
   res_data[22], 2320.00
   res_data[23], 2327.68
   res_data[24], 2334.88
   res_data[25], 2342.56
   res_data[26], 2349.76
   res_data[27], 2357.44
   res_data[28], 2364.64
   res_data[29], 2372.32
   res_data[30], 2379.52
   res_data[31], 2387.20
   res_data[32], 2394.40
   res_data[33], 2402.08
   res_data[34], 2409.76
   res_data[35], 2416.96
   res_data[36], 2424.64
   res_data[37], 2431.84
   res_data[38], 2439.52
   res_data[39], 2446.72
   res_data[40], 2454.40
   res_data[41], 2461.60
   res_data[42], 2469.28
   res_data[43], 2476.48
   res_data[44], 2484.16
   res_data[45], 2491.84
   res_data[46], 2499.04
   res_data[47], 2506.72
   res_data[48], 2513.92
   res_data[49], 2521.60
   res_data[50], 2528.80
   res_data[51], 2536.48
   res_data[52], 2543.68
   res_data[53], 2551.36
   res_data[54], 2558.56
   res_data[55], 2566.24
   res_data[56], 2573.92
   res_data[57], 2581.12
   res_data[58], 2588.80
   res_data[59], 2596.00
   res_data[60], 2603.68
   res_data[61], 2610.88
   res_data[62], 2618.56
   res_data[63], 2625.76
   res_valid, 2633.44

Budgets
-------

Both budgets count from the mean clock arrival at the registers, as in
the base:

.. list-table::
   :header-rows: 1

   * - ports
     - base
     - revision
   * - snap_* (input delay)
     - -max 3.3 ns, -min 0.0 ns
     - -max 4.4 ns, -min 0.0 ns
   * - res_* (output delay)
     - -max 3.3 ns, -min 0.0 ns
     - -max 4.4 ns, -min 0.0 ns

``constraints/arnica_doa_eco_func.sdc`` is generated from the base's
functional constraints by ``flow/revision_sdc.sh``, which changes only
the two -max lines and stops if it finds any other count of them. The
scan ports keep 3.3 ns. The locked port entry of 3.3 ns in
``signoff/arnica_doa.limits.toml`` still binds in this configuration. It
is met because a constraint's -max must be at least the limit, and the
revision's 4.4 ns is. The tighter budget is carried by the revision's
constraints and by its slack.

A result path leaves 8.333 - 4.4 - 0.25 = 3.683 ns from the mean clock
arrival for the flop's clock to output, the base's output and hold
buffers and the new chain. The longest new route is about 0.8 mm from
the old output buffer, and its chain takes about 1.1 ns at the slow
corner. A snapshot input has 3.683 ns from its pin to the flop, which its
input buffer and short wire meet with the base's placement.

Buffer chains
-------------

The output flops stay where they are. A flop moved to a leaf nearer the
south edge could land behind another unit's clock gate, and a flop moved
along its own leaf lengthens that leaf, with only about 0.06 ns of skew
headroom at the slow corner. The base's buffers at the old pins are kept
in place as the head of each chain.

Each chain starts 10 um from the buffer that drove the old pin, runs west
at that height to the new pin's x, then south, and ends in the first row
above the pin. Buffers (sg13g2_buf_4 as inserted) stand about every
200 um along that route, so a chain has 5 of them before repair. Repair
on the chains alone then sizes them down and takes out those that the
paths do not need. The chains' buffers are named
``revision_<port>_<n>`` and their nets ``revision_<port>_<n>_net``, with
the brackets of the port dropped.

At most 1,000 logic cells may be added, removed, resized or moved. Fill,
decap and tap cells are counted apart.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - passes when
   * - comparison with the base
     - ``make revision-compare``
     - ``scripts/compare_revision.tcl`` finds every clock buffer, delay cell, inverter and clock gate identical in master, place, orientation and the nets on each pin, both ways by name; every clock sink (flops, clock gates and the eleven SRAM clock pins) on the same net; the macros, the die and the other 282 pins (supply pins included) unchanged; and at most 1,000 logic cells changed. Its counts go to ``build/revision/reports/compare.rpt``.
   * - the comparison fails on faults
     - ``make revision-compare-negative``
     - the comparison fails on each of four doctored copies of the revision (``tests/revision/doctor.tcl``): a clock buffer resized, one moved, a buffer ahead of an SRAM clock pin removed with its load joined to its input, and a flop on another leaf
   * - equivalence with the RTL
     - ``make revision-equivalence``
     - the project's equivalence check proves the revision's netlist equal to the RTL
   * - the proof fails on faults
     - ``make revision-equivalence-negative``
     - the second step of the proof ends with a difference on each of two faulty copies of the revision's final netlist (``tests/equivalence/doctor.py``): a NAND2 behind a root engine lane register made a NOR2, and the data inverter of a set flop removed
   * - insertion delay and skew
     - ``make revision-clock``
     - the base's clock report, on the revision's DEF and SPEF, gives at most 2.7 ns of insertion delay and 0.6 ns of skew over every sink at each corner
   * - sign-off
     - ``make revision-signoff``
     - ``signoff/arnica_doa_eco.toml`` passes, with the equiv and rtl checks and a [frozen] table against the base's final DEF

The sign-off configuration includes the same locked limits and power feed
points as the base's. Its [frozen] table keeps ports, logic, clock tree,
outline, pins, pin order and placement of the base's final DEF, with the
65 moved ports excepted. Fill does not count in its placement item, so
the comparison script states the fill that gave way.

Picture
-------

``make revision-picture`` draws the south-east corner of the revision
into ``runs/<configuration>_revision_se.png`` with
``scripts/revision_picture.py``. The picture marks the cells that the
base's final DEF does not hold and the res_* nets, which are traced from
each pin back through buffers to the result register. Nets whose wires
differ from the base's are told apart from those that keep them. The
base's buffers on these nets, the new pins and the old pins are marked
too, and the legend gives each count. The window is fitted to the marked
cells, wires and pins, so the same target serves either grade. The
script stops if no cell is added or no result pin is driven by a buffer.

Speed grade
-----------

The speed grade arnica_doa_s16 has a revision of its own, made by the
same script and targets with ``GRADE=s16`` from the grade's signed-off
final database (``build/s16/flow/eco/results``) into
``build/s16/revision``. Its sign-off configuration is
``signoff/arnica_doa_s16_eco.toml``, which includes the grade's locked
limits and feed points and holds a [frozen] table against the grade's
final DEF with the same exception. Its functional constraints are the
base revision's, because the grade keeps the base's ports and budgets.

The grade's core is 2,945.76 um wide, and its plan keeps the south edge
free of macros east of x 1,650 of the core, so ``REVISION_FREE_X`` is
1,650 for the grade (x 1,670.16 in the die). For the base the free edge
still scales with the core as above. For either grade the script also
stops if the free edge lies west of the die's centre line, which keeps
the pins in the east half of the die.

.. list-table::
   :header-rows: 1

   * - figure
     - base's revision
     - grade's revision
   * - pin pitch on the old east edge, as placed on the south edge
     - 7.462 um
     - 9.201 um
   * - result pins, res_data[0] to res_valid
     - x 2,155.84 to 2,633.44 um
     - x 2,372.32 to 2,961.28 um
   * - free edge, die's centre line
     - x 2,014.61 um, x 1,328.64 um
     - x 1,670.16 um, x 1,493.04 um
   * - new routes, old output buffer to pin
     - about 700 to 820 um
     - 819 to 831 um
   * - cells added (all buffers on res_* nets), on the layouts of the request reset
     - 265
     - 346

The grade's result unit stands farther from the south edge than the
base's, so most chains start with six buffers (runs/revision_s16.rst).
On the layout of the request reset 54 chains have six and 11 have two,
and in the base 58 have four, 6 have five and one has three.
The counts are those of make revision-compare on the layouts of the APB
request's reset (commit 8b66db8, runs/reset_pulse.rst, Layouts), and
release 1.2's base revision added 278.

