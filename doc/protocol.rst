Protocol models
===============

Two Murphi models check the parts of Bowfin-WCU whose ordering and replay
rules decide correctness: the register ring station's crossing between
``ring_clk`` and ``clk``, and the pipeline of rows, rewrite scoreboard, bank
scheduler and fetches. Each model is as small as it can be while requests
still collide, and each has switches that put back an earlier, faulty form of
the design so that you can see the check fail. The rules that the models
needed are listed at the end of each section. The RTL and Bowfin-WCU
interface must follow them, and every counterexample is also a testbench
case.

Running the models
------------------

Install the checker with ``apt-get install -y rumur``, then run
``make model`` or ``protocol/run_models.sh`` from the repository root. The
script translates each case with ``rumur``, compiles the generated C with
``cc -O2 -mcx16 -lpthread``, runs it on two threads with a limit of 300 s,
and prints one line per case and ``MODELS PASS`` or ``MODELS FAIL`` at the
end. A case passes when a correct model finds no error, or when a faulty
switch finds its expected error. A missing tool, a checker that does not
finish and a time-out are failures. Generated files, logs and counterexample
traces go to ``build/protocol/``. The variables ``PROTOCOL_BUILD`` and
``PROTOCOL_THREADS`` change the folder and the thread count.

.. list-table::
   :header-rows: 1

   * - Case
     - Model and switch
     - Expected result
     - States
     - Time
   * - ``ring_crossing``
     - ring crossing as designed
     - no error
     - 7.1 M
     - 103 s
   * - ``ring_combined_reset``
     - ``SCHEME`` 1
     - a request is lost
     - < 1 k
     - < 1 s
   * - ``ring_own_reset``
     - ``SCHEME`` 2
     - a toggle that the core does not expect, or a request carried out twice
     - < 10 k
     - < 1 s
   * - ``ring_short_core_reset``
     - ``CORE_RESET_EDGES`` 2
     - a request carried out twice or after its response
     - < 50 k
     - < 1 s
   * - ``ring_core_half_reset_at_once``
     - ``CORE_SYNC_AT_EDGE`` false
     - a request carried out twice or after its response
     - < 30 k
     - < 1 s
   * - ``ring_station_reset_at_once``
     - ``RING_SYNC_AT_EDGE`` false
     - a request is lost, answered twice or carried out again
     - < 5 k
     - < 1 s
   * - ``ring_reset_sampled_at_once``
     - ``RING_RESET_LEAD`` 0
     - a request carried out twice or after its response
     - < 30 k
     - < 1 s
   * - ``ring_fast_ring_clock``
     - ``CORE_RESET_LEAD`` 2
     - a request carried out twice or after its response
     - < 30 k
     - < 1 s
   * - ``fetch_rewrite``
     - fetch pipeline as designed, three rows, safety
     - no error
     - 4.3 M
     - 240 s
   * - ``fetch_rewrite_deadlock``
     - two rows, with the deadlock property
     - no error
     - 69 k
     - 16 s
   * - ``fetch_busy_bit``
     - ``SCOREBOARD`` 1
     - a fetch misses a row taken before it
     - < 0.4 M
     - < 15 s
   * - ``fetch_early_merge``
     - ``EARLY_MERGE`` true
     - stale slots restored by a merge, or a fetch that shows them
     - < 0.6 M
     - < 20 s

Counts and times come from runs on two threads, and the whole script takes
about 7.5 minutes. A faulty case can stop at a different first error from run
to run, because the threads race, so the script accepts every error of the
same fault. The ``fetch_rewrite`` case uses 80% to 97% of the 300 s limit,
depending on the load of the machine, so it can time out on a busy one.

Ring crossing
-------------

``protocol/ring_crossing.m`` holds one ring station and the core half of its
crossing. Each step of the model is an edge of ``ring_clk`` or of ``clk``, and
either clock can step at any time, apart from two assumptions about their
ratio that the reset order needs. At least one ``clk`` edge passes between a
fall of ``ring_rst_n`` and the ``ring_clk`` edge that samples it, and at least
three pass between a fall of ``rst_n`` and the second ``ring_clk`` edge after
it. The 5 ns input budget of ``ring_rst_n`` and the 10 ns period of
``ring_clk`` leave at least four and nine. ``rst_n`` and ``ring_rst_n`` can
fall at any step and rise once they have lasted their minimum.

.. list-table::
   :header-rows: 1

   * - Part
     - State in the model
   * - ring half
     - request toggle, held request (its tag), two-flop response synchronizer,
       pending flag, response register, busy or error answer register,
       whether the next outgoing slot is free, and the two-flop copy of
       ``rst_n``
   * - core half
     - two-flop request synchronizer, read flag for a descriptor read,
       response toggle, held response (its tag), and the reset synchronizer
       of ``rst_n`` and ``ring_rst_n``
   * - ring master
     - four requests, each tagged, each waiting, answered, refused or
       abandoned, and whether the core carried it out
   * - earlier design only
     - for each crossing reset synchronizer asserted at once, which of its
       flops the assertion has reached before the next edge

Every incoming ring slot is empty, taken by another unit's packet, or a
request for this unit with a known or an unknown operation. The held
response leaves in the first free slot, after any busy or error answer that
was owed to that slot.

The core carries out the held request in a cycle in which its synchronized
request toggle differs from its response toggle, and finishes it at the end of
that cycle (a status operation or a descriptor write) or of the next (a
descriptor read). It does so in the cycle before a reset edge too, because
the descriptor table request and the error clear follow the two toggles
alone.

Both crossing reset synchronizers assert and release at an edge of their own
clock, so every flop that one of them resets or steers sees the change at
the same edge. The switches ``CORE_SYNC_AT_EDGE`` and ``RING_SYNC_AT_EDGE``
put back the earlier assertion at once. The synchronizer's output then falls
with its input, and each of its flops sees the fall at the next edge or the
one after, independently of the others, as the routed delays allow.

The model checks the following:

- a taken request gets exactly one response, unless a ring reset cut it, and
  after a ring reset no response for an earlier request ever appears;
- no request is carried out twice, or after its response;
- a response carries the tag of its own request, and status 0 only for a
  request that was carried out, and status 1 or 3 only for one that was not;
- a request that waits is always held by the station (in the pending flag,
  the response register or the answer register);
- a toggle edge that a half does not expect in its state is an error: a new
  request toggle while the core carries out an access, or a response toggle
  with no request pending;
- once the resets stop, every request is answered (no deadlock).

Cover points confirm that the model reaches each reset case of Design
review (DR-5, DR-18 and DR-19): a ring reset alone and a core reset alone
after one, two and three completed accesses, each reset alone with the
request or response in each of the eight places of a crossing, and both
resets together. A cover point that is never reached fails the run.

Design rules from the ring model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The ring half resets its request toggle and response synchronizer at
   every ``ring_clk`` edge where ``ring_rst_n`` is low or the ring's
   synchronized copy of ``rst_n`` is low. The copy of ``rst_n`` is asserted
   and released by two flops on ``ring_clk``.
2. The pending flag and the response register are reset by ``ring_rst_n``
   only. At a ``ring_clk`` edge where the synchronized ``rst_n`` is low and a
   request is pending, the station loads the response register with the
   request's index and status 2 and clears the pending flag.
3. The core half, including its request synchronizer, is reset by ``rst_n``
   and ``ring_rst_n`` combined and synchronized into ``clk`` (asserted and
   released at the second edge).
4. The ring half toggles the request only while nothing is pending and no
   response is held, and keeps the held request unchanged while it is
   pending. A request gets status 1 when, after the edge that takes it, a
   request is pending or the response register is still full. A held
   response leaves only in a slot that arrives empty, so a request that
   arrives while a response is held gets status 1.
5. Status 2 for a request that was in progress means that the request may or
   may not have been carried out, because the core can finish it just before
   its reset. Status 2 for a request that arrives during the reset still
   means that nothing was done. Bowfin-WCU interface, section Register ring,
   gives both meanings.
6. ``rst_n`` must stay low across three ``ring_clk`` edges, so that the ring
   half has seen it before the core half is released. With a shorter pulse
   the core half is released while the ring half still holds the request,
   so the core carries it out after its status-2 response (case
   ``ring_short_core_reset``). The specification's 30 ns gives three edges.
   When the first of them falls in the set-up window, the fourth still comes
   before the core half is released, two ``clk`` edges after ``rst_n`` rises.
7. Every reset must also span three ``clk`` edges, so that the core half has
   cleared its response toggle before the ring half is released. The
   specification's minimum lengths give many.
8. The RTL should assert that a response toggle never arrives while nothing
   is pending, and that a request toggle never arrives while the core is
   carrying out an access.
9. Both crossing reset synchronizers assert at an edge of their own clock,
   not at once. Asserted at once, the core half's synchronizer can reset the
   synchronized request toggle an edge before the response toggle, or the
   other way round, and the core carries out the held request again (case
   ``ring_core_half_reset_at_once``). The ring's copy of ``rst_n`` can stop
   a request or end one with status 2 in some of the station's flops and not
   in others, so the pending flag parts from the request toggle or from the
   response register and the request is lost (case
   ``ring_station_reset_at_once``).
10. The core half's reset synchronizer must sample a fall of ``ring_rst_n``
    before the station does (case ``ring_reset_sampled_at_once``), and the
    core half must be in reset before the second ``ring_clk`` edge after a
    fall of ``rst_n`` (case ``ring_fast_ring_clock``). These take one and
    three ``clk`` edges, and the timing above leaves more.

Faulty reset schemes
~~~~~~~~~~~~~~~~~~~~~

``SCHEME`` 1 resets both halves from ``rst_n`` and ``ring_rst_n`` combined
and synchronized into each domain. The toggles then stay consistent, but a
core reset alone also resets the ring side's pending flag, so a request that
was taken is never answered and the ring master waits for ever. ``SCHEME`` 2
resets each half from its own domain's reset only. A ring reset alone then
returns the request toggle to 0 while the core still holds 1, which the core
takes as a new request, and a core reset alone returns the response toggle
to 0, which the ring side takes as a response. This is the fault of Design
review, DR-5.

Either of ``CORE_SYNC_AT_EDGE`` and ``RING_SYNC_AT_EDGE`` set false gives the
earlier design's reset synchronizer that asserts at once, with the right
scheme. The flops of one half then see the reset at different edges,
which gives DR-5's fault again (rule 9). Zero-delay simulation cannot show
it, because there every flop sees the assertion at the same edge.

Ring testbench cases
~~~~~~~~~~~~~~~~~~~~~

Each case is carried by the testbench run and step (named by the step's
progress line) in the last column.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected outcome
     - Run and step
   * - Send a descriptor write. While it is pending (in each of the places
       of the crossing in turn), hold ``rst_n`` low for 30 ns.
     - Exactly one response, with the request's index and status 2, or
       status 0 if the core finished the write first. No later response.
     - reset_core, "core reset at each cycle of a ring crossing"
   * - Send a descriptor write and, while its request toggle is in the
       ``clk`` synchronizer or the access is in progress, hold
       ``ring_rst_n`` low for two ``ring_clk`` edges. Then send a request
       in the first cycle after the reset ends.
     - No response for the first request. Exactly one response, status 0,
       for the second.
     - reset_ring, "ring reset at each ring cycle of a crossing" and
       "packets in reset are dropped, first packet after reset is served"
   * - Complete one, two and three accesses (the last one a clear of the
       error status followed by a new error), then hold ``ring_rst_n`` low
       for two edges, then read the error status.
     - No response appears during or after the reset. The error that
       arrived after the clear is still set.
     - reset_ring, "ring reset alone after *n* completed accesses"
   * - Complete one, two and three accesses, hold ``rst_n`` low for 30 ns,
       then send a descriptor read in the first ``ring_clk`` cycle after the
       station sees the core running again.
     - No response during the reset apart from status 2 for requests sent
       in it. The read gets exactly one response with status 0.
     - reset_core, "core reset alone after *n* completed accesses",
       "requests while the core is in reset" and "requests at the first
       three ring edges after rst_n rises". The last sends a status read at
       each of the first three edges after ``rst_n`` rises, and expects
       status 2 in its own slot at the first two and status 0 at the third.
   * - Send a descriptor write and pull ``rst_n`` low for 30 ns from 0.03
       to 0.18 ns more than one ``clk`` period after the ``ring_clk`` edge
       that takes it. Then read the descriptor.
     - Exactly one response, with status 2, or status 0 if the core finished
       the write first. The read returns the written value.
     - reset_core, "descriptor write taken one clk period before rst_n
       falls"
   * - Pull ``rst_n`` low at many phases of ``clk`` and ``ring_clk``, and
       ``ring_rst_n`` low for two edges, during ring traffic.
     - The outputs of both crossing reset synchronizers change only at an
       edge of their own clock, which an assertion in the top level checks.
       Every request gets one response.
     - reset_ring, reset_core and reset_min, in each step that pulls a
       reset
   * - Send a request, then a second one before the first completes, with
       the ring full of other units' packets for a while.
     - The second request gets status 1 in the slot behind it. The first
       request's response leaves in the first empty slot.
     - ring, "second request while one is in progress", "response waits
       for an empty slot" and "request while a completed response waits"

What the ring model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packet fields are reduced to a tag and a known or unknown operation, and
the descriptor and error status contents are not held. A run has four
requests, because with five the design case ran past five minutes. Forwarding
of other units' packets is reduced to whether a slot is free. A descriptor
access that waits for the table while ingress reads it is not modeled, and
the core carries out every request in the first cycle in which it sees it.
The clock ratio is modeled only by the two assumptions above. A
synchronizer's first flop takes its input at the edge that follows a change,
which stands for either outcome of a metastable sample. ``test_mode`` and
scan are not modeled.

Fetch against rewrite
---------------------

``protocol/fetch_rewrite.m`` steps the top and one slice edge by edge. All
four slices get the same commands and keep the same line layout, because
every beat gives 16 entries in every slice, so one slice stands for all.

.. list-table::
   :header-rows: 1

   * - Part
     - State in the model
   * - ingress
     - I1 and I2 registers (row, first beat, last beat), whether the row
       start in I2 has been marked
   * - issue
     - current row, next slot, slots still owed, the top's copy of the
       assembler (first held position), and whether pad and flush commands
       are owed
   * - scoreboard
     - busy bit and tag of the last covering row, for each line
   * - slice
     - lines from the assembler to the bank, oldest first, each with its
       line, position mask, row, delay to the write buffer, merge state,
       merge wait and merged bank content
   * - bank
     - the row that last wrote each slot (0 before any row)
   * - fetch
     - request register, its line, and what each position must at least
       show
   * - reference
     - every row applied whole when its first beat is taken

The model has 3 lines of 2 positions (6 slots, wrapping), 3 rows of 1 or 2
beats and 1 to 3 slots at any base (the first row at base 0 or 1, since the
other bases are rotations), a write buffer of 2 lines, and one fetch in the
request register. A beat gives 2 entries, one line's worth. At every edge a
new beat, a fetch of any line, both or neither can be offered.

The model checks the following:

- a fetch response shows every row whose first beat was taken at or before
  the edge that took the fetch, and never shows part of a row in the line;
- once all rows are written, the bank holds every row applied in the order of
  first beats, so no merge restored stale slots;
- once all rows are written, the scoreboard is clear;
- the write buffer never overflows (the check is made as each line is
  emitted);
- with two rows, from every state all rows can be written and every fetch
  answered (no deadlock, and writes are never starved for good).

Cover points confirm two rows sharing a line, pad commands, a full write
buffer, a fetch waiting on a busy line and a merge read waiting for its
write.

Design rules from the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Scoreboard state. Each line holds a valid bit and the tag of the last row
   that covers it. A row gets a tag when its first beat is taken. At the edge
   after its descriptor is read, every line from its first line to its last
   (wrapping) gets valid 1 and the row's tag. Rows of length 0 mark nothing.
2. Scoreboard clear. When the top registers the bank write of line *l* for
   row *T*, and this is *T*'s last write of *l*, valid[*l*] is cleared if
   tag[*l*] is *T*. The RTL clears the line one edge after that write. A
   write of an earlier row never clears a line that a later row has marked.
   A row longer than 4080 slots that starts inside a line writes that line
   twice, and only the second write clears it. A mark and a clear of the
   same line at one edge leave the line marked.
3. Tag width. Rows whose tags can still be in the scoreboard each own a line
   in the slice pipelines or write buffers (at most 8), or are in I1, I2 or
   the issue stage (at most 3). A 4-bit tag that counts rows in order of
   first beats is therefore unique among them. Counts of rows in flight per
   line work as well, but need 256 counters that a descriptor read updates
   over a whole range, so the tag is the rule.
4. Hazard check. A fetch in the request register passes in a cycle where
   valid[line] is 0, no row's first beat is in I1, and no row start in I2
   is still unmarked. Otherwise it waits. The check uses the state after the
   edge that took the fetch, so a row whose first beat was taken at that
   same edge stalls it. Every unmarked row start stalls every fetch, because
   its lines are not known yet (at most 2 cycles for each row start in the
   model).
5. Bank priority. At each edge the top registers a fetch read if a fetch
   passes its check, else a merge read of the write-buffer head if it is
   partial and not yet merged, else a write of the head if it is full, or
   merged at least 4 edges earlier. A bank command acts on a line no
   earlier than 5 edges after the beat command that emitted it.
6. Merge order. A merge read only ever reads the head of the write buffer.
   Every row that ends inside a line is closed by its own flush command, so
   a row's partial last line and the next row's partial first line are two
   entries, each merged at the head after every earlier write of the line.
   No forwarding from the write buffer or the slice pipeline is needed.
7. Write credit. The top issues a beat, pad or flush command that emits a
   line only while the lines issued and not yet written to the bank are
   fewer than the write buffer's 8 entries. The current row's pad and flush
   commands go ahead of the next beat in the issue slot.
8. A waiting fetch also waits for rows taken after it that cover its line,
   and for every later row start. The model leaves ingress free to offer a
   beat or none at every edge, so its checks cover any rule that withholds
   beats. The RTL uses this to bound the wait: a fetch that keeps waiting on
   row starts holds ingress (Bowfin-WCU interface, section Fetch). The
   deadlock property only shows that from every state some order of beats
   lets every row and fetch finish. The model has no hold, so it does not
   show that the hold cannot deadlock the unit. That is argued in the
   interface (section Fetch) and is not model-checked. The fetch latency
   limit applies to uncontended fetches only.

Faulty forms
~~~~~~~~~~~~

``SCOREBOARD`` 1 keeps one busy bit per line, set by the mark and cleared by
any write of the line. Two rows that cover one line clear it at the first
row's write, and a fetch then reads the line before the second row's entries
arrive (Design review, DR-1). ``EARLY_MERGE`` true lets a merge read
of any partial line run once the line is emitted, ahead of writes. The
second of two partial lines of one line then reads the bank before the first
is written, and its write restores the stale slot (DR-4).

Pipeline testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~

Slots below are in the design's 16-position lines, with *L* any line.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected outcome
     - Run and step
   * - Row A at base 16\ *L*, length 8, one beat, and row B at base 16\ *L*,
       length 8, one beat, on consecutive edges. Repeat with B at base
       16\ *L* + 8, and with B 2, 5 and 10 cycles after A. Request line *L*
       at every edge from A's first beat until both are written.
     - Every response taken at or after B's first beat shows B's entries
       whole. Every response taken between A's and B's first beats shows A's
       entries whole. No response mixes old and new entries of one row.
     - hazard, "sixteen one-slot rows share line *n*, fetched every cycle"
       (one-beat rows of one or two slots in one line, back to back) and
       "A then B, *n* idle cycles between, line *n* fetched every cycle"
       (32-beat rows sharing one line, 0 to 40 cycles apart)
   * - Row A0 at base 16\ *L*, length 16, one beat, row B0 at base 16\ *L*,
       length 8, one beat, row A1 at base 16\ *L* + 8, length 8, one beat,
       back to back. Repeat with B0 on another line and 2 to 7 beats long,
       and with a burst of 16 fetches of other lines before A1. Then fetch
       line *L*.
     - Positions 0 to 7 of line *L* hold B0's entries (A0's where B0 is on
       another line) and positions 8 to 15 hold A1's.
     - merge, "rows A0, B0, A1 around line 7" (B0 on another line, 1 to 8
       beats, with no burst, a burst before A1 or a burst during the
       merges). B0 on A0's line is not covered yet.
   * - Take a row's first beat and a fetch of a line that the row covers at
       the same edge, and again one edge apart in each order.
     - A fetch taken at or after the row's first beat shows the whole row.
       A fetch taken before it shows none of it, or all of it.
     - hazard, "A then B, *n* idle cycles between, line *n* fetched every
       cycle", in which the shared line is requested in every cycle from
       before A's first beat

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run with three rows took over five minutes with the design's latencies,
so the model uses 1 edge from issue to the write buffer instead of 5, and 2
edges from merge read to write instead of 4. The checks do not depend on
these values, because marks, merges and writes keep their order at any
latency. The deadlock property is checked with two rows, because its proof
over the three-row state space did not finish in ten minutes. The model also
leaves out tag wrap (three rows), rows that wrap onto their first line, rows
of length 0, the fetch return path after the bank read (in order by
construction), descriptor writes during a row, core reset, the mask staging
buffers, and the register stage behind ``wt_ready`` and
``fetch_req_ready``. In the model a beat or fetch is taken at the edge where
its stage frees. An RTL ready that comes from a flop needs a skid register,
and the hazard check then applies to each held fetch in order. The RTL holds
one waiting fetch and one more behind it, and ``fetch_req_ready`` falls only
when that second fetch is taken. The RTL also registers the descriptor and
the line range before the mark, so a row start stalls every fetch for at
most four cycles instead of two. Bowfin-WCU interface, section Fetch, gives
the rule as built.
