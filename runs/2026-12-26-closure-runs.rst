Closure runs
============

Both levels were built again from synthesis in ``/work/main/build``: the
slice on its new 273-row outline with ``make views-slice`` and its whole
sign-off run, and the top with ``make final-top`` on the RTL with both
changes after freeze (fetch-wait bound included, commit 1d73048 and later
documentation), on the flow of commit fda6e66 from synthesis through
detailed routing and of commit 95dc95f for the hold ECO. The trials behind the flow changes are in the
record Closure trials.

Slice
-----

The floorplan now takes the row count measured on a placed slice
(``die_rows``), in place of the estimate from the synthesized area:

.. code-block:: text

   floorplan: 273 rows from the placed area, against 275 from the synthesized estimate
   floorplan: die 147.420 x 73.710 um, core 146.340 x 72.630 um, planned utilization 56.4%
   utilization                  pass  56.13% (target 56% +/- 0.42), 17833 cells, 5 macros

Detailed routing ended clean after iteration 6 (8,407, 1,512, 1,211, 54,
54, 8, 0 violations). The post-route ECO (slew, setup and hold repair) met
DRT-1231 at ``u_line_assembler.held_mask[8]/SE`` in its iteration 2 twice,
the second time after its retry had unrouted that pin's net, and was
stopped by hand; the routed database went on, as the stage now provides
when the ECO stops. The same stop came without the ECO's edits (record
Closure trials), so the slice has no post-route ECO. Its whole sign-off
run:

.. code-block:: text

   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Slice
     - Record Seventh routed top
     - Closure runs
   * - outline
     - 148.50 x 74.25 um, 11,026.1 um²
     - 147.42 x 73.71 um, 10,866.3 um² (goal at most 10,870)
   * - utilization at placement
     - 55.29% (fail)
     - 56.13% (pass)
   * - setup at SS, hold at FF
     - +13.3 ps, +8.5 ps
     - +5.3 ps, +5.0 ps
   * - clock slew at TT, port skew
     - 42.7 ps, 23.3 ps
     - 55.7 ps, 18.6 ps
   * - static IR drop
     - 0.239% VDD
     - 0.264%
   * - cells placed and routed, power at TT
     - 22,929, 21.9 mW
     - 22,845, 21.9 mW
   * - own checks
     - scan, SLVT pass; utilization, clock layers fail
     - scan, SLVT, utilization pass; clock layers fail

The slice's clock layer check still fails: 93.7% of the wire of the 86
nets above the leaf level lies on M5 and M6, and 21 of them have M2 to M4
pieces beyond pin access, the longest 22.8 um on M4. The global router's
own guides put them there. For
``clknet_1_0__leaf_u_write_buffer.g_entry[3].u_entry_gate.gated_clk``, a
net that drives three buffers and no register, the guides of the routed
slice hold 49.6 um on M4 against 4.6 um on each of M1 to M3, and a fresh
global route of the clock tree database with the flow's M5-M6 clock
layers gives 42.2 um on M4 again. Detailed routing follows the guides, so
the miss is the global router's layer assignment; it stays open.

Top: floorplan to global route
------------------------------

The narrower slices made the top 2.16 um narrower:

.. code-block:: text

   floorplan: die 346.68 x 204.39 um, bands 85.08 um, spine 15.12 um, column 49.64 um

That is 70,858.4 um² against the goal of at most 71,300 um². The clock tree
stage moved the two core reset registers, which it now counts among the
port registers, to an earlier tap:

.. code-block:: text

   cts: tree: clk port registers 3338, 0 over 47.2 ps from the mean of 543.9 ps, on average +3.3 ps, worst +29.9 ps at u_core_reset.stage$_DFF_PN0_
   cts: u_core_reset.stage$_DFF_PN0_ 28.7 ps late, clock from clknet_repeat10 (540.1 ps, 44.7 um away)
   cts: retapped: clk port registers 3338, 0 over 47.2 ps from the mean of 543.9 ps, on average +3.3 ps, worst +23.2 ps at fetch_rsp_data\[0\]$_DFF_P_

Global route gave six clock buffers for useful skew, one of them to three
``check_line`` registers. Those are port registers for sign-off (behind the
input multiplexer from ``fetch_req_line``) but not in the flow's own list,
and the hold ECO below took that buffer off again. The step now leaves out
every register on a path from or to a port (commit 0a4a23f, after this
run's global route).

.. code-block:: text

   route: global: SS setup -9.7 ps hold 6.8 ps, FF setup 196.9 ps hold -8.1 ps, total negative slack -43.9 ps
   route: 6 clock buffers for useful skew
   route: after repair: SS setup -1.0 ps hold 8.5 ps, FF setup 209.9 ps hold -6.4 ps, total negative slack -1.0 ps
   route: 236 delay cells at 83 hold endpoints under zero, lifted to 20 ps, 0 short of their need
   route: final: SS setup -3.7 ps hold 14.2 ps, FF setup 221.5 ps hold 0.0 ps, total negative slack -11.9 ps

The seventh routed top missed setup at SS by 12.1 ps at sign-off; here
global route ended at -3.7 ps.

Top: detailed routing
---------------------

A pin access run ahead of detailed routing found every connected pin with
an access point (``route: 0 connected standard cell pins without an access
point``). With the two-cut stacks (record Closure trials), the first
session's violations after each iteration fell as follows:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 (guides tiles)
     - 5 (guides tiles)
   * - Seventh routed top
     - 19,728
     - 4,154
     - 3,792
     - 307
     - 81
     - 53
   * - Closure run
     - 16,017
     - 1,862
     - 1,184
     - 14
     - 3
     - 3

The session took about 50 minutes on 8 threads, against 85 before, and
the process held about 28 GB in iteration 0. The three markers left are M3 shorts, each
between a signal wire and a supply pad under a strap pair (x = 154.09,
250.38 and 304.38 um, under the pairs at 152.93, 250.13 and 304.13 um):

.. code-block:: text

   violation type: Short
       srcs: net:VDD net:net17676
       bbox = (154.0910, 159.5530) - (154.0980, 159.5870) on Layer M3

The second session, which routes those nets again from a fresh process,
was stopped by hand as it started, since such sessions stop on DRT-1231
(record Closure trials); the stage then takes the first session's
database, as it provides.

The hold ECO ran on that database and was the first router session on the
routed top to run through (iterations 0 and 1, no DRT-1231). It took the
``check_line`` skew buffer off, added 31 delay cells at 39 endpoints and
routed 50 nets again, but the router reported 902 markers (724 M1 and M2
spacing markers to the rails, of the kind found on the unchanged slice,
and 4 M3 shorts) and rerouted the nets around them. Its final stage read:

.. code-block:: text

   eco: before: SS setup 3.1 ps hold 12.6 ps, FF setup 232.4 ps hold -5.7 ps, total negative slack 0.0 ps
   final: SS setup 4.9 ps hold -16.9 ps, FF setup 232.4 ps hold -12.3 ps, total negative slack 0.0 ps

with the worst hold paths on scan shift connections
(``u_ingress.skid_data[1019]`` to ``[1022]``, -16.9 ps), which the ECO had
not touched. The ECO therefore left the chain to the GDS again (commit
958ac67), and the final stage ran on the routed database with
``make final-top -o global-route-top -o route-top``, since the global route
script had changed after this run's global route.

Top: sign-off and own checks
----------------------------

The final stage read:

.. code-block:: text

   final: SS setup 6.1 ps hold 12.6 ps, FF setup 232.4 ps hold -5.7 ps, total negative slack 0.0 ps

The whole sign-off run (``build/signoff/top-whole``), with the pending list
of the seventh routed top:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 157 s
         fail slew/func/SS: 622 pins over; worst wire10663/A 0.1468 ns (at most 0.09), wire23467/A 0.1401 ns (at most 0.09)
   OPEN  slack        40 of 42 items passed, 160 s
         fail hold/func/FF: -0.004445 ns (at least 0), u_ingress.port_data[487]$_DFF_P_/QN to u_ingress.port_data[498]$_DFF_P_/SI; 16 of 29797 endpoints miss, by 0.03061 ns in all
   OPEN  lvs          6 of 7 items passed, 605 s
   FAIL  ir           1 of 2 items passed, 622 s
         fail drop/VDD: 1.9546 % (at most 1.8), 13.7 mV at u_desc.u_sram.u_ram (173.34, 86.544)
   OPEN  routing      4 of 6 items passed, 773 s
   FAIL  drc          3 of 4 items passed, 1093 s
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (99.16, 175.21) in bowfin_wcu, (99.12, 175.21) in bowfin_wcu; stock blocks have none
   FAIL  clocks       16 of 17 items passed, 1551 s
         fail pending/*: nothing fails under the pending row bowfin_wcu:clocks: remove the row
   SIGNOFF FAIL bowfin_wcu (not signed off): 22 passed; failed: ir, drc, clocks; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check failed only on its stale pending row: port skew now
passes at 42.0 ps. The IR and DRC misses are new and had no row. With the
pending rows of commit bcfd733, a second whole run of the same databases
(``build/signoff/top-whole2``) gave the same items and:

.. code-block:: text

   SIGNOFF OPEN bowfin_wcu (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top
     - Seventh routed top
     - Closure runs
   * - setup at SS (func, shift)
     - -12.1 ps, +119.2 ps
     - +13.6 ps, +45.3 ps
   * - hold at FF (func and shift)
     - -6.3 ps at 20 endpoints
     - -4.4 ps at 16 endpoints, mostly scan shift connections
   * - port skew at SS
     - 50.4 ps (fail)
     - 42.0 ps (pass)
   * - clock slew
     - 37.3 ps
     - 49.9 ps
   * - slew pins over 90 ps at SS, TT, FF
     - 629, 136, 99
     - 622, 132, 91
   * - router violations, supply shorts at sign-off
     - 53, 18
     - 3, 3
   * - LVS shorts
     - 2
     - 2
   * - DRC
     - pass
     - 2 M4.S.2 markers
   * - IR drop, VDD and VSS
     - 1.714%, 1.439%
     - 1.955% (fail), 1.457%
   * - die, cells placed, power at TT
     - 71,299.4 um², 62,693, 129.2 mW
     - 70,857.9 um², 62,728, 129.1 mW

The own checks on the same databases:

.. code-block:: text

   scan shift: PASS (6 chains, 32154 of 32154 scan flops, 32426 cycles)
   slvt share: PASS (bowfin_wcu: 5.5% SLVT of 70512 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (146 nets) (85.9% of the wire of 577 nets above the leaf level on M6 M7)
   flat timing: FAIL (ff func, ff shift) (worst setup 5.3 ps, hold -9.3 ps)
   clock skew: PASS (worst port register 45.1 ps from its group's mean)
   ir sum: PASS (worst rail 2.170% of 2.5% over 2 levels)

The seventh routed top had 135 of 538 such nets (86.9%).

What was not done
-----------------

- Hold: the misses (FF, 16 endpoints) need delay cells after routing, and
  no router session on the routed top can add them without rerouting other
  nets (see above). Hold at global route ended at 0.0 ps at FF and fell by
  4.4 ps through detailed routing and extraction.
- Slew: the class of long north-slice crossings (record Closure trials) is
  not repaired.
- IR: the rise at the descriptor SRAM was found at sign-off, after the
  run; the share of the narrower stacks and of the narrower die in it was
  not measured.
- DRC: the two M4.S.2 markers were not traced to their shapes.
- Clock layers: the global router's layer assignment of the clock nets was
  not changed.
