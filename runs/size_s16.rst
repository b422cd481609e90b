Size record of the speed grade arnica_doa_s16
=============================================

Every synthesis of the grade at SLOT_CYCLES = 16 is counted here, flat
(``make synth GRADE=s16``, the netlist of the layout) and by unit
(``make size-record GRADE=s16``, one synthesis that keeps the units
apart), with the engines of each unit counted by instance name in the
flat netlist. The planned size is about 134,000 cells (Arnica-DOA
architecture, section Speed grade arnica_doa_s16), and the locked
setting is twice that (268,000).

.. list-table::
   :header-rows: 1

   * - RTL commit
     - flat cells
     - registers
     - cells by unit
     - solve engines
     - root engines
     - angle engines
     - track entries
   * - cb7f540 (engines dealt and collected in each unit)
     - 133,332
     - 9,982
     - not run
     - 2
     - 2
     - 0
     - 3
   * - 8c81ea3 (lanes, held root results, collect register)
     - 136,974
     - 10,652
     - 135,871
     - 2
     - 2
     - 0
     - 3
   * - a1d895b (collect as a chain of two-way selections)
     - 136,769
     - 10,652
     - 137,223
     - 2
     - 2
     - 0
     - 3
   * - 8839804 (track entries for the collect cycle)
     - 136,792
     - 10,751
     - 136,281
     - 2
     - 2
     - 0
     - 4

The lanes add 670 registers: each solve engine's own output registers
(about 225 more than one shared set) and the root unit's held results
(about 445), with their loads. The fourth track entry, which the collect
cycle needs at 16 cycles, adds 99. These take the grade from the planned
134,000 to about 137,000 cells, which the specification now states
(doc/plan.rst, Speed grade arnica_doa_s16, with the table by unit of
the latest synthesis). Nothing was added or removed to meet either
figure.

The unit synthesis moves a unit by a few hundred cells between commits
that leave its RTL unchanged (the covariance unit gave 22,199 cells at
commit 8c81ea3 and 22,588 at a1d895b), so the unit figures are read to
about 2%. The base at SLOT_CYCLES = 24, same RTL, gives 92,417 cells by unit,
with one engine in each of solve and root and two track entries.
