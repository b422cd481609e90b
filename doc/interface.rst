Arnica-DOA interface
====================

The block takes snapshots of 64 channel groups on a valid-only input,
gives one result for each accepted snapshot on a valid-only output
exactly 90 cycles later, and is configured over APB. The snapshot and
result ports run on clk, the APB port on pclk. The algorithm that turns a
snapshot into a result is given in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - north
     - processing clock, 120 MHz
   * - rst_n
     - in
     - 1
     -
     - north
     - reset of the clk domain, active low, asynchronous assertion
   * - pclk
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz, asynchronous to clk. It may stop between transfers, and processing does not need it.
   * - presetn
     - in
     - 1
     -
     - north
     - reset of the pclk domain, active low, asynchronous assertion
   * - snap_valid
     - in
     - 1
     - clk
     - west
     - a snapshot is offered in this cycle
   * - snap_group
     - in
     - 6
     - clk
     - west
     - group index, 0 to 63
   * - snap_data
     - in
     - 160
     - clk
     - west
     - row r (1 to 5) at [32r-1:32r-32], Q in the upper and I in the lower half
   * - res_valid
     - out
     - 1
     - clk
     - east
     - a result is presented in this cycle
   * - res_data
     - out
     - 64
     - clk
     - east
     - result word
   * - apb_paddr
     - in
     - 12
     - pclk
     - north
     - byte address
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - north
     - APB3 controls
   * - apb_pwdata
     - in
     - 32
     - pclk
     - north
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - north
     - read data
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - north
     - transfer end and error
   * - scan_mode
     - in
     - 1
     -
     - north
     - 0 in functional operation
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 13
     -
     - north
     - scan chain inputs
   * - scan_out
     - out
     - 13
     -
     - north
     - scan chain outputs, 0 in the RTL; chains 0 to 11 hold the clk domain, chain 12 the pclk domain

Number formats
--------------

Samples are 16-bit two's complement. Angles in the result and in the
table are 16-bit two's complement in a unit chosen by the table's
contents. The bench loads the table in 1/256 degree, so that 90 degrees
is 23040 (0x5A00). Phases inside the block are 16-bit binary angles
(65536 is a full turn).

Result word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - angle0
     - angle of arrival 0 (track 0), 0 when count < 1
   * - 31:16
     - angle1
     - angle of arrival 1, 0 when count < 2
   * - 47:32
     - angle2
     - angle of arrival 2, 0 when count < 3
   * - 49:48
     - count
     - number of arrivals, 0 to 3
   * - 57:50
     - quality
     - the last accepted pivot D_m against the first, in 1/256, 255 at most; 0 when count is 0 or the solve or the root unit was clamped
   * - 63:58
     - group
     - group of the snapshot

While rst_n is low, res_valid and res_data are 0.

Snapshot port
-------------

A snapshot is offered by holding snap_valid high for one cycle with
snap_group and snap_data. There is no backpressure. A snapshot is
accepted unless another was accepted fewer than N cycles before it
(N = SLOT_CYCLES, see register CONFIG), in which case it is dropped and
counted in OVERRUN. Any spacing of N cycles or more is legal, on or off
a multiple of N. Every accepted snapshot gives exactly one result:
res_valid is high in the 90th cycle after the cycle in which the
snapshot was offered, with res_data as above.

A snapshot offered while rst_n is low, or in the cycle in which rst_n
rises or the next one, falls into the reset of the clk domain: it is
neither accepted nor counted. The first snapshot that can be accepted
after a reset is the one offered two cycles after rst_n rises.

Each group keeps a window of its last eight accepted snapshots. The
count is 0 until the eighth snapshot of the group since its valid bit
was cleared. A snapshot whose group's previous track update has not yet
been written (see the specification, Memories) is a repeat: it is
processed and updates the window, but its result has count 0 and
quality 0, its track update is skipped, and REPEAT counts it. At a
spacing of 24 cycles a group that comes back within three snapshots
(fewer than 78 cycles) is a repeat. In the speed grade arnica_doa_s16,
whose writes are queued one edge later, a group that comes back within
four snapshots at a spacing of 16 cycles (fewer than 79 cycles) is a
repeat.

Registers
---------

Registers are 32 bits wide at word addresses; apb_paddr[1:0] is ignored.
Bits not listed read 0 and are ignored on write. An access to any other
address ends with apb_pslverr and changes nothing. All registers belong
to the clk domain and are reset by rst_n alone.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x41444F41
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - 4:0
     - N
     - SLOT_CYCLES of this build
   * - 0x008
     - ORDER
     - RW
     - 7:0
     - 16
     - order fraction F: a pivot D_p with 256 D_p < F D_1 ends the order
   * - 0x00C
     - GAIN
     - RW
     - 7:0 alpha, 15:8 beta
     - 128, 32
     - alpha-beta track gains, unsigned, in 1/256
   * - 0x010
     - TABLE_END
     - RW
     - 15:0
     - 0x5A00
     - angle at the upper end of the last table step (entry 512)
   * - 0x014
     - ACCEPTED
     - RW
     - 31:0
     - 0
     - accepted snapshots; a write of any value clears it
   * - 0x018
     - OVERRUN
     - RW
     - 31:0
     - 0
     - dropped snapshots; a write clears it
   * - 0x01C
     - REPEAT
     - RW
     - 31:0
     - 0
     - repeated snapshots; a write clears it
   * - 0x800 to 0xFFC
     - TABLE
     - RW
     - 15:0
     - kept
     - table entry (address - 0x800) / 4, 0 to 511

ACCEPTED, OVERRUN and REPEAT count a snapshot at edge E+2 (the
specification, Pipeline), and wrap at 2^32. The table has no reset value
and keeps its contents through either reset. It must be loaded before
the first snapshot whose result is used.

APB transfers
-------------

The port is an APB3 slave with wait states. A transfer is taken into the
clk domain by a four-phase request and acknowledge handshake, so that
every transfer has wait states: a register access ends four to seven pclk
cycles after its setup cycle (apb_pready high in that cycle), and a table
access ends seven to fifteen cycles after it, because table lookups of
the angle unit come first. An access to an unmapped address ends like a
register access. A transfer that meets the reset of the clk domain ends
with apb_pslverr two cycles after its setup cycle, or in the cycle that
begins at the third rising pclk edge after rst_n falls if that is later,
unless its apb_pready was already due (Where requests meet). apb_prdata
is valid in the cycle in which apb_pready is high with a read. Writes to the read-only registers ID and
CONFIG end without error and change nothing.

After rst_n rises, the pclk side learns that the clk domain has left
reset through two synchronizers in series. A transfer whose setup cycle
starts before the fourth rising pclk edge after rst_n rises can still
end with apb_pslverr; every later one is served.

While presetn is low, and until its synchronized release two pclk cycles
after presetn rises, apb_pready is low and no transfer is taken: a
transfer offered then waits and is served once the reset has ended.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - snapshot fewer than N cycles after the last accepted one
     - dropped, OVERRUN counts it, the earlier one is unaffected
   * - snapshot of a group whose track write is outstanding
     - repeat: processed, count 0, quality 0, no track update, REPEAT counts it
   * - APB table access against table lookups
     - lookups take the memory port and the access waits for a free cycle, at most one slot
   * - table write while snapshots are in the angle unit
     - the order is free: a result in flight may use the old or the new entry
   * - configuration write (ORDER, GAIN, TABLE_END) while snapshots are in flight
     - each unit takes the value at the edge at which it starts a snapshot (solve for ORDER at E+16, angle for TABLE_END at E+62, track for GAIN at E+64; at SLOT_CYCLES 12 to 23, as in the speed grade arnica_doa_s16, angle at E+63 and track at E+65); the value lands at a clk edge after the first access cycle begins and before apb_pready rises
   * - counter write in the same cycle as an increment
     - the counter reads 1 afterwards
   * - APB transfer while the clk domain is in reset
     - ends with apb_pslverr, reads 0, changes nothing
   * - rst_n asserted during an APB transfer
     - the transfer ends with apb_pslverr, unless apb_pready is already high or rises at one of the first two rising pclk edges after rst_n falls, when it ends as it would without the reset; a register write is lost with the reset. A table write that ends with apb_pslverr has written its entry only if rst_n fell after the clk edge at which the table macro took the write, three clk cycles before the clk side raises its acknowledge. If rst_n falls before that edge the entry is unchanged, and if it falls at that edge the entry is old or new. No other entry changes, and software must repeat the write
   * - rst_n alone
     - clears the pipeline, window state, track busy flags, counters and configuration; results in flight are lost; the table is kept
   * - presetn alone
     - resets the APB slave, which withdraws a request of the bridge; processing goes on and the configuration is unchanged; a transfer in progress is abandoned, and a write in progress leaves its register or table entry either old or new and no other entry changed, so software must repeat it
   * - presetn pulse of one pclk cycle between two transfers
     - the second transfer is served normally once the reset has ended, and the first completed before the pulse

Test modes
----------

In scan shift mode scan_mode and scan_en are high and both clocks run at
25 MHz. scan_mode replaces the synchronized resets by the reset pins, so
that with scan_mode high a snapshot offered in the cycle in which rst_n
rises is accepted. scan_en holds the unit clock gates open for shifting
and the memory enables low. The thirteen chains are stitched in the layout. Chains 0 to 11
hold the clk domain, at most 700 flops each in the base and 890 in the
speed grade, and chain 12 holds the pclk
domain alone, so no chain changes clock and no lockup latch is needed.
rst_n and presetn must be held high while the chains shift, because
they reach every flop's asynchronous reset directly in scan mode.

scan_en is timed in shift mode as an input of both clocks, so that its
buffer tree settles within a 40 ns shift cycle at every scan flop, clock
gate and memory enable. In functional mode it must be held low.
