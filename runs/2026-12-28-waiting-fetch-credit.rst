Waiting fetch credit
====================

The write credit now counts the bank write beside a fetch request that waits
on a line under rewrite, since such a fetch makes no bank access
(specification, Write buffer and write credit). This record covers the
testbench steps that show the lost cycle, the two RTL changes, the top's
rebuild on the new RTL and the ECO changes made for the slew pins of the
record Write credit route. The slice's RTL and flow did not change, so its
layout is the one of that record.

The testbench steps
-------------------

Commit f41dddc adds a step to the credit run and one to the merge run, each
timed from the first beat taken to the last, both edges counted, once without
the waiting fetch and once with it. In the credit step three fetch reads for
lines 220 to 222 are taken at consecutive edges once a 200-beat row on lines
0 to 199 has run for 20 cycles, and a fourth request for line 199 at the next
edge. In the merge step a 40-beat row on lines 10 to 49 and a 20-beat row on
lines 60 to 80 (one merge) run back to back, and a request for line 79 is
taken four edges after the second row's first beat. On the RTL before the
change both failed, each with one error (bench: 10 passed, 2 failed):

.. code-block:: text

   credit: three fetch reads alone: 200 beats in 200 cycles, fetches taken at a+20 to a+22, held at none
   credit: three fetch reads and a fetch waiting on line 199: 200 beats in 201 cycles, fetches taken at a+20 to a+23, line 199 answered at a+217, held at a+25
   ERROR: 17406.484 ns: credit: three fetch reads and a fetch waiting on line 199: 200 beats took 201 cycles, not 200
   merge: merge read alone: 60 beats in 61 cycles, second row from a+40, held at a+51
   merge: merge read and a fetch waiting on line 79: 60 beats in 62 cycles, second row from a+40, fetch taken at a+44 and answered at a+78, held at a+51 a+52
   ERROR: 71417.752 ns: merge: merge read and a fetch waiting on line 79: 60 beats took 62 cycles, not 61

The steps place each request at its edge and fail if it is taken at
another. That check never fired on either RTL, and no run was made to see it
fail.

The RTL changes
---------------

Commit 4a66f09 registers in the fetch path whether the oldest request of the
next cycle waits on a line under rewrite (``fetch_wait``), from the
scoreboard's busy bits of the next edge looked up for each line that the
path can check in the next cycle: the line checked now, the newer held line
and the line at the port. The bank scheduler counts the write whenever that
flop is set. Both steps then passed (200 and 61 cycles) and the bench passed
12 of 12, with the workload at 1000 beats per kcycle, a fetch latency of 7
cycles and a fetch wait of 10.

The top's first start (run M, below) then read SS setup -143.3 ps at
placement on ``fetch_wait``, the only endpoint under zero:

.. code-block:: text

   Startpoint: fetch_req_line[0] (input port clocked by clk)
   Endpoint: fetch_wait$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
     380.0  380.0 v input external delay
      42.4  465.8 v _40766_/Y (AO21x2_ASAP7_75t_L)            (port or newer line)
      28.4  694.0 v load_slew6453/Y (BUFx3_ASAP7_75t_SL)      (seventh slew buffer of the select)
      20.8  981.6 ^ _54102_/Y (AOI21x1_ASAP7_75t_SL)          (256-way select done)
           1028.4   data arrival time
            885.1   data required time
           -143.3   slack (VIOLATED)

Commit f42a892 looked the line at the port up by its group of four lines (a
group wholly under rewrite), the newer held line on its own. The second
start read +20.3 ps on that path at placement, -32.1 ps after the clock tree
and -68.8 ps at global route, where it was the worst endpoint. The port's
select still reached the groups' AND gates spread over the busy array:

.. code-block:: text

   Startpoint: fetch_req_line[2] (input port clocked by clk)
   Endpoint: fetch_wait$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
      614.3 ^ g_port[1].u_port.cmd_weights[285]$_DFF_P_/CLK   (port budget reference)
      994.3 ^ input external delay
     1156.8 v wire15152/Y (BUFx12f_ASAP7_75t_SL)              (ninth buffer of the select)
      -68.8   slack (VIOLATED)

Commit a35bf73 registers which groups of four lines are wholly under rewrite
(64 flops), and a line at the port counts as staying under rewrite if its
group is now and no clear names the line, or if the row being marked covers
it (comparators on the range flops). Both steps pass with it (200 and 61
cycles), the bench passes 12 of 12 and the four-state simulation passes. The
new assertion (a registered wait holds a request on a busy line) was seen to
fail on a deliberately wrong wait flag, in the workload and merge runs; the
bench was also run with ``--assert`` (12 of 12) on commit f42a892. In the
first cycle after the edge that takes a request whose line is under rewrite
but whose group is partly free, the write beside it is still not counted;
no step covers that case, and the README lists it.

Run M
-----

Run M ran ``make final-top`` at 11 threads, then the top's whole sign-off
run and the own checks of both levels. Its first start (commit 4a66f09) was
stopped after the top's placement above, its second (commits f42a892 and
1a25d5c) after global route, with detailed routing just started:

.. code-block:: text

   place: SS setup 4.2 ps hold 9.5 ps, FF setup 161.0 ps hold -21.7 ps, total negative slack 0.0 ps
   cts: SS setup -32.1 ps hold 18.0 ps, FF setup 134.6 ps hold 3.1 ps, total negative slack -218.6 ps
   route: global: SS setup -68.8 ps hold 9.8 ps, FF setup 121.8 ps hold -6.0 ps, total negative slack -1228.2 ps
   route: final: SS setup -74.5 ps hold 5.4 ps, FF setup 157.6 ps hold -1.7 ps, total negative slack -237.0 ps

Beside the wait flag, the paths from ``mask_valid`` into the mask stage read
-57.2 ps at global route (run J of the record Write credit run: -28.5 ps
before that stage's repair). The slice's whole sign-off run ran in the first
start, on commit 4a66f09 with the slice unchanged:

.. code-block:: text

   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run N
-----

Run N is the same sequence on the RTL of commit a35bf73, from the top's
synthesis. The stages to detailed routing ran on commit b5826f2; the top's
stage logs:

.. code-block:: text

   synth: build/bowfin_wcu 38978 cells (37204 without buffers and ties), 13603 flops, 7 macros, 0 SLVT
   place: SS setup 17.9 ps hold 9.7 ps, FF setup 194.8 ps hold -21.9 ps, total negative slack 0.0 ps
   place: 53555 cells, 1207 SLVT (2.3%)
   cts: SS setup -4.0 ps hold -33.3 ps, FF setup 204.7 ps hold -33.8 ps, total negative slack -9.6 ps
   route: global: SS setup -26.8 ps hold -16.4 ps, FF setup 207.6 ps hold -24.5 ps, total negative slack -149.5 ps
   route: final: SS setup -11.7 ps hold 8.2 ps, FF setup 204.5 ps hold -1.7 ps, total negative slack -37.0 ps
   [INFO DRT-0199]   Number of violations = 17706.    (iteration 0, 20.7 min)
   [INFO DRT-0199]   Number of violations = 2438.     (iteration 1, 18.9 min)
   [INFO DRT-0199]   Number of violations = 1684.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after the first detailed routing

The wait flag's paths left the worst list: at global route the worst were
``mask_valid`` into the ingress ready flop (-26.8 ps before the stage's
repair) and the skid register's clock gates. Detailed routing took 54.6
minutes on 11 threads with nothing beside it (8 h 47 min of processor time),
against 2 h 8 min on 8 threads in run K of the record Write credit route,
whose iteration 1 alone took 5 h 8 min of processor time against 3 h 10 min
here; a CI run was beside run K's routing.

The post-route ECO of commit 4fd06b3 swapped 38 cells on paths under 20 ps
to SLVT (SS setup -2.7 ps to +9.8 ps), and left one hold miss:

.. code-block:: text

   eco: 83 delay cells at 78 endpoints, 1 left under zero
   eco: hold miss left at fetch_wait$_SDFF_PN0_/D
   eco: after insertion: SS setup 9.8 ps hold 12.3 ps, FF setup 207.4 ps hold -1.5 ps, total negative slack 0.0 ps

The endpoint's hold path came from ``fetch_req_line[5]`` (input delay 0 at
FF) through the row range comparison, 1.5 ps short, while its setup path ran
from ``u_scoreboard.range_last[6]`` through the busy lookup at 0.0 ps, so no
delay cell fitted at its D pin. That ECO was stopped in its routing, and
commit 3256d11 puts a delay cell in front of the first cell input on the
hold path, walked back from the endpoint, that has setup to spare:

.. code-block:: text

   eco: hold_eco_branch_024016 in front of _54377_/A1 for fetch_wait$_SDFF_PN0_/D
   eco: 1 delay cells on short branches, 0 endpoints left under zero
   eco: after insertion: SS setup 9.8 ps hold 12.3 ps, FF setup 207.4 ps hold 0.3 ps, total negative slack 0.0 ps

The slew repair of the same ECO (commits 1a25d5c and e742de2) buffered one
delay cell, repeated 18 long or M2 and M3 nets from 62 ps, and put 68 pairs
of repeaters across slice or SRAM crossings, whose middle nets took double
spacing:

.. code-block:: text

   eco: 141 pins over 78 ps after upsizing
   eco: 1 delay cells over 78 ps buffered, 18 long or M2 and M3 nets from 62 ps repeated
   eco: 178 repeaters on two-pin nets, 68 pairs of them on both sides of a slice or SRAM crossing
   eco: 68 crossing nets take double spacing

The second ECO session routed the changed nets in eight iterations (2,030,
105, 90 and 4 violations after the first four, none at the end), and the
final stage read SS setup -1.8 ps on the wait flag's port path (the flow's
own extraction; sign-off read +8.0 ps at the worst endpoint):

.. code-block:: text

   eco: 0 violations after detailed routing
   final: SS setup -1.8 ps hold 12.2 ps, FF setup 207.7 ps hold 1.2 ps, total negative slack -1.8 ps

Sign-off
~~~~~~~~

The top's first whole sign-off run failed on ``levels`` alone beside the
open slew item, since the slice's sign-off report had been made before
commits f42a892 and a35bf73 changed the top's RTL files, which the slice's
report also lists. The slice's whole sign-off run was made again on the same
slice and then the top's (both on the tree of commit 3256d11 with this
record's pending rows):

.. code-block:: text

   SIGNOFF FAIL bowfin_wcu (not signed off): 27 passed; failed: levels; open: electrical
   fail wcu_slice: build/signoff/wcu_slice/report.json says PASS, but changed since: rtl/top/bowfin_wcu.sv, rtl/top/wcu_fetch.sv, rtl/top/wcu_scoreboard.sv

The second runs:

.. code-block:: text

   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bowfin_wcu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack passes at every corner and mode: setup +8.0 ps at SS in the function
mode (``u_ingress.port_first`` to the skid register's clock gates), +36.1
ps in the shift mode, hold +3.0 ps at FF and +12.2 ps at SS, TT +152.6 /
+9.1 ps. Clock slew 50.7 ps, port skew 45.1 ps against 47.2 ps, IR drop
1.764% on VDD and 1.592% on VSS against 1.8%, 133.4 mW at TT on the
workload, 64,682 placed cells, 0 routing violations, DRC and LVS pass (the
deck ran on 147 of 735 windows). Open: slew at 12 pins at SS, worst 95.8
ps:

.. code-block:: text

   _48925_/A                               0.090000    0.095813   -0.005813 (VIOLATED)
   _51559_/A1                              0.090000    0.095725   -0.005725 (VIOLATED)
   ...
   beat_data[1507]$_DFF_P_/SI              0.090000    0.091721   -0.001721 (VIOLATED)

Eleven of them are loads of one 42-pin net behind a BUFx12f
(``_15673__split_1``), the twelfth a scan input on a three-pin net of a
wire repeater. The post-route ECO repeats two-pin nets only. None of run
L's classes (wire repeaters on 77 um M3 runs, a delay cell in front of an
INVx8, crossing repeaters' inputs) is over the limit.

Own checks
~~~~~~~~~~

The own checks ran target by target (the targets of ``make
own-checks-slice own-checks-top``) beside the top's first sign-off run, on
the same layout:

.. code-block:: text

   scan shift: PASS (1 chains, 4657 of 4657 scan flops, 4929 cycles)
   slvt share: PASS (wcu_slice: 0.5% SLVT of 22845 cells, limit 35%)
   floorplan check: PASS
   clock layers: FAIL (21 nets) (93.7% of the wire of 86 nets above the leaf level on M5 M6)
   XCHECK PASS
   scan shift: PASS (6 chains, 32223 of 32223 scan flops, 32495 cycles)
   slvt share: PASS (bowfin_wcu: 5.1% SLVT of 64682 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (182 nets) (86.6% of the wire of 753 nets above the leaf level on M6 M7)
   flat: ss func: 1 nets without parasitics, first delaybuf_40_clk_repeat37_repeat38/Y (BUFx24_ASAP7_75t_L, net clknet_repeat38)
   flat timing: FAIL (ss func, ss shift, ff func, ff shift) (worst setup n/a ps, hold n/a ps)
   clock skew: FAIL (could not read)
   ir sum: PASS (worst rail 1.980% of 2.5% over 2 levels)

The flat timing check stops on the net of a clock repeater of the tree
stage that drives no load in the final netlist (``clknet_repeat38``, only
its driver), so it has no wire and no parasitics; where the repeater lost
its loads was not traced. The sessions' own reports, read alone, give SS
setup +5.3 ps (function) and +36.1 ps (shift), SS hold +12.2 ps, FF hold
+3.0 ps. The skew check found no latency table, since the flat check wrote
none; the SS function-mode table of that session, read alone, puts one port
register of ``u_slice0`` 50.3 ps from its group's mean, against 47.2 ps.
Both are pending rows.

.. image:: pictures/bowfin_wcu_waiting_fetch_credit_n.png

Not run
-------

- No hand-off of run N's views (``make handoff``).
- No repeat of run N from a clean checkout: the slice's stages were taken
  up to date from the build folder of the record Write credit run.
- The slew pins of run N, the load-less clock repeater and the skew
  figure were not repaired; a post-route ECO round of about an hour and a
  sign-off run would follow each change.
- No testbench step covers a fetch on a line under rewrite in a group of
  four lines that is partly free.
