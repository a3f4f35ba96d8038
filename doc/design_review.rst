Design review
=============

The plan was reviewed against the requirements before any design work.
Concrete cases were worked through it step by step and its budgets were
recomputed, and each finding below is shown by its failing case. DR-15 to
DR-19 were found in a second reading of the plan against the requirements,
and DR-20 in a directed run of the mask staging and DR-21 in a reading of
the fetch path, after the RTL was written. The last failing case of DR-5
came from the routed top's timing. The RTL change for DR-21, made after
freeze, was reviewed on its own (section Review of the fetch-wait change
after freeze).

A testbench run is named as ``make bench`` runs it, and a step by the
progress line that the run prints when the step starts, without the run's
name in front (*n* stands for a number that the step varies). A model case
is named as in Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Row A covers slots 8 to 519 and row B starts at slot 520 in line 32.
       A's write of line 32 clears its busy bit while B's entries are still
       in flight, so a fetch of line 32 returns A's new slots beside B's
       old ones.
     - serious
     - The busy state is kept for each line, and a line is free only when
       every row in flight that covers it has written it in all four
       slices.
     - model cases ``fetch_rewrite`` and ``fetch_busy_bit``, and run hazard,
       steps "rows A (slots 8 to 519) and B (from 520) share line 32" and
       "A then B, *n* idle cycles between, line 32 fetched every cycle", and
       step "one-line rows over every line, in line order and then by low
       address bits"
   * - DR-2
     - A slice owes more than one line per beat (pad lines after
       ``wt_last``, 33 lines for a row starting inside a line, fetch
       bursts), so the write backlog grows and lines are lost or never
       written.
     - serious
     - The top counts the lines that each slice owes from the row's layout
       (every beat gives 16 entries, see DR-15), and withholds beats before
       any slice exceeds its write buffer of eight lines. See DR-16 for pad
       lines.
     - run credit, steps "one slice mask zero for a row, then full-rate
       2:4 rows", "back-to-back one-beat zero-mask rows", "back-to-back rows
       at base slot 8" and "16-fetch bursts during full-rate ingress", with
       every fetched line compared with the testbench's line store, and the
       occupancy assertions of the write buffer and the write shadow in
       every run
   * - DR-3
     - With ``XBAR_SLOTS`` below 16, every exact 2:4 beat takes two cycles
       and the rate falls to 500 beats per kilocycle against 1000.
     - serious
     - ``XBAR_SLOTS`` stays at 16 and other values are rejected at
       elaboration. The planned size is corrected to the measured count.
     - run workload, step "throughput phase, 64 row blocks of 32 beats,
       masks one buffer ahead" (``beats_per_kcycle``), and the first
       synthesis count. The rejection of other values is not covered yet.
   * - DR-4
     - Row A0 ends inside line 7, a short row B0 follows, then A1 continues
       line 7. A1's merge read outranks A0's pending write, so the rewrite
       restores the old slots and A0's last entries are lost.
     - serious
     - Merge reads and writes act only on the head of the write buffer, in
       order, so a merge read sees every earlier write of its line.
     - model case ``fetch_early_merge``, and run merge, step "rows A0, B0,
       A1 around line 7" (B0 of 1 to 8 beats, with and without a fetch
       burst, then a fetch of line 7), and step "two-beat rows at every
       line offset with every short last beat"
   * - DR-5
     - A ring reset alone returns the request toggle to 0, and the core
       runs the last request again. A core reset alone after an odd number
       of requests fakes a response. In the routed top, the crossing's reset
       synchronizers, asserted at once, reached the synchronized request
       toggle 331 ps and the acknowledge toggle 400 ps after the assertion
       at SS, so a ``clk`` edge between the two reset one toggle a cycle
       before the other and the core ran the held request again.
     - serious
     - Both halves of the crossing are reset together from both resets, as
       refined by DR-18 and DR-19. A ring access while the core is in reset
       gets status 2. Both crossing reset synchronizers assert at an edge of
       their own clock, as they release, so all the flops of one half see
       the reset at the same edge.
     - model cases ``ring_crossing``, ``ring_own_reset``,
       ``ring_core_half_reset_at_once`` and ``ring_station_reset_at_once``,
       run reset_ring, steps "ring reset alone after *n* completed accesses"
       and "ring reset at each ring cycle of a crossing", and run
       reset_core, steps "core reset alone after *n* completed accesses",
       "core reset at each cycle of a ring crossing", "requests while the
       core is in reset" and "requests at the first three ring edges after
       rst_n falls", run ring, step "accesses with clk slower than
       ring_clk", and the top level's assertion that the crossing resets
       change only at an edge of their clock
   * - DR-6
     - ``rst_n`` falls just after an edge with ``wt_valid`` and
       ``wt_ready`` high. The ready flop stays high to the next edge, where
       the sender counts a beat that the logic drops. The same holds for
       ``mask_ready``, ``fetch_req_ready`` and the first ring packet after
       a ring reset.
     - serious
     - Each ready output is its flop gated by the asynchronous reset.
       ``ring_rst_n`` is a timed input that resets the station
       synchronously, so the station is live at its first edge.
     - run reset_core, step "rst_n at several phases with every valid
       high", run reset_ring, step "packets in reset are dropped, first
       packet after reset is served", and the testbench's check in every run
       that the ready outputs are low 2 ps after ``rst_n`` falls
   * - DR-7
     - The SRAM Liberty views are typical only and sign-off requires 10% on
       them, but the plan gave them 5%, so the constraint check fails on
       both levels.
     - serious
     - The grade set-up derates the macros by 10% (1.10 × 1.04 late at SS),
       and figures on SRAM paths are marked as estimates.
     - ``signoff run --early`` on both levels in CI
   * - DR-8
     - The SRAM budgets alone are 55 mW, and one feed point at each bump
       was estimated to drop 2.7% at the top against its share of 1.8%.
     - serious
     - Each bump feeds the M9 straps at points spread over its 16 um pad,
       50 um apart for each rail.
     - not covered yet. No IR analysis has run. The IR check of the first
       whole sign-off run will cover it, with both drops added for each
       rail.
   * - DR-9
     - The staging SRAMs are 84 um tall and do not fit a band sized from the
       slices.
     - minor
     - The band and spine heights are derived from the 84 um SRAMs.
     - not covered yet. The floorplan check in CI reads the placed slice
       only.
   * - DR-10
     - Registering both sides of the slice boundary and the port makes the
       fetch latency 7 cycles, not 6.
     - minor
     - The count is 7, with one spare stage. The command registers stand
       at the slice pins.
     - run workload, step "fetch phase, 96 back-to-back fetches"
       (``fetch_latency_cycles``, every fetch exactly 7 cycles)
   * - DR-11
     - The latency figure could pass with no fetch measured.
     - minor
     - The workload run has a fetch phase of 96 uncontended fetches and
       fails if fewer than 64 latencies were measured.
     - run workload, step "fetch phase, 96 back-to-back fetches"
   * - DR-12
     - No ASAP7 scan flop has an asynchronous reset, so the reset
       synchronizer cannot be scanned.
     - minor
     - The reset synchronizers and the first stages of the crossings stay
       out of scan, and ``test_mode`` bypasses the reset synchronizers.
     - run reset_core, step "reset with test_mode high", for the bypass.
       The scan shift simulation through every chain is not covered yet,
       because no chain is stitched.
   * - DR-13
     - The ring port budget named ``ring_clk`` and not the ring ports.
     - minor
     - The entries name ``ring_in_*``, ``ring_out_*`` and ``ring_rst_n``.
     - ``signoff run --early`` on both levels in CI
   * - DR-14
     - A mask word read ahead is left on the SRAM output, which is not valid
       in a cycle without ``ce_in``, so after a one-cycle gap in
       ``wt_valid`` the beat is paired with X.
     - minor
     - The word read ahead is held in a register.
     - run random, step "rows *n* to *n*, gaps wt *n*\ % mask *n*\ %
       fetch *n*\ %, mask_last *n*\ %", and run stress, step "mask_last
       at every buffer position, two in a row, and at word 255"
   * - DR-15
     - Dense packing loses the group of a survivor when a group keeps fewer
       than two. A beat keeping weights 0 and 6 (one survivor in each of
       groups 0 and 1) and one keeping weights 0 and 2 (both in group 0)
       give identical lines when the values agree.
     - serious
     - Every group gives two entries, filled with zeros at its lowest
       unused positions.
     - runs random (step "fetching every written line") and workload, with
       the value and group position of every entry compared, and run cases
       against the reference model's lines. The two beats of the failing
       case are not a directed step yet.
   * - DR-16
     - The write credit cannot control pad lines. One beat of 16 survivors
       with a length of 512 slots owes 31 pad lines, and padding that the
       slice generated in fewer cycles would collide with the next row at
       S3.
     - serious
     - The top issues each pad line and each flush as a command of its own
       in an issue slot, only with a free write credit.
     - run credit, step "long padded rows", and run stress, step "every
       corner of base and length, short and over-long rows"
   * - DR-17
     - A second ring request for this unit during a crossing has nowhere to
       go, because the ring has no ready.
     - serious
     - It is answered with status 1 (busy) in its own slot. Completed
       responses are held until an empty slot passes.
     - model case ``ring_crossing``, and run ring, steps "second request
       while one is in progress", "request while a completed response
       waits" and "response waits for an empty slot"
   * - DR-18
     - A core reset during a ring access clears the pending request, and no
       response is ever sent for it.
     - serious
     - The ring side's pending flag and response register are reset by
       ``ring_rst_n`` only. When the synchronized core reset arrives with a
       request pending, one status-2 response is returned.
     - model cases ``ring_crossing`` and ``ring_combined_reset``, and run
       reset_core, step "core reset at each cycle of a ring crossing"
   * - DR-19
     - With both resets synchronized into ``ring_clk``, the first ring
       access after a ring reset meets a handshake still in reset.
     - serious
     - Only ``rst_n`` is synchronized into ``ring_clk``, and it is combined
       with the synchronous ``ring_rst_n`` after the synchronizer.
     - model case ``ring_crossing``, run reset_ring, step "packets in
       reset are dropped, first packet after reset is served", and run
       reset_min, step "ring_rst_n alone for two edges"
   * - DR-20
     - The mask stream leads ingress by two or more words inside the open
       staging buffer. Every port write takes the single-port SRAM, the
       read ahead waits, and ingress takes 4 beats in 199 cycles until the
       buffer closes.
     - serious
     - ``mask_ready`` falls while ingress is two or more words behind in
       the open buffer, so the read goes first and ingress catches up
       within three cycles.
     - run workload, step "catch-up phase, mask stream 0, 1, 2, 3, 5 and
       40 words ahead in the open buffer"
   * - DR-21
     - Every row start holds every fetch for four cycles, whatever its
       line. Back-to-back one-beat rows can hold a fetch for as long as
       they last.
     - minor
     - A fetch that has waited five cycles on row starts alone holds
       ingress with a registered ``wt_ready`` until it passes or its line
       comes under rewrite, so a request whose line is not under rewrite
       waits at most 10 cycles. A request whose line keeps coming under
       rewrite still has no bound. One row start still stalls a fetch for
       four cycles and never raises the hold. The mask staging catch-up is
       made only within five cycles of a taken beat, so the hold cannot
       keep ``mask_ready`` low. An assertion in the fetch path checks the
       bound in every run.
     - run hazard, step "fetch wait under one-beat rows, bound *n* cycles"
       (``fetch_wait_cycles``, the worst wait of a fetch of a line that no
       row covers, against the testbench parameter ``FETCH_WAIT_BOUND``).
       With the stall of the frozen RTL, 480 back-to-back one-beat rows held
       the first fetch for 484 cycles, so the step failed there. Run hazard,
       step "*n* one-beat rows, the last over one line, fetches waiting,
       then wt_valid low for *n* cycles" and its forms over three and ten
       lines, for ``mask_ready`` after the hold.

Two findings were not taken.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Finding
     - Reason
     - Covered by
   * - The locked cell counts, 52,000 for the slice and 34,000 for the top,
       relax the planned 26,000 and 17,000.
     - The planned counts are estimates, and synthesis settings alone move
       a count by about half, so each locked count is a ceiling at twice its
       level's estimate. Every synthesis reports its count against the plan.
     - first synthesis count, in the run record First placement
   * - The slice limits hold no utilization goal.
     - Sign-off's utilization figure counts the bounding box of one level,
       so the 56% slice utilization is measured by the project's own check.
       The die outline that it gives joins the limits at RTL freeze.
     - floorplan check in CI (``make floorplan-check``), item utilization

Review of the fetch-wait change after freeze
--------------------------------------------

The RTL change for DR-21 (commit a2f8e20) had an independent review of the
change, given the specification and the change only. It was reviewed once,
and the verdict was to accept the change with the findings below. The first
finding was a fault of the RTL and was fixed by commit 9269a16. The
documents were corrected for findings 3, 6, 7, 8 and 9, and findings 2, 4
and 5 stay partly or wholly open.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - 1
     - The mask staging skipped its catch-up during the hold and for two
       cycles after it, a window tied to the hold and not to the last taken
       beat. When ingress takes no beat after the hold, ``mask_ready`` can
       be low more than six edges after the last beat.
     - major
     - Fixed by commit 9269a16. The catch-up is made only within five
       cycles of a taken beat, and the hold no longer enters the mask
       staging.
     - run hazard, step "*n* one-beat rows, the last over one line,
       fetches waiting, then wt_valid low for *n* cycles" and its forms
       over three and ten lines (252 cases). With the mask staging of
       commit a2f8e20, 11 cases fail (``mask_ready`` low at edge 182135,
       last beat at edge 182126). All pass since commit 9269a16.
   * - 2
     - The change came without test evidence or cover points (the hold
       rising, a catch-up skipped, a hold raised by a count kept across a
       rewrite). Runs with partial-line one-beat rows and with ``wt_valid``
       falling after a hold were suggested.
     - minor
     - Partly fixed. Run hazard measures the fetch wait against the bound
       and drops ``wt_valid`` for 0 to 20 cycles after a hold. No cover
       point was added, so it is not known whether any run raises the hold
       with rows that start or end inside a line, and no step is written
       for it.
     - run hazard, steps "fetch wait under one-beat rows, bound *n* cycles"
       (10 cycles measured) and that of finding 1. The cover points and
       partial-line rows under the hold are not covered yet.
   * - 3
     - The interface says that ingress runs at one beat a cycle while beats
       are offered and no fetch or merge holds the banks, but a waiting
       fetch can now hold ingress.
     - minor
     - Bowfin-WCU interface, section Mask staging, lists the hold as an
       exception.
     - none (text)
   * - 4
     - No timing results were given for the change.
     - minor
     - Open. No routed top of this RTL is recorded yet, and its run record
       will give the timing.
     - not covered yet
   * - 5
     - The RTL comment on the hold says that only starts closer than five
       cycles apart pay, which is wrong because the count is kept across a
       rewrite.
     - note
     - Open. The comment stays until the next change of the fetch path,
       because the RTL is frozen. Bowfin-WCU interface, section Fetch,
       gives the rule.
     - none (text)
   * - 6
     - A fetch whose line keeps being covered by later rows still has no
       bound.
     - note
     - Stated in Bowfin-WCU interface, section Fetch, in the DR-21 row
       above and in the specification's section RTL freeze.
     - none (text)
   * - 7
     - The protocol models' safety checks cover any rule that withholds
       beats, but their deadlock property shows only that progress is
       possible. That the hold cannot deadlock is argued, not model-checked.
     - note
     - Stated in Protocol models, design rule 8 of the pipeline model.
     - not model-checked
   * - 8
     - The documents say that the hold lasts until the fetch passes, but
       leave out that it also ends when the line comes under rewrite, and
       the delays of the hold (raised in the cycle after the fifth start
       wait, ``wt_ready`` low in the cycle after that).
     - note
     - Bowfin-WCU interface, section Fetch, gives both ends and both
       register stages. The specification's section RTL freeze and the
       DR-21 row follow.
     - run hazard, step "fetch wait under one-beat rows, bound *n* cycles"
   * - 9
     - The bound holds only if a row start holds requests in exactly the
       four cycles that follow the edge taking its first beat, whatever
       stalls ingress.
     - note
     - Bowfin-WCU interface, section Fetch, states this beside the bound.
     - the assertion of the bound in the fetch path in every run. The
       assumption has no assertion of its own.
