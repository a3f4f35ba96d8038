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

Run N is the same sequence on commit a35bf73 and the ECO of commit e742de2,
from the top's synthesis.
