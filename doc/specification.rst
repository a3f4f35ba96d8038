Bowfin-WCU specification
========================

Bowfin-WCU compacts dense BF16 weights into the 2:4 sparse format after every
optimizer step and serves the compacted lines to the operand fetch of the
next layer. The accelerator die carries eight identical units, one beside
each matrix-engine cluster. The optimizer streams the weights into a unit,
the mask generator writes the new mask, and the operand fetch reads the
result one line address at a time. A register ring on its own clock reads and
writes the row descriptors and the error status. The unit is closed on ASAP7
at 1.06 GHz (943 ps) for the long-life grade.

The ports, the compacted format and the rules that a testbench checks are
given in Bowfin-WCU interface, and the boundary between the top and the
slices in Slice interface.

Structure
---------

The top level ``bowfin_wcu`` holds the ports, the mask staging, the
descriptor table, the scheduler of every bank cycle, the rewrite scoreboard,
the fetch path and the ring station. It splits each beat across four
identical slices (``wcu_slice``, instances ``u_slice0`` to ``u_slice3``),
which are hardened once and placed four times. Slice *s* takes weights 32s to
32s+31 of every beat and holds the same lines as the other three.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - Ingress
     - top
     - takes beats, pairs each with its mask word, reads the descriptor at a
       row's first beat, lays out the row's slots and issues beat, pad
       and flush commands
   * - Mask staging
     - top
     - two 256x128 SRAMs used in turn, with the word read ahead held in a
       register
   * - Descriptor table
     - top
     - 64 descriptors of 28 bits, written and read from the ring
   * - Bank scheduler
     - top
     - decides every bank cycle of all four slices (fetch read, merge read
       or write, in that priority) and keeps each slice's write credit
   * - Rewrite scoreboard
     - top
     - busy state of each of the 256 lines, checked by a fetch in one cycle
   * - Fetch path
     - top
     - request register, wait register for one more request, hazard check,
       return and output registers
   * - Ring station
     - top, ``ring_clk``
     - forwards packets, answers those for this unit, crosses to ``clk``
   * - Compaction pipeline
     - slice
     - legality check, positions, scatter, line assembler, write buffer
   * - Banks
     - slice
     - four 256x64 value banks and one 256x32 metadata bank, 288 bits per
       line

The top is the only scheduler. It keeps a copy of every slice's line
assembler and write buffer state, so a slice has no back-pressure output.
Every signal that crosses the slice boundary is registered on both sides.

The fetch and rewrite protocol and the ring crossing are model-checked in
Murphi. Protocol models gives what the models found, what they leave out
and the choices that they forced.

Pipeline
--------

A beat taken at the port at edge *a* moves through the top and a slice as
below. Edge *c* is the edge at which the top's issue register loads, and
edge *t* the edge at which the top registers a bank command.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - *a*
     - port register
     - the beat is taken (``wt_valid`` and ``wt_ready`` high)
   * - *a* + 1
     - I1
     - pairs the beat with the mask word read ahead and reads the descriptor
       at a row's first beat
   * - *a* + 2 = *c*
     - I2
     - issue register beside each slice's pins (beat, pad or flush command)
   * - *c* + 1
     - S0
     - slice input register
   * - *c* + 2
     - S1
     - legality, positions and group select
   * - *c* + 3
     - S2
     - scatter into line positions
   * - *c* + 4
     - S3
     - line assembler
   * - *c* + 5
     - S4
     - write buffer
   * - *t* ≥ *c* + 5
     - bank command
     - the top registers the write (or merge read) of the buffer head
   * - *t* + 1
     - slice command register
     -
   * - *t* + 2
     - bank
     - the SRAM samples address and data

A merge read at *t* returns the old line to the slice's read register at
*t* + 3, and the write of the merged line can be registered at *t* + 4 at the
earliest.

The fetch path is counted edge by edge from the edge *n* at which the request
is taken.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - *n*
     - request register
     - column, near the south pins
   * - *n* + 1
     - command register (after the hazard check and bank schedule)
     - spine, beside the slice pins
   * - *n* + 2
     - slice command register
     - slice, at its pins
   * - *n* + 3
     - SRAM address sampled
     - slice banks
   * - *n* + 4
     - slice read register
     - slice, at its pins
   * - *n* + 5
     - return register
     - spine, beside the slice pins
   * - *n* + 6
     - fetch output register
     - near the south pins
   * - *n* + 7
     - response sampled by the receiver
     -

The latency is 7 cycles against the specification's bound of 8, which leaves
one spare stage. The spare stage is the only margin for retiming the spine,
so a register stage must not be added to this path without recounting. The
hazard check between edges *n* and *n* + 1 selects one of 256 busy bits and
decides the stall in that one cycle. A request that waits stays in the
request register and is checked again in every cycle, and the command
register loads one edge after the cycle in which it passes. The rule for
waiting, and for ``fetch_req_ready``, is given in Bowfin-WCU interface,
section Fetch.

Memories
--------

The sizes below are read from the kit's LEF views. Every macro has its
signal and supply pins on M4, with the signal pins along its west edge in the
R0 orientation, and has obstructions on M1 to M4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
   * - ``fakeram_256x64``
     - slice value banks, four values of a line each
     - 4 per slice, 16
     - 16.72 × 42
   * - ``fakeram7_256x32``
     - slice metadata bank, 16 positions of 2 bits
     - 1 per slice, 4
     - 8.36 × 42
   * - ``fakeram_256x128``
     - mask staging, used in turn
     - 2
     - 16.72 × 84
   * - ``fakeram7_64x28``
     - descriptor table
     - 1
     - 14.63 × 6

Every SRAM, clock gate and synchronizer is instantiated through a wrapper.
The SRAM output is not valid in a cycle without ``ce_in``, so a word read
ahead (the next mask word) is held in a register until it is used. The
Liberty views of these macros are typical only and their layouts are
abstracts, so every timing and power figure that rests on them is an
estimate.

Write buffer and write credit
-----------------------------

The write buffer of each slice holds eight lines. The depth follows from the
scheduling distance. A beat command issued at edge *c* puts its line into
the write buffer by *c* + 5. The top can register the write of that line at
*t* = *c* + 5 at the earliest, and the SRAM takes it at *t* + 2 = *c* + 7.
The top counts a line as owed from the command that emits it until its write
command. At one beat a cycle every beat emits one line, so in steady state
five lines are owed (those of the beats issued at *c* − 4 to *c* while the
line of *c* − 5 is written). Eight lines leave three for bank cycles that are
not writes, so a burst of up to three fetch reads during full-rate ingress
holds no beat. A merge read at *t* keeps the head of the buffer until its
write at *t* + 4, so four slots pass without a write and full-rate ingress is
held for one cycle. Fetch reads can use the three slots between the merge
read and the write at no further cost. The slack is regained when ingress
pauses, because the banks then write one line every cycle.

The top issues a command only while the slice would still owe at most eight
lines, counting the line that the command may emit. A write of the oldest
line that the banks register at the edge of the command counts, including
a write beside a fetch request that waits on a line under rewrite, since
such a fetch makes no bank access. Whether the oldest request waits is known
from flops, so the credit does not wait for the hazard check. For a request
that stays held the flag is registered one edge ahead. For a request taken
at the edge, the next busy bits of the sixteen lines that share the port's
upper nibble are registered at that edge, from a copy of the busy bits, the
marking row's range and the clear, and the registered lower nibble selects
one of them. Beats already taken wait in I1 and I2 meanwhile, and ``wt_ready`` falls before those stages overflow.
Pad lines and the flush of a partial last line are each issued as a command
of their own in an issue slot, and only with a free credit, so they are
counted like any other line. Every beat gives 16 entries in every slice, so
the top knows from the descriptor and the beat count alone how many lines,
pad lines included, each slice will emit, and the four slices run in
lockstep.

Crossbar slots
--------------

Every group of four gives exactly two entries. A group with fewer than two
survivors is filled with zero values at its lowest unused positions, because
the 2:4 format places a value by its group's place in the line and its 2-bit
position, and dense packing would lose the group of a survivor. Every beat
therefore gives 16 entries in every slice, in fixed places.

``XBAR_SLOTS`` stays at 16. The requirements accept 8 to 16, but a lower
value would take two cycles for every beat and halve the throughput, so the
slice rejects it at elaboration and the second crossbar cycle is not built.

Cell counts
-----------

The planned sizes of 26,000 cells per slice and 17,000 at the top were
estimates, the first for a general 32-to-16 crossbar. The design was neither
padded nor cut to meet them, and the specification now gives the counts of
the first synthesis, from the flow run of 2026-12-23 on the committed RTL
(commit 7ff2fa2). The run record First placement gives the tool's lines.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Cells
     - Without buffers and ties
     - Flops
   * - ``wcu_slice`` at ``XBAR_SLOTS`` = 16
     - 26,000
     - 14,872
     - 13,817
     - 4,657
   * - ``bowfin_wcu`` without the slices
     - 17,000
     - 36,961
     - 35,330
     - 13,434

The slice count replaces the planned 26,000. The top exceeds its plan because
the plan underestimated the top's registers. Counted by register width in the
RTL as Yosys elaborates it, about 6,150 of the 13,434 flops are the three
2,048-bit beat registers of ingress (port, skid and issue), 3,460 the
registers beside the four slices' pins (beat, mask, command and return), 1,330
the scoreboard's busy bits and 4-bit line tags, 1,152 the fetch output
register and 850 the mask staging's read-ahead, history and tail registers.
The top's count is above the specification's 34,000 and within the 1.5 times
that figure that sign-off accepts at synthesis.

Synthesis now keeps the port registers of the four slices apart, where it had
merged the equal ones into a single set that drove all four slices across the
die, and keeps each memory array at its own width. The top then has 37,148
cells (35,534 without buffers and ties) and 13,527 flops, 93 more than in the
table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``clk``
     - 943 ps
     - 10 ns
     - the top's core logic and the slices
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring station, asynchronous to ``clk``

The ``func`` mode times normal operation. The ``shift`` mode times scan shift
with both clocks at 10 ns. In ``func`` the scan inputs keep their input
delay and their hold check, but their setup check is a false path
(``flow/constraints/bowfin_wcu_func.sdc``): with ``scan_en`` and
``test_mode`` at 0 no register reads them. In the RTL they reach only the
slices' ``scan_in`` ports, which no slice logic reads, and sign-off's
equivalence check proves the final netlist equal to the RTL at those values
for every register and every output but ``scan_out``. The wide beat and line registers are clock-gated
on their valid, and ``test_mode`` opens every clock gate. The clock trees are
built from buffers of x2 drive and up, with trunks on M5 and M6 in the slices
and on M6 and M7 at the top. In a slice, the SRAM clock pins hang on the register tree.
The top's tree is balanced against the slices' insertion delay taken from
their timing views. Each slice clock pin is fed by a buffer of its own from
the point of the top's tree within 60 um that reaches it one slice insertion
delay ahead of the top's mean register arrival. Each top SRAM clock pin is fed
the same way, at the mean register arrival itself. A clock gate that would drive more than
256 registers is copied by region, so that every gated branch stays short.

Datapath flops have no reset. Control flops reset synchronously from their
domain's reset, and the two flops of the core reset synchronizer are the only
ones with an asynchronous reset. No ASAP7 scan flop has one, so every other
flop can be scanned.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Resets
   * - ``rst_n``
     - into ``clk``, asserted at once, released on the second edge
     - every control flop of the core domain, top and slices
   * - ``rst_n``
     - into ``ring_clk``, asserted and released on the second edge
     - the ring half of the crossing, together with ``ring_rst_n``
   * - ``rst_n`` and ``ring_rst_n`` combined
     - into ``clk``, asserted and released on the second edge
     - the core half of the crossing
   * - ``ring_rst_n``
     - none, timed as a ring input
     - the ring station, synchronously

The ready outputs are their flops gated by the output of the core reset
synchronizer, which falls as soon as ``rst_n`` falls, so no transfer is taken
at the edge that follows. The two crossing synchronizers assert at an edge of
their clock as well as release there. Each of them resets flops that must
change together (the two toggles and their synchronizers, or the pending flag
and the response register), and an asynchronous assertion would reach those
flops at different times, so one of them could be reset a cycle before the
others. Asserted at an edge, these resets are ordinary synchronous paths of
their own clock. ``test_mode`` bypasses the reset synchronizers.
The ring station is live at the first edge at which ``ring_rst_n`` is
sampled high.

A request for this unit crosses from ``ring_clk`` to ``clk`` by a toggle
handshake. The ring side holds the request in a register and flips its
request toggle, which reaches ``clk`` through a two-flop synchronizer. The
core side carries out the request, holds the response and flips its
acknowledge toggle, which returns through a two-flop synchronizer. The ring
side then loads its response register, and the response waits there until
an empty ring slot passes. The held data is stable whenever the toggle that
announces it is sampled, so the data bits cross without synchronizers.

Only ``rst_n`` is synchronized into ``ring_clk``, and it is combined with the
already synchronous ``ring_rst_n`` after its synchronizer. The ring half of
the handshake is therefore released at the same edge as the station, and a
request in the first cycle after a ring reset is taken. The pending flag and
the response register are reset by ``ring_rst_n`` alone. The core half is
released within three edges of ``clk`` after ``ring_rst_n`` rises. That is
before the ``ring_clk`` edge that first samples it high, because the 5 ns
input budget leaves ``ring_rst_n`` at least 5 ns before that edge. For the
same reason the core half is reset within three edges of ``clk`` after
``ring_rst_n`` falls, before the station resets its request toggle. After
``rst_n`` falls, the core half is reset within three edges of ``clk`` and the
ring half at the third edge of ``ring_clk``. The acknowledge toggle that the
core reset clears takes three ``ring_clk`` edges to reach the station, so the
station is in reset before it could take that change as a response. When the
synchronized core reset arrives while a request is pending, the station
returns one response of status 2 for it. The other responses of the station
are given in Bowfin-WCU interface, section Register ring, and the minimum
reset lengths that let every synchronizer and handshake clear in its section
Resets.

Grade set-up
------------

A script reads the installed SS and FF Liberty at build time and writes the
grade set-up that every stage and sign-off use.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - Slow corner
     - SS, 0.63 V, 100 C (setup and hold)
   * - Fast corner
     - FF, 0.77 V, 0 C (hold)
   * - On-chip variation
     - 5% early and late on cells and nets at every corner
   * - SRAM macros
     - 10% early and late, because their Liberty is typical only
   * - Aging
     - a further 4% late cell derate at SS (1.05 × 1.04 on cells,
       1.10 × 1.04 on macros)
   * - Hold at FF
     - 3% late derate on the capture clock (1.05 × 1.03 on clock paths)
   * - Uncertainty
     - 30 ps setup, 8 ps hold
   * - Maximum transition
     - 90 ps on data nets, 60 ps on clock nets
   * - Clock buffers
     - x2 drive and up
   * - Clock trunks
     - M5 and M6 in the slice, M6 and M7 at the top, M8 and M9 for power
       only
   * - Threshold voltage
     - LVT first, SLVT on at most 35% of cells

Floorplan
---------

.. code-block:: text

                north edge: wt_* over the north slices, mask_* over the column
    +------------------------------------------------------------------+
    | port buffers                                                     |
    | +----------------+  +------------+  +----------------+           |
    | | NW slice, R0   |  | staging    |  | NE slice, MY   |           |
    | | macros         |  | SRAMs      |  | macros         |           |
    | | pins           |  | 84 um tall |  | pins           |           |
    | +----------------+  +------------+  +----------------+           |
    | === spine: issue, bank schedule, fetch return, ring station ===  |
    | +----------------+  +------------+  +----------------+           |
    | | pins           |  | scoreboard |  | pins           |           |
    | | macros         |  | descriptor |  | macros         |           |
    | | SW slice, MX   |  | fetch req. |  | SE slice, R180 |           |
    | +----------------+  +------------+  +----------------+           |
    | port buffers                                                     |
    +------------------------------------------------------------------+
                south edge: fetch_* under the south slices
    west edge, at the spine: clk, rst_n, ring_*, test and scan ports
    east edge, at the spine: the east slices' scan ports

The spine runs east to west through the middle of the die. The north slices
lie above it and the south slices below it, placed R0 (north-west), MY
(north-east), MX (south-west) and R180 (south-east), so that every slice's
pins face the spine. A slice has all its signal pins on M5 along its south
edge in its own frame, in 32 bundles of one weight's 16 beat bits, its mask
bit and a ninth of the return line (9 bits), with the commands, clock and test
pins between bundles 15 and 16. The top's ingress and return ports run in the
same bundle order, so every bundle crosses the spine straight. The five
macros stand in a row along the far long edge, with their pin edges facing the logic or a routing channel and
never another macro's back. The compaction pipeline fills the strip between
the macros and the pins.

Ingress data comes down from the north pins on M7 over the north slices,
which leave M7 free, into the spine. The fetch return goes from the spine
down over the south slices to the south pins. Each slice's 512 beat bits and
288 return bits therefore travel only across the spine. Port buffers stand
in bands along the north and south edges. The south band is 5.4 um tall. The
north band is 13.5 um tall, because every ingress input needs 40 to 130 ps of
delay for hold beside its port register, about three delay cells. An input's
minimum delay counts from the clock at a reference register, whose path
shares no part with the port register's clock, so the clock derates act on
the whole insertion delay. Each core data input is buffered by a delay cell
(HB4xp67), and hold repair adds the rest. A column between the east and
west slices holds the staging SRAMs near the mask pins in the north band, and
the scoreboard, the descriptor SRAM and the fetch request logic near the
fetch pins in the south band. The descriptor SRAM's middle stands halfway
between the two VDD M7 straps nearest to the die's centre, so that both
cross it. The ring station sits at the west end of the
spine, beside its pins. The scan ports of the east slices' chains
(``scan_in[1]``, ``scan_in[3]``, ``scan_out[1]`` and ``scan_out[3]``) stand at
the east end of the spine, because the scan ports have 60% of the period
outside and the wire across the die alone takes up to 245 ps. Plain channels at the top are at most 10 um wide.
Slices route M1 to M6 and the top routes M1 to M7.

The staging SRAMs are 84 um tall, so they set the band heights. Each band is
as tall as the taller of a slice and a staging SRAM with its keep-out, and
both bands take that height so that the slices stand at mirrored places
about the spine. The die is two slices, the column and two channels wide,
and two bands, the spine and the two port-buffer bands tall. Its outline is
fixed at RTL freeze and then joins the limits.

RTL freeze
----------

The RTL is frozen at the RTL of commit 8e5731f. After freeze, an RTL change
needs a reason from a report, a review or a failing test, and its commit
states that reason. These changes were made after freeze.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The crossing reset synchronizers assert their outputs at a clock
       edge instead of at once.
     - Design review DR-5. In the routed top the asynchronous assertion
       reached the two halves of the ring handshake in different cycles, and
       the core could carry out a held request again.
   * - A fetch that has waited five cycles on row starts alone holds
       ingress (``wt_ready`` low two cycles after each such wait) until it
       passes or its line comes under rewrite, and the mask port's catch-up
       is made only in the five cycles after a taken beat.
     - Design review DR-21. Every row start stalls every fetch for four
       cycles, so back-to-back rows of one to four beats could hold a fetch
       for as long as they lasted. A request whose line is not under rewrite
       now waits at most 10 cycles. A request whose line keeps coming under
       rewrite still has no bound. The uncontended latency stays at 7
       cycles, and ingress without fetches keeps its rate.
   * - A bank write registered at the edge of a command counts in the write
       credit where no fetch can take the bank cycle, and the command's
       fields are selected ahead of the credit.
     - Testbench steps of the credit and merge runs. With eight lines owed
       the credit withheld a command even when the write of the oldest
       line was registered at that edge, so three fetch reads during
       full-rate ingress held one beat and a merge held two, against none
       and one in section Write buffer and write credit.
   * - A ring access that meets a row start holds ingress only when a beat
       is taken at that edge.
     - Testbench step of the ring run. The hold was raised again by the
       second of two back-to-back one-beat rows, so one access cost two
       cycles, against one in Bowfin-WCU interface, section Ingress rate and
       write credit.
   * - The fetch path flags from flops whether its oldest request waits on
       a line under rewrite, and a bank write beside such a request counts
       in the write credit.
     - Testbench steps of the credit and merge runs. A fetch that waits
       makes no bank access, but the write beside it was registered and not
       counted, so three fetch reads and a waiting fetch during full-rate
       ingress held one beat, and a merge with a waiting fetch held ingress
       for two cycles, against none and one in section Write buffer and
       write credit.
   * - The next busy bits of the sixteen lines that share the upper nibble
       of the line at the fetch port are registered at each edge, and the
       registered lower nibble selects the busy bit of a request taken
       there. The wait flag is asserted to equal a held request on a busy
       line.
     - Testbench step of the credit run with a fetch of line 197 during a
       row on lines 0 to 197. The port's lookup by groups of four lines
       missed a line whose group was partly free in the first cycle after
       the edge, so that write did not count and the row took 199 cycles
       for 198 beats. Looking the whole busy array up from the port before
       the edge missed timing (the path to the wait flop read -143 ps at
       placement), and reading the whole copy after the edge left 12.5 ps
       at placement on the write credit's path, so the lookup is split at
       the nibbles.

The outlines below are those of the floorplans after freeze. The die area
goals of the limits (at most 10,870 um² for the slice and 71,300 um² for the
top) hold them.

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
   * - ``wcu_slice``
     - 147.42 um
     - 73.71 um
     - 10,866.3 um²
   * - ``bowfin_wcu``
     - 346.68 um
     - 204.39 um
     - 70,858.4 um²

The slice outline is the 2:1 rectangle of 273 rows. The outline frozen first
(148.50 x 74.25 um, 275 rows) was sized from the first synthesis and gave
55.29% at placement, short of the 56% target, because the synthesized area
plus a growth factor underestimated the placed cells. The outline is now sized
from the placed area: one row moves utilization by about 0.41 points, so 273
rows give 56.13% (run record Closure runs). The top outline follows from the
slice, from the staging SRAMs' height and from the spine, band and channel
widths in the floorplan settings, and the narrower slices made it 2.16 um
narrower than the frozen 348.84 um. The top was first 196.29 um tall with a
5.4 um north port band; the band grew to 13.5 um, and the die by 8.10 um, when
the clock tree stage showed that the ingress inputs' hold delay cells did not
fit in the thinner band (run record Spread slice pins).

The slice outline follows from the specification's 56% utilization on a 2:1
rectangle. Utilization counts the standard cells and the macros against the
slice's core area *A*, so

.. code-block:: text

    A_macros = 4 × 16.72 × 42 + 8.36 × 42 = 3160.08 um²
    A        = (A_cells + A_macros) / 0.56
    width    = sqrt(2 × A)
    height   = sqrt(A / 2)

The standard-cell area *A_cells* is the placed cell area, taps and port
buffers included, measured on a placed slice. The synthesized area plus a
growth factor for scan, taps and repair gave one row more than the placed
area does.
The outline must also hold the macro row, 75.24 um of macros along the long
edge and 42 um deep, with its channels.

Power plan
----------

The slice has M1 and M2 rails under the cell rows and M5 and M6 straps, with
its supply pins on M6. The M5 straps also reach the SRAM supply pins on M4.
At the top, M7 straps join the slices' M6 pins and the top's own rows to a
mesh on M8 and M9. The slice's supply vias keep 40 nm from any signal
wire's line end on M4. The IR analysis feeds the mesh at bumps 50 um apart for
each rail, each bump as feed points spread over its 16 um pad on the M9
straps below it. The points are spread because one point at each bump
centre was estimated to exceed the top's share.

The static IR-drop limit of 2.5% per rail is shared as 0.7% in the slice and
1.8% at the top, because the drop from a bump to the slice's pins and the
drop inside the slice add.

Each SRAM is counted at its power budget from the requirements.

.. list-table::
   :header-rows: 1

   * - Macro
     - Budget
     - Count
     - Total
   * - ``fakeram_256x64``
     - 2.5 mW
     - 16
     - 40 mW
   * - ``fakeram7_256x32``
     - 1.5 mW
     - 4
     - 6 mW
   * - ``fakeram_256x128``
     - 4 mW
     - 2
     - 8 mW
   * - ``fakeram7_64x28``
     - 1 mW
     - 1
     - 1 mW

That is 11.5 mW in each slice and 55 mW in the unit. Sign-off adds
``power.macro_mw`` to the power that the macro's own Liberty gives on the
workload, so the value to configure for each macro is its budget minus that
Liberty power. The Liberty power of each macro on the workload is measured
in the first power run of each level, and the run records give it with the
configured values. Where the Liberty power alone exceeds the budget, the
value is 0 and the macro counts at its Liberty power.
