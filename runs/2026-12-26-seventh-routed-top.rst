Seventh routed top
==================

``make -j2 signoff`` in the release clone, on the build folder of the
record Sixth routed top. The slice's netlist came out of synthesis
identical, so its later stages were up to date, and its whole sign-off run
ran again. The top ran again from synthesis, on the RTL of main (the
crossing reset synchronizers of commits 84b7955 to 02f863e, which assert at
a clock edge). A first start on commit 0674e98 stopped in placement; the
stages up to global route ran on commit e4fc7e6, and detailed routing, the
final stage, sign-off and the own checks on commit bf5e82e (the routing
stage's cap and its second session, see below). The top flow holds the
delay cells beside their loads (commit d19d671) and the hold listing of
commits 18ba283 and be4b4dd. Slice on 6 threads, top on 8.

Changes and their causes
------------------------

- Placement stopped at its constraint check on commit 0674e98: the ring
  reset synchronizer now samples ``rst_n`` at a ``ring_clk`` edge, and
  check_setup lists the first stage's D pin as an unconstrained endpoint,
  since ``rst_n`` has no clocked arrival. ``set_max_delay -from rst_n``
  bounds it (920.4 ps of slack at SS on the global placement). The check of
  commit e4fc7e6 lets such an endpoint pass only where report_checks finds
  its max_delay check, and still fails without the bound (own checks'
  self-test, case ``constraints``).
- Detailed routing stops after iteration 10 (commit e4fc7e6). The router
  runs the iteration that ``-droute_end_iter`` names as well: on the routed
  slice with 17 nets unrouted, ``-droute_end_iter 1`` ran iterations 0 and
  1. The sixth top's capped run (``-droute_end_iter 12``) therefore also
  entered iteration 12, the first on stubborn tiles, where all three of its
  runs ran out of memory. The nets of the violations left after iteration
  10 lose their wires and are routed once more by a second run of the
  router; on the routed slice, 17 nets so unrouted came back with 0
  violations in 19 minutes on 4 threads.

Stages
------

.. code-block:: text

   synth: build/bowfin_wcu 37175 cells (35566 without buffers and ties), 13527 flops, 7 macros, 0 SLVT
   scan: chain of 13401 flops on clk from scan_in[4] to scan_out[4]
   scan: chain of 118 flops on ring_clk from scan_in[5] to scan_out[5]
   place: 2195 input delay cells HB4xp67_ASAP7_75t_L beside their loads
   place: design repair: 5926 cells moved off the slices
   place: u_ring_reset.meta$_DFF_P_/D is bounded only by a path delay from an asynchronous input
   place: SS setup 10.2 ps hold 9.2 ps, FF setup 250.2 ps hold -10.1 ps, total negative slack 0.0 ps
   place: 51472 cells, 1160 SLVT (2.3%)
   cts: tree: clk port registers 3336, 0 over 47.2 ps from the mean of 528.6 ps, on average +4.6 ps, worst -41.0 ps at fetch_rsp_valid$_SDFF_PN0_
   cts: u_slice0 clock pin at 303.4 ps   (u_slice1 301.3, u_slice2 304.0, u_slice3 301.9; target 304.3 ps)
   cts: clk port registers 3335, 0 over 47.2 ps from the mean of 529.5 ps, on average +4.3 ps, worst -41.8 ps at fetch_rsp_valid$_SDFF_PN0_
   cts: SS setup 21.3 ps hold 15.5 ps, FF setup 217.3 ps hold 3.9 ps, total negative slack 0.0 ps
   route: global: SS setup -3.6 ps hold 4.4 ps, FF setup 203.8 ps hold -13.4 ps, total negative slack -8.5 ps
   route: 1921 cells moved off the slices
   route: after repair: SS setup -6.4 ps hold 9.3 ps, FF setup 205.2 ps hold -10.0 ps, total negative slack -26.8 ps
   route: round 1: 1084 drivers upsized for slew over 62 ps, 128 other drivers of slow pins left
   route: after upsizing round 1: SS setup -26.9 ps hold -1.8 ps, FF setup 209.8 ps hold -10.9 ps, total negative slack -176.8 ps
   route: round 2: 187 drivers upsized for slew over 62 ps, 141 other drivers of slow pins left
   route: 376 delay cells at 133 hold endpoints under zero, lifted to 20 ps, 0 short of their need
   route: final: SS setup -26.8 ps hold 10.4 ps, FF setup 205.5 ps hold -1.4 ps, total negative slack -177.3 ps

Global route: 0 overflows in all six routes of the stage. The delay cells
beside their loads left 141 drivers of slow pins after the
second upsizing round, against 2,380 in the record Sixth routed top. The
first upsizing round cost 20.5 ps of SS setup. The worst setup path at
global route runs from ``check_line[2]`` to ``u_shadow.buffer_count[2]``:
its launch register's clock arrives 600.5 ps after the edge (two delay
buffers on its leaf, to hold it near the port registers' mean) and the
capture register's 469.0 ps, of which clock reconvergence gives back 55.1
ps; a chain of five BUFx3 repeaters takes 100 ps of the data path.

Detailed routing
----------------

The stage was started twice. On commit e4fc7e6 the iterations were to stop
after iteration 10; violations after each iteration:

.. code-block:: text

   19728 4154 3792 307 81 53 46 46   (iterations 0 to 7; 6 and 7 on guides tiles)

Iteration 8, the router's first on stubborn tiles, grew from 28 GB to 42 GB
resident within four minutes (one sample a minute, 6 GB left on the
machine), and the run was stopped by hand before the OOM killer took it.
The router had turned to guides tiles after iteration 5 here and after
iteration 9 in the record Sixth routed top, so the turn follows the
violations, not a fixed iteration. On commit bf5e82e the stage stops after
iteration 5 and gave the same counts to that point, in 85 minutes on 8
threads (iteration 0 took 21.6 minutes); its report after iteration 5:

.. code-block:: text

   Viol/Layer          M2     M3     M4
   Metal Spacing        0     26      0
   Recheck              1      4      1
   Short                0     21      0

51 of the 53 lie on M3, each between a signal wire and a VDD or VSS shape,
spread over the die (x 2 to 305 um, y 28 to 203 um). The second session
(top_route_again.tcl) took the wires off the 38 nets named in them and
stopped eight minutes into its first iteration on DRT-1231, a pin without
an access point (the scan enable pin of ``u_scoreboard.tag[150][0]``, on a
net that it had not touched). As the stage provides, the first session's
database and report stood, and make said so:

.. code-block:: text

   route: 53 violations after the first detailed routing
   route-top: the second routing run stopped (see build/bowfin_wcu/5_route_again.log); the first run's database stands
   route: 38 nets of the 53 violations routed again

Commit f86cec7 lets the second session take the wires off such a pin's net
and run again, as the hold ECO does. Run on this record's first routing
database in a scratch folder (8 threads), that retry never matched: the
error's result holds only ``DRT-1231``, not the pin, and the hold ECO's
retry had the same fault. With commit a6d7972, which reads the pin from the
router's messages, the second attempt took the wires off ``net15212`` and
stopped at the same point of its first iteration on another scan enable
pin (``g_port[0].u_port.cmd_weights[67]``); the run was stopped there, so
the second session has not yet given a violation count:

.. code-block:: text

   route: 38 nets of the 53 violations routed again
   [ERROR DRT-1231] Pin u_scoreboard.tag\[150\]\[0\]$_DFFE_PP_/SE does not have access point
   route: attempt 1 stopped on u_scoreboard.tag\[150\]\[0\]$_DFFE_PP_/SE without an access point; net15212 routed again
   [ERROR DRT-1231] Pin g_port\[0\].u_port.cmd_weights\[67\]$_DFF_P_/SE does not have access point

A second router call on the routed top thus meets scan enable pins without
an access point one after another, each about ten minutes into its first
iteration, so a retry for each pin does not look like a way through.

Final stage
-----------

.. code-block:: text

   final: clk mean register clock arrival 512.8 ps, ring_clk 84.6 ps
   final: SS setup -12.1 ps hold 11.3 ps, FF setup 192.9 ps hold -8.1 ps, total negative slack -21.9 ps
   final: GDS build/bowfin_wcu/final.gds

.. image:: pictures/bowfin_wcu_final.png

The routed top of this record (scripts/layout_picture.py on final.def).

Sign-off
--------

``signoff run`` whole on each level (signoff 1.6d):

.. code-block:: text

   SIGNOFF PASS wcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN bowfin_wcu (not signed off): 24 passed; open: routing, lvs, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.01207 ns, check_line[2]$_DFFE_PP_/QN to u_shadow.buffer_count[2]$_SDFFE_PN0P_/D; 4 of 29800 endpoints miss
   fail hold/func/FF: -0.006341 ns, g_port[3].u_port.cmd_weights[123]$_DFF_P_/QN to beat_data[123]$_DFF_P_/D; 20 of 29774 endpoints miss
   fail hold/shift/FF: the same
   pass setup/func/TT 0.19731 ns, hold/func/TT 0.002936 ns; hold/func/SS 0.011288 ns; setup/shift/SS 0.11923 ns
   fail port_skew/func/SS/clk: 0.050443 ns (at most 0.04715), u_core_reset.stage$_DFF_PN0_/CLK at 0.5633, mean 0.5128; 1 of 3421 port registers over
   pass port_skew/func/TT/clk 0.039231 ns, port_skew/func/FF/clk 0.034108 ns, slew/func/TT 37.344 ps (0 of 13527 pins over)
   fail slew/func/SS: 629 pins over; worst _30569_/A 0.1578 ns (136 at TT, 99 at FF)
   fail rules/Metal_Spacing/M3: 26; rules/Short/M3: 21; shorts: 18 (signal wires against VDD and VSS on M3)
   fail lvs shorts: VDD to _02117_ to _14422_ to _18351_, VSS to _19600_ to net14850 to net14913
   pass ir drop/VDD 1.7139 % (at most 1.8) at u_slice0; ir drop/VSS 1.4389 % at the descriptor SRAM
   pass power total 129.2 mW (workload, func, TT); drc, crossings, rtl, equiv, gatesim, mutants, coverage, bench
   pass size cells 35566 (at most 51000), buffers and ties aside

Every open item has its row in the pending list. Crossings and rtl pass on
the current RTL, with both crossing reset synchronizers asserting at a
clock edge.

Own checks
----------

.. code-block:: text

   scan shift: PASS (6 chains, 32147 of 32147 scan flops, 32419 cycles)
   slvt share: PASS (bowfin_wcu: 5.8% SLVT of 62693 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (135 nets) (86.9% of the wire of 538 nets above the leaf level on M6 M7)
   corner mode       setup ps      hold ps
   ss     func          -12.1         11.3
   ss     shift          93.6         11.3
   ff     func          212.4         -6.3
   ff     shift         271.8         -6.3
   flat timing: FAIL (ss func, ff func, ff shift) (worst setup -12.1 ps, hold -6.3 ps)
   SS     func   clk       ports          3422     516.1     472.2     563.3     91.1    +/-47  FAIL
   clock skew: FAIL (SS func clk ports) (worst port register 47.2 ps from its group's mean)
   ir: VDD    0.239 + 1.714 = 1.952% (limit 2.5%)
   ir sum: PASS (worst rail 1.952% of 2.5% over 2 levels)
   own checks of the slice: FAIL ( utilization-check clock-layers-slice )   (55.29%; 88.7%, 22 nets, unchanged)

Flat timing reads the same worst slacks as sign-off's top run. The skew
check's slice groups now spread 31.7 to 74.7 ps (105.7 to 201.0 ps in the
record Fourth routed top), and only the top's port registers at SS in func
miss, by 0.2 ps.

Own checks' self-test
---------------------

``make checks-selftest`` in the release clone on this run's placed top and
routed slice, with the slice's routed slow view for the placed top's timing
(commit 9275395 makes that the fallback): 16 of 16 cases failed on their
planted faults, the new ``route_violations`` and ``constraints`` among them.
The message of commit 9275395 gives the count as 21; it is 16.

Against the record Fourth routed top
------------------------------------

Setup at SS -29.9 to -12.1 ps (32 to 4 endpoints), hold at FF -23.9 to -6.3
ps (153 to 20 endpoints), hold at TT -5.7 to +2.9 ps; clock slew at TT 132.3
to 37.3 ps (pass); port skew at SS 145.0 to 50.4 ps (471 to 1 register);
slew pins at SS 835 to 629; router violations 17 to 53 and supply shorts 7
to 18 (the cap after iteration 5); cells 63,279 to 62,693; wire 702,809 to
650,075 um; power 128.6 to 129.2 mW; sign-off items passed 18 to 24.

Not done in this run: a second routing session to its end (see Detailed
routing), and any post-route ECO for the 4 setup and 20 hold endpoints.
