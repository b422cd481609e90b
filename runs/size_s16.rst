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

Register-bank clock gates
-------------------------

From the grade's synthesis settings of release 2.1 on, synthesis puts an
sg13g2_slgcp_1 on each bank of four or more registers that share an
enable, eight at most to a gate, and the hold logic in front of those
registers goes (doc/plan.rst, Register-bank clock gates). The RTL is that
of release 2.0. Gates and gated registers come from the flat synthesis's
register record (build/s16/synth/n16/registers.tsv), and cells by unit from
``make size-record GRADE=s16``, with the synthesis by unit of the release
2.0 settings run once more for the before column (tools/synth_units.tcl
without the gating variables, build/exp/units_ungated). The removed hold
logic of a unit is its fall in cells plus its gates.

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells after
     - gates
     - gated registers
     - hold cells removed
   * - window and input
     - 2,314
     - 1,837
     - 85
     - 485
     - 562
   * - covariance
     - 22,672
     - 20,820
     - 94
     - 701
     - 1,946
   * - solve
     - 28,532
     - 25,272
     - 248
     - 1,768
     - 3,508
   * - root
     - 55,646
     - 50,507
     - 348
     - 2,701
     - 5,487
   * - angle
     - 14,515
     - 13,697
     - 66
     - 485
     - 884
   * - track
     - 9,195
     - 7,729
     - 120
     - 853
     - 1,586
   * - result
     - 347
     - 212
     - 8
     - 64
     - 143
   * - APB and registers
     - 1,106
     - 1,108
     - 0
     - 0
     - none
   * - memory wrappers and clock gates
     - 1,948
     - 939
     - counted in their units
     - counted in their units
     - 1,009
   * - whole design (flat synthesis)
     - 136,792
     - 122,930
     - 969
     - 7,057
     - 14,831

The flat synthesis counts 969 gates for 7,057 registers; 105 registers
in banks under four and 26 whose enable comes later than the gate's lead
keep their hold logic, and so do the pclk domain, u_regs and the reset
synchronizers. The unit synthesis, whose borders differ, counts 974
gates for 7,089 registers. The gated registers of the memory wrappers
(their read data registers) count in the unit that holds the wrapper, so
the wrappers' row shows only the cells that went. About two cells of
hold logic went for each gated register.

The planned size of the grade therefore falls from about 137,000 to
about 123,000 cells, against a locked setting of 268,000 that the size
check reads as a ceiling. The fall is the hold logic that the gates
replace. Nothing was added to the design to keep the earlier figure. The
layout flow adds copies of a bank's gate where the bank's flops spread
(1,044 on the first gated layout, 2,013 gates in all), which the layout
records count (runs/power_s16.rst).
