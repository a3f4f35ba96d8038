Slice interface
===============

``wcu_slice`` is hardened once and placed four times. The top is the only
scheduler: it decides every beat command and every bank cycle of all four
slices, and keeps a copy of each slice's line assembler and write buffer
state, so a slice has no back-pressure output. Every port is registered on
both sides of the boundary. Times below count edges of ``clk`` from the edge
at which the top's own issue or command register loads.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset synchronizer, active low
   * - ``test_mode``
     - in
     - 1
     - opens the clock gates
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1 each
     - scan chain; ``scan_out`` low in the RTL
   * - ``beat_valid``
     - in
     - 1
     - a beat command
   * - ``beat_flush``
     - in
     - 1
     - close the assembler's partial line (no entries)
   * - ``beat_pad``
     - in
     - 1
     - the entries are pad slots (18 zero bits each)
   * - ``beat_count``
     - in
     - 5
     - entries kept, 0 to 16, counted from entry 0
   * - ``beat_pos``
     - in
     - 4
     - line position of entry 0
   * - ``beat_line``
     - in
     - 8
     - line of entry 0
   * - ``beat_data``
     - in
     - 512
     - the slice's 32 weights
   * - ``beat_mask``
     - in
     - 32
     - their mask bits
   * - ``bank_valid``
     - in
     - 1
     - a bank command
   * - ``bank_op``
     - in
     - 2
     - 0 fetch read, 1 merge read of the write-buffer head, 2 write of the head
   * - ``bank_line``
     - in
     - 8
     - line of a fetch read
   * - ``rd_valid``
     - out
     - 1
     - fetch read data on ``rd_data``
   * - ``rd_data``
     - out
     - 288
     - one line in the line format
   * - ``err_illegal``
     - out
     - 1
     - a data beat held a group with more than two mask bits

Beat commands
-------------

A data command (``beat_flush`` low) turns ``beat_data`` and ``beat_mask``
into 16 entries as Bowfin-WCU interface, section Compaction, describes, or
into 16 zero entries when ``beat_pad`` is high, and keeps entries 0 to
``beat_count`` − 1. Kept entry
*j* goes to position ``beat_pos`` + *j* of line ``beat_line`` while that is
below 16, and to position ``beat_pos`` + *j* − 16 of the next line after it.

The line assembler holds one partial line and the mask of the positions that
it has filled. When a data command fills position 15 (``beat_pos`` +
``beat_count`` ≥ 16), the assembler emits line ``beat_line`` with its mask and
keeps the rest of the command's entries as the next line. A flush command
emits the held line if any position is filled and empties the assembler.
Every command emits at most one line. The top keeps the assembler empty
between rows by a flush after each row that ends inside a line.

The pipeline is S0 (input register), S1 (legality, positions and group
select), S2 (scatter into line positions), S3 (line assembler) and S4 (write
buffer). A line emitted by a command that the top issues at edge *c* is in
the write buffer by edge *c* + 5.

Bank commands
-------------

The write buffer holds eight lines in order. A line whose mask is full is
written by one write command. A partial line is first read by a merge read
command, then merged so that the positions outside its mask keep the bank's
content, then written by a write command. Both act on the head of the write
buffer, and the write pops it. Because every earlier line has left the buffer
by then, a merge read always sees every earlier write of its line.

A bank command that the top registers at edge *t* is in the slice's command
register at edge *t* + 1 and reaches the SRAM clock at edge *t* + 2. The data
of a fetch read is in the slice's read register, on ``rd_valid`` and
``rd_data``, from edge *t* + 3. The top may issue the write of a partial head
no earlier than edge *t* + 4 after its merge read at *t*, and may act on a
line with a bank command at edge *c* + 5 or later after the beat command at
*c* that emitted it.

The top never issues a write or merge read with an empty write buffer, and
never lets the write buffer exceed eight lines. An assertion in the slice
holds the occupancy within its depth.
