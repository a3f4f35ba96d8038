Exact wait flag
===============

The write credit now counts the bank write beside every fetch request that
waits on a line under rewrite, in the first cycle after the edge that takes
the request as well (specification, Write buffer and write credit). This
record covers the testbench step that shows the lost cycle, three RTL
versions of the lookup, the top's rebuild on the last, the flow changes made
for run N's open items, and the sign-off of both levels. The slice's RTL and
flow did not change, so its layout is the one of the record Write credit
run; its sign-off was run again because the top's RTL files changed.

The testbench step
------------------

Commit 990f443 gives the credit run's waiting-fetch step the row length and
the waiting line, and adds a third case: a 198-beat row on lines 0 to 197,
the three fetch reads of lines 220 to 222, and a fetch of line 197 at the
next edge. Of the group of four lines 196 to 199 only two are under
rewrite, so the port's lookup by groups of four lines did not see line 197
as busy in the first cycle after the edge. On the RTL before the change the
step failed, and only it (bench: 11 passed, 1 failed):

.. code-block:: text

   credit: three fetch reads and a fetch waiting on line 199: 200 beats in 200 cycles, fetches taken at a+20 to a+23, line 199 answered at a+217, held at none
   credit: three fetch reads and a fetch waiting on line 197 of a partly covered group: 198 beats in 199 cycles, fetches taken at a+20 to a+23, line 197 answered at a+215, held at a+25
   ERROR: 18557.887 ns: credit: three fetch reads and a fetch waiting on line 197 of a partly covered group: 198 beats took 199 cycles, not 198

The RTL changes
---------------

The fetch path keeps its registered wait flag for a request that stays
held or moves up from the newer slot, and ORs in the busy bit of a request
that becomes the oldest at the edge that takes it. The scoreboard keeps an
inverted copy of the busy bits (256 flops, inverted so that synthesis keeps
them apart from the busy flops) for that lookup. The assertion on the flag
is now an equality, the flag against a held request on a busy line, in every
cycle; with the range term of the lookup taken out it failed in four bench
runs, and with a clear that always clears in one.

Three versions were built from the top's synthesis:

- Commit 177b7c5 (run O1) registered the port's line with its group of
  sixteen busy bits from the copy, the marking row's range and the clear,
  and worked out the busy bit after the edge. The clock tree stage read SS
  setup -51.7 ps from the registered line through the range compare, the
  write credit and the issue decision into the skid register's clock gates.
- Commit d10fa72 (run O2) registered the port's line as two one-hot
  nibbles and read the copy after the edge through a 256-way AND-OR. The
  taken line's busy bit still settled 420 ps after the clock, and placement
  left +12.5 ps on the same path. The run was stopped in its clock tree
  stage.
- Commit 35fe68a (run O3, the current RTL) works out before the edge the
  next busy bits of the sixteen lines that share the port's upper nibble
  (the copy selected by the one-hot upper nibble, the range compared by
  nibble, the clear from the cleared line's own next busy bit), and
  registers them with the decoded lower nibble. After the edge one 16-way
  AND-OR remains. Bench 12 of 12 (the new case 198 beats in 198 cycles),
  workload 1000 beats per kcycle, fetch latency 7, fetch wait 10, four-state
  check passes.

.. code-block:: text

   run O1  place: SS setup 16.4 ps hold 10.0 ps, FF setup 201.8 ps hold -21.6 ps, total negative slack 0.0 ps
   run O1  cts: SS setup -51.7 ps hold 17.9 ps, FF setup 187.1 ps hold 0.7 ps, total negative slack -610.3 ps
   run O2  place: SS setup 12.5 ps hold 9.8 ps, FF setup 207.1 ps hold -21.9 ps, total negative slack 0.0 ps
   run O3  place: SS setup 12.0 ps hold 11.4 ps, FF setup 208.9 ps hold -21.8 ps, total negative slack 0.0 ps

Run O2's path from the low nibble left the worst list of run O3's
placement, whose worst endpoints were the ready outputs from the core reset
(+12.0 ps) and the port's path into the registered group (+16.9 ps).

Flow changes
------------

- Commit 65524c2: the top's clock tree stage takes out clock
  buffers that the tap moves leave without a load, repeating until none is
  idle. On run N's clock tree database it took out the repeater on which
  the flat timing check had stopped, and then its driver; run O3's stage
  took out 10, among them a chain of six repeaters.
- Commit 3ed0d16: the post-route ECO splits the slow loads off nets with several loads: the
  loads over 78 ps that keep 30 ps of setup slack get a BUFx12f at their
  centre. On run N's routed database (the stage cut after its slew repair)
  it split 6 nets, among them the 42-pin net and the scan input's net of
  run N's open slew pins.
- Commit 85744ab: the post-route ECO repeats its SLVT swap, up to three passes, while SS
  setup stays under zero and a pass finds cells to swap.

Run O3
------

Run O3 is the top from synthesis on commit 35fe68a (stages to detailed
routing) and 85744ab (post-route ECO), on 11 threads, with the slice of the
record Write credit run. The slice's whole sign-off run was made again on
the new RTL files:

.. code-block:: text

   synth: build/bowfin_wcu 40286 cells (38490 without buffers and ties), 13828 flops, 7 macros, 0 SLVT
   place: 54704 cells, 1285 SLVT (2.3%)
   cts: 10 clock buffers without a load taken out
   cts: SS setup -12.4 ps hold 15.0 ps, FF setup 210.9 ps hold 1.3 ps, total negative slack -12.6 ps
   route: global: SS setup -31.0 ps hold 8.8 ps, FF setup 210.2 ps hold -10.4 ps, total negative slack -192.5 ps
   route: final: SS setup -41.3 ps hold 9.2 ps, FF setup 208.1 ps hold -4.0 ps, total negative slack -378.9 ps
   [INFO DRT-0199]   Number of violations = 24485.
   [INFO DRT-0199]   Number of violations = 5865.
   [INFO DRT-0199]   Number of violations = 4845.
   [INFO DRT-0199]   Number of violations = 1052.
   [INFO DRT-0199]   Number of violations = 725.
   [INFO DRT-0199]   Number of violations = 574.
   route: 574 violations after the first detailed routing
   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Global route's worst was a chain of 27 BUFx2 that placement's repair built
along one net from ``rst_n`` into the ring station (-41.3 ps on its
one-period bound), ahead of -17.4 ps on the port's path into the registered
group and on ``check_line`` into the write credit's counters. Detailed
routing was started on that result to reach the post-route ECO within the
session, and was not stopped as it fell behind run N (1,684 violations
after its third iteration against 4,845 here). It ended with 574
violations, 555 of them in one 20 um square at the north-east corner of the
die (x 300 to 320 um, y 180 to 200 um), where the ingress port registers,
301 HB4xp67 hold cells and 213 BUFx12f crossing drivers fill 86% of the
area. A square beside it (x 260 to 280 um) is as full and has none; the
cause was not found.

The post-route ECO began from:

.. code-block:: text

   eco: before: SS setup -23.3 ps hold -5.7 ps, FF setup 201.8 ps hold -10.6 ps, total negative slack -215.1 ps
   eco: pass 1: 113 cells on paths under 20 ps at SS swapped to SLVT, setup -23.3 ps, then -23.3 ps
   eco: pass 2: 37 cells on paths under 20 ps at SS swapped to SLVT, setup -23.3 ps, then -23.3 ps
   eco: pass 3: 33 cells on paths under 20 ps at SS swapped to SLVT, setup -23.3 ps, then -23.3 ps
   eco: shift mode at SS: setup -37.7 ps, 50 buffers on paths under 10 ps upsized, then -24.5 ps
   eco: 919 pins over 78 ps after upsizing
   eco: after insertion: SS setup -24.5 ps hold 15.9 ps, FF setup 201.0 ps hold 2.5 ps, total negative slack -72.7 ps
   eco: 574 violations left by detailed routing, 235 of their nets to route again

On the routed database before the ECO (own timing session, SS, function
mode) the worst endpoints are the new port path and the write credit's
counters:

.. code-block:: text

   u_scoreboard.taken_group[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1340.6 1363.9  -23.3 (VIOLATED)
   u_shadow.buffer_count[2]$_SDFFE_PN0P_/D (SDFHx4_ASAP7_75t_L) 1371.6 1393.3  -21.7 (VIOLATED)
   u_shadow.owed[2]$_SDFFE_PN0P_/D (SDFHx4_ASAP7_75t_L) 1363.9 1377.9  -14.0 (VIOLATED)
   g_port[3].u_port.bank_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1389.8 1399.7   -9.8 (VIOLATED)
   u_fetch.wait_held$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1404.8 1408.9   -4.2 (VIOLATED)

The SLVT swap did not move the worst slack in any pass; which cells of the
worst path it could not swap was not traced. The port
budget's reference register moved from an ingress port register in run N
to ``u_scoreboard.tag[34][2]`` here.

The ECO session routed its changed nets to 4,147 violations and wrote its
database. This record gives no final stage, top sign-off report or own
checks of run O3, and its layout is not closed. The top's rows of
``runs/signoff.csv`` committed with this record were written by a sign-off
run of the top whose report was not kept; they equal the figures of run Q
of the record Parallel make run, which rebuilt the top on the same inputs
and failed sign-off (setup -1301.8 ps, hold -251.5 ps).
