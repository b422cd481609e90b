SLOT_CYCLES and the cell count
==============================

The first synthesis of the full RTL, at the planned SLOT_CYCLES of 16,
gave 138,770 cells against the estimate of 33,000. The solve, root and
angle units hold K = ceil(L / SLOT_CYCLES) engines with L = 24, 22 and 24,
so every value from 12 to 21 gives two engines in each unit, 22 and 23
give one root engine, and only 24 gives one engine in all three. The
block was synthesized once at 12, 16 and 24 with the same script.

.. list-table::
   :header-rows: 1

   * - SLOT_CYCLES
     - engines (solve, root, angle)
     - cells
     - registers
     - area with macros (um2)
     - estimated slack (ns)
   * - 12
     - 2, 2, 2
     - 137,697
     - 9,760
     - 2,764,157
     - -0.69
   * - 16
     - 2, 2, 2
     - 138,770
     - 9,760
     - 2,773,926
     - -1.14
   * - 24
     - 1, 1, 1
     - 93,753
     - 7,639
     - 2,238,701
     - -0.26

SLOT_CYCLES = 24 comes nearest 33,000 and is the flow's setting
(``SLOT_CYCLES ?= 24`` in the Makefile). It is within the legal range and
meets the throughput goal of 24 cycles per snapshot at its limit. The
count is still 2.8 times the estimate and 1.4 times the planned-size
setting of 66,000, so the size check of the sign-off command will fail
until the units are brought nearer their cell budgets. A later synthesis
of changed RTL at 24 gave 93,574 cells and 7,675 registers, which the
layout below uses.

The three runs are repeated by ``make slot-sweep``.

After the root and covariance units were given shorter paths, the RTL as
of commit 831ac40 synthesized at 24 to 91,015 cells and 7,690 registers
(area 2,215,335 um2 with the macros), by ``make synth SLOT_CYCLES=24``
from commit 7ab2f8a. The synthesis estimate met 8.333 ns by 0.02 ns; the
synthesis trades any spare time for area, so this figure does not show
the margin. The size check allows 99,000 cells.
