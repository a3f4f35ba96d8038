Bowfin-WCU interface
====================

Bowfin-WCU takes dense BF16 weight beats and their 2:4 masks, stores the
compacted weights as 288-bit lines in four slices, and returns one line from
every slice to the operand fetch of the next layer. A register ring on its own
clock reads and writes the row descriptors and the error status. This page
gives what you see at the ports and the rules that a testbench needs.

All ports of the core domain are sampled and driven on the rising edge of
``clk``. A valid/ready transfer takes place at an edge where both are high.
The ring ports belong to ``ring_clk``. Edge *n* is the *n*-th rising edge of
the port's clock, and cycle *n* is the period that follows it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``wt_valid``
     - in
     - 1
     - clk
     - a weight beat is offered
   * - ``wt_ready``
     - out
     - 1
     - clk
     - the beat is taken at this edge
   * - ``wt_data``
     - in
     - 2048
     - clk
     - 128 BF16 weights, weight *i* in bits [16i+15:16i]
   * - ``wt_desc``
     - in
     - 6
     - clk
     - descriptor index of the row that the beat belongs to
   * - ``wt_last``
     - in
     - 1
     - clk
     - last beat of the row
   * - ``mask_valid``
     - in
     - 1
     - clk
     - a mask word is offered
   * - ``mask_ready``
     - out
     - 1
     - clk
     - the word is taken at this edge
   * - ``mask_data``
     - in
     - 128
     - clk
     - bit *i* keeps weight *i* of one beat
   * - ``mask_last``
     - in
     - 1
     - clk
     - closes the staging buffer after this word
   * - ``fetch_req_valid``
     - in
     - 1
     - clk
     - a line fetch is requested
   * - ``fetch_req_ready``
     - out
     - 1
     - clk
     - the request is taken at this edge
   * - ``fetch_req_line``
     - in
     - 8
     - clk
     - line address
   * - ``fetch_rsp_valid``
     - out
     - 1
     - clk
     - a response is on ``fetch_rsp_data``, one cycle long, no ready
   * - ``fetch_rsp_data``
     - out
     - 1152
     - clk
     - slice *s* line in bits [288s+287:288s]
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring reset, active low, synchronous
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a packet arrives
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - packet
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a packet leaves
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - packet
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in use; 1 bypasses the reset synchronizers and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in use; 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 6
     - clk, ring_clk
     - chain inputs (chains 0 to 3 through the slices, 4 the top's core flops, 5 the ring flops)
   * - ``scan_out``
     - out
     - 6
     - clk, ring_clk
     - chain outputs, low in the RTL until the flow stitches the chains

Weights, masks and rows
-----------------------

A beat carries 128 weights. Weights 32s to 32s+31 go to slice *s*, and the
weights of a slice form eight groups of four (group *g* holds slice weights
4g to 4g+3, and the position of a weight in its group is 0 to 3).

Mask words are a stream. Every accepted beat takes the next mask word in the
order in which the words were accepted, and bit *i* of the word belongs to
weight *i* of the beat.

A row is a run of beats with the same ``wt_desc`` that ends with ``wt_last``.
The descriptor named by ``wt_desc`` is read when the row's first beat is
taken, and that value serves the whole row. Every descriptor has three
fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - ``base``
     - first slot of the row
   * - [23:12]
     - ``length``
     - slots that the row occupies, 0 to 4095
   * - [27:24]
     - ``tile``
     - kept for software, not used by the unit

Slots are numbered line × 16 + position, so there are 4096 slots in 256 lines.
Slot numbers wrap from 4095 to 0.

Compaction
----------

Each group of four gives exactly two entries of 18 bits, a 16-bit value and a
2-bit position, in ascending position order.

- A group with two mask bits set gives those two weights.
- A group with more than two bits set gives the two lowest positions, and the
  error bit of its slice is set.
- A group with fewer than two bits set is filled with the lowest positions
  that are not set, with value zero. A group with no bit set gives
  (0, position 0) and (0, position 1).

Every beat therefore gives 16 entries in every slice, group *g* in entries
2g and 2g+1, and every group keeps its place in the line. This is the usual
2:4 format, in which operand fetch pairs the two values of each group with
the activations that their positions select.

Entry *j* of beat *b* of a row (beats counted from 0) goes to slot
base + 16b + j if 16b + j < length, and is dropped otherwise. A row whose
beats give more entries than its length sets the over-length error bit. A row
whose beats give fewer entries than its length is padded, and every pad slot
is written as 18 zero bits. Every slice uses the same slots, so one line
address selects the same line in all four.

Slots outside [base, base + length) keep what they held. A row that starts
or ends inside a line therefore leaves the other slots of that line as the
last earlier row (or the contents after power-up) left them. Rows are applied
in the order in which their first beats were taken, so where two rows cover
one slot, the later row's entry stays.

Line format
-----------

.. list-table::
   :header-rows: 1

   * - Bits of a slice line
     - Content
   * - [16j+15:16j], j = 0 to 15
     - value of position *j* of the line
   * - [256+2j+1:256+2j], j = 0 to 15
     - group position of that value

Line positions 2k and 2k+1 hold the two entries of one group.

Fetch
-----

A fetch request names a line. Its response carries that line of every slice,
slice *s* in ``fetch_rsp_data`` bits [288s+287:288s]. Responses come in
request order, one cycle each, and are never dropped or held back by the
receiver.

Without contention, a request taken at edge *n* is sampled as a response at
edge *n* + 7, which is the fetch latency of 7 cycles, and
``fetch_req_ready`` stays high for back-to-back requests.

A line is under rewrite from the edge at which a row that covers it has its
first beat taken until edge *t* + 1, where *t* is the edge at which the top
registers the last write of the line for every row that covers it
(specification, Pipeline). The unit checks the oldest request that it holds
in every cycle, starting with the cycle that follows the edge that took it.
The request passes its check in cycle *m*, and its response is sampled at
edge *m* + 7, unless one of these holds in cycle *m*:

- its line is under rewrite;
- a row's first beat was taken at one of the edges *m* − 3 to *m* (*m* − 2
  to *m* for a row of length 0), because the lines of a new row are known
  only four cycles after its first beat.

Otherwise the request waits and is checked again in the next cycle. A request
taken at edge *n* is uncontended when it passes in cycle *n*.

Row starts alone can hold a request only for a bounded time, because a
request that keeps waiting on them holds back ingress. A cycle *m* counts as
a start wait of the oldest request when it waits in that cycle although its
line is not under rewrite by any row whose first beat was taken at or before
edge *m* − 4. Start waits are counted from the cycle in which the request
becomes the oldest one held. The count is not cleared while the request waits
on a rewrite, so start waits before and after a rewrite add up.

The hold takes two register stages. A start wait from the fifth on raises the
hold in the next cycle, and ``wt_ready`` is low in the cycle after that. For
every start wait *m* from the fifth on, and for no other cycle, the hold
keeps ``wt_ready`` low between edges *m* + 2 and *m* + 3, so no beat is taken
at edge *m* + 3. The hold therefore ends when the request passes, and also
when a row taken earlier puts its line under rewrite, because that row must be
able to finish before the request can pass.

A request whose line is not under rewrite waits at most 10 cycles. In the
worst case a row starts at every edge, a request taken at edge *n* with none
ahead of it has its fifth start wait in cycle *n* + 4, ingress takes its last
first beat at edge *n* + 6, and the request passes in cycle *n* + 10. Its
response is then sampled at edge *n* + 17. A request held behind another is
counted from the cycle after the one ahead of it passes. The bound rests on
the second condition above holding exactly whatever else holds ingress (the
write credit, a ring access or the hold itself). A row whose first beat is
taken at edge *s* must hold requests in cycles *s* to *s* + 3 (*s* + 2 for a
row of length 0) and in no other cycle.

A request whose line keeps coming under rewrite has no bound. It waits for
every row that covers its line, also for rows whose first beat is taken after
the request, and no start wait is counted while its line is under rewrite.
Such a wait ends only when the rows that cover the line stop.

``fetch_req_ready`` comes from a flop that is set before the check, so it
does not fall when a request starts to wait. It falls after an edge that
takes a second request while the first still waits, and it rises after edge
*m* + 1 when the waiting request passes in cycle *m*. The second
request is held in a wait register behind the first, so at most two requests
are held. The table gives an example with request A taken at edge *n* for a
line under rewrite, request B offered from edge *n* + 1 on, and A passing in
cycle *m*.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``fetch_req_ready`` at the edge
     - Event
   * - *n*
     - high
     - A is taken and starts to wait
   * - *n* + 1
     - high
     - B is taken into the wait register
   * - *n* + 2 to *m* + 1
     - low
     - nothing is taken, and A passes in cycle *m*
   * - *m* + 2
     - high
     - the next request can be taken, and B has been checked since cycle
       *m* + 1
   * - *m* + 7
     - 
     - A's response is sampled

If no second request is offered, ``fetch_req_ready`` stays high for as long
as A waits. A held request is checked only after the one ahead of it has
passed, even when its own line is free, so responses keep the request order.
The response for a fetch taken at edge *n* holds:

- every row whose first beat was taken at or before edge *n*, whole;
- any row whose first beat was taken after edge *n* either whole or not at
  all (the order between them is free).

A response never shows part of a row's entries in a line.

Ingress rate and write credit
-----------------------------

Without fetches or partial lines, ingress takes one beat every cycle,
``beats_per_kcycle`` is 1000, and a row of 32 beats takes 32 cycles. The
banks of a slice are single-port, and each cycle is a fetch read, a merge
read or a line write, in that order of priority. ``wt_ready`` falls while the
lines that the slices owe would exceed their write buffers. The top issues
every pad line and the close of a partial last line in an issue slot of its
own, so a padded row holds ingress for one cycle per pad line. A line that a
row covers only in part is read, merged and written, which takes the bank for
two cycles.

A ring access to the descriptor table that meets a row's first beat holds
ingress for one cycle, so that the access is served.

A fetch that keeps waiting on row starts holds ingress as given in section
Fetch.

At an edge that takes a beat, ``wt_ready`` is high only if the beat's mask
word is taken at that edge or was taken before, so an accepted beat never
waits for its mask.

Mask staging
------------

The mask port writes two staging buffers of 256 words in turn. A buffer
closes after the word that carries ``mask_last``, or after its 256th word,
and the next word goes to the other buffer. Beats take the words in the order
in which they were accepted, across both buffers, and a closed buffer is
freed at the edge at which a beat takes its last word. The open buffer takes
words while ingress drains the closed one.

``mask_ready`` is low while both buffers are closed, that is, while the
buffer in turn for the next word still holds words that no beat has taken,
and while ingress catches up in the open buffer (below). It falls after an
edge that takes a closing word while the other buffer still holds untaken
words, and it rises after the edge at which a beat takes the last word of the
older buffer. A closing word taken at the same
edge as that beat leaves ``mask_ready`` high.
With buffers closed only at their 256th word, a stream that leads ingress by
at most 256 words is therefore held only while ingress catches up.

Ingress reads its words ahead from the staging SRAMs into a register of three
words, and the mask port writes each accepted word into its SRAM in the
next cycle. When both want the open buffer in one cycle, the write goes first
and the read waits, unless the word being written is the one that ingress
reads next, which is then taken from a register. In a closed buffer the read
goes first.

The SRAM cannot take a write and a read in one cycle, so a port that writes
the open buffer in every cycle would hold back a read that is two or more
words behind. Ingress therefore catches up first. After an edge at which
ingress has two or more accepted words of the open buffer still to read
ahead, and room in its register for one, ``mask_ready`` is low for the next
cycle. The port then waits until ingress reads the word on the port from
the register. The catch-up is made only in the five cycles after an edge
that takes a beat, so the port never waits for ingress while no beats are
taken, for example while a waiting fetch holds ingress (section Fetch). The
first beat after a pause needs no word read ahead, and the catch-up that
follows its edge reads that beat's word. The decision is registered, so at
the ports the rule reads as follows. With the buffer in turn open,
``mask_ready`` is low in the cycle before edge *n* only if the buffer that
was open after edge *n* − 2 held at least one word that no beat had taken by
that edge, and only if a beat was taken at one of the edges *n* − 6 to
*n* − 1. A beat can take a word before it is read ahead, so one untaken
word is the least that an observer can count.

While beats are offered, no fetch or merge holds the banks and no waiting
fetch holds ingress (section Fetch), ingress runs at one beat a cycle
whatever the lead of the mask stream, after at most three cycles of catching
up.

Register ring
-------------

The ring is a chain of stations. Each cycle of ``ring_clk`` can carry one
packet. This unit forwards every packet that is not for it to
``ring_out`` one cycle later. A request whose hop count is 0 is for this unit.
A request with another hop count is forwarded with the hop count decreased by
one. Responses are forwarded unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - [47]
     - 0
     - 1
   * - [46:44]
     - hop count
     - 0
   * - [43:40]
     - operation
     - operation of the request
   * - [39:34]
     - descriptor index
     - index of the request
   * - [33:32]
     - 0
     - status
   * - [31:0]
     - write data
     - read data, 0 for writes

.. list-table::
   :header-rows: 1

   * - Operation
     - Action
   * - 0
     - read descriptor (data [27:0])
   * - 1
     - write descriptor from data [27:0]
   * - 2
     - read the error status
   * - 3
     - clear the error status bits that are set in data [4:0]

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - busy: another request of this unit is in progress; send it again
   * - 2
     - the core was reset: a request that arrived during the reset was not
       carried out, and one that was in progress may or may not have been
   * - 3
     - unknown operation; nothing was done

A request for this unit leaves an empty ring slot behind it. Some requests
are answered in that slot one cycle later and go no further: with status 2
if the core is in reset, else with status 1 if another request is in
progress or a completed response has not been sent yet, else with status 3
for an unknown operation. An accepted request crosses to ``clk``, is
carried out, and its response waits in the station until a slot arrives
empty. The response leaves at edge *j* + 4 of ``ring_clk``, where *j* is the
edge that took the request, if that slot arrives empty, and otherwise in the
first later slot that arrives empty. At most one request of this unit is in
progress at a time.

Error status
------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - [3:0]
     - slice *s* met a group with more than two mask bits
   * - [4]
     - a row gave more entries than its length

A beat's error bits are set by edge *c* + 4, where *c* is the edge at which
its command is issued (specification, Pipeline), so before any line that it
fills is written. Bits stay set until operation 3 clears them. A bit that is
set again in the cycle of its clear stays set. A core reset clears the
status. A ring reset leaves it.

A descriptor write that completes (its response is sent) before a row's
first beat is taken serves that row. A write that is in progress while a
row's first beat is taken may or may not serve it.

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer.
While it is low and for at least two edges of ``clk`` after it rises,
``wt_ready``, ``mask_ready`` and ``fetch_req_ready`` are low and no transfer
is taken. The ready outputs fall at once when ``rst_n`` falls, without
waiting for an edge. ``fetch_rsp_valid`` is low from the first edge after
``rst_n`` falls, and a response can still be sampled at that edge.
``mask_ready`` and ``fetch_req_ready`` are high at the fourth edge after
``rst_n`` rises, and ``wt_ready`` one edge after the first mask word is
taken. A core reset empties the staging buffers,
the slice pipelines and write buffers, the pending fetches and the scoreboard,
and clears the error status. Descriptors and line contents are kept. Rows and
fetches in flight are lost, and a row cut by the reset leaves its lines in an
unknown state.

``ring_rst_n`` is timed against ``ring_clk`` and resets the ring station
synchronously, so the station is live at the first edge at which
``ring_rst_n`` is sampled high. While it is low, ``ring_out_valid`` is low and
arriving packets are dropped. A ring reset leaves the core running, and its
descriptors and error status are kept. A request that was taken before a ring
reset may or may not be carried out, and its response is never sent.

The station sees a core reset from the third edge of ``ring_clk`` after
``rst_n`` falls (the fourth if ``rst_n`` falls within the set-up window of
an edge) to the second edge after it rises. A core reset while a ring request
is in progress ends that request with one response of status 2, and a
request that arrives while the station sees the core reset gets status 2 at
once. A request that arrives at the first or second edge after ``rst_n``
falls may be taken and then ended with status 2. No other response is sent
for it.

The core half of the crossing goes on carrying out a request for two edges of
``clk`` after ``rst_n`` falls. A descriptor write that is taken at an edge of
``ring_clk`` more than one ``clk`` period before ``rst_n`` falls is therefore
written to the table, whatever the status of its response, and the
descriptor keeps the written value through the reset. A write taken later may
or may not be written.

The minimum length of ``rst_n`` low is 30 ns, three periods of ``ring_clk``.
That lets the ring half of the crossing be reset before the core half is
released, two edges of ``clk`` after ``rst_n`` rises. The minimum length of
``ring_rst_n`` low is two edges of ``ring_clk``. Both apply with ``clk`` and
``ring_clk`` running. After a ring reset, the core side of the ring crossing
is released within three edges of ``clk``, well inside the first period of
``ring_clk``.

Test ports
----------

In use, ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 the
reset synchronizers are bypassed, so ``rst_n`` (combined with ``ring_rst_n``
for the core half of the ring crossing) acts on the flops directly, and
every clock gate is open. With ``scan_en`` at 1 every chain shifts by one
bit at each edge of its clock. Chains 0 to 3 and 4 shift on ``clk``, and
chain 5 on ``ring_clk``.
