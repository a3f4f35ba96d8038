Write credit route
==================

This record continues the record Write credit run: the top of the current
RTL (commit 9dbb668) from run J's global-route database through detailed
routing, the post-route ECO, the final stage, both levels' whole sign-off
runs and the own checks. The runs:

- run K: ``make route-top`` (started on commit 2839cde, whose detailed
  routing inputs equal f01ff4d's), then ``make -j2 signoff`` on commit
  f01ff4d, in run J's build folder. make's content keys found the slice, the top's
  synthesis and its stages to global route up to date (commit 6d03572), so
  detailed routing started from run J's global route; the post-route ECO,
  the final stage and every sign-off run and own check ran on commit
  f01ff4d. Top on 8 threads, slice sign-off on 6.
- diagnosis sessions on run K's routed database that replay the post-route
  ECO up to its delay cells (4 to 6 threads).
- run L: the post-route ECO and the final stage again on run K's routed
  database (``make final-top -o route-top``, since the changed
  ``hold_cells.tcl`` is also an input of the global-route stage, which
  calls only its ``add_hold_cells_by_need``), on commit 8e8025c, then the
  top's whole sign-off run and own checks.

Detailed routing
----------------

The router reproduced run J's counts exactly (same global route, same
8 threads). Violations and elapsed time of each iteration:

.. code-block:: text

   iteration 0: 16851 violations, 31.5 min
   iteration 1:  2247 violations, 49.7 min
   iteration 2:  1326 violations, 16.5 min
   iteration 3:    34 violations, 14.5 min
   iteration 4:     5 violations,  1.1 min (guides tiles)
   iteration 5:     4 violations,  0.3 min (guides tiles)
   route: 0 connected standard cell pins without an access point
   route: 4 violations after the first detailed routing

The whole stage took 2 hours 8 minutes (16:49 to 18:57), of which the two
pin-access passes took 13.5 minutes and the router itself 1 hour 54 minutes,
at 26 to 28.5 GB. Run J's iterations 0 and 1 had taken 37 and 61 minutes
beside the slice's sign-off run; here a CI run (about 4 threads) ran beside
iteration 1 only. The four violations left (two M2 spacing, two M6 shorts)
were routed again by the post-route ECO. Iterations 0 and 1 take about
twice as long as in the records Closure runs and Edge channel run; the
cause is not traced.

Crossing repeaters of the post-route ECO
----------------------------------------

Commit f01ff4d finds the repeater sites of a slice or SRAM crossing on the
routed wire's path from driver to load (``crossing_points`` in
``flow/openroad/eco_repair.tcl``). The earlier form walked only the longest
single segment from its low end in 1 um steps and found no site beyond a
segment that ends less than one step outside a box; on the routed slice it
found 8 of the 11 crossings of 10 um or more over its SRAMs that the new
form finds. In run K the ECO formed 43 pairs on 128 repeated nets (run G:
30 of 111).

Run K: post-route ECO and final stage
-------------------------------------

.. code-block:: text

   eco: before: SS setup 11.1 ps hold 7.3 ps, FF setup 219.7 ps hold -5.9 ps, total negative slack 0.0 ps
   eco: 5 drivers of pins over 78 ps upsized, 2 other drivers of slow pins left
   eco: 96 pins over 78 ps after upsizing
   eco: 128 repeaters on two-pin nets still over 78 ps, 43 pairs of them on both sides of a slice or SRAM crossing
   eco: after slew repair: SS setup -5110.6 ps hold 7.3 ps, FF setup -5067.1 ps hold -5.9 ps, total negative slack -13016.1 ps
   eco: 135 delay cells at 195 endpoints, 0 left under zero
   eco: 68 delay cells at 67 endpoints, 59 of them on slice return paths under 9 ps, 0 left under zero
   eco: after insertion: SS setup 11.1 ps hold -26.7 ps, FF setup 219.7 ps hold -18.8 ps, total negative slack 0.0 ps
   eco: 595 nets to route again
   eco: 0 violations after detailed routing
   final: SS setup 11.0 ps hold -38.6 ps, FF setup 222.5 ps hold -28.2 ps, total negative slack 0.0 ps

The ECO took 68 minutes (18:58 to 20:06), about 50 of them in its router
session.

Run K: sign-off
---------------

.. code-block:: text

   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bowfin_wcu (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail hold/func/SS: -0.038646 ns (at least 0), u_mask.tail_data[13]$_DFF_P_/QN to u_mask.tail_data[73]$_DFF_P_/SI; 3 of 29778 endpoints miss
   fail hold/func/FF: -0.027601 ns (at least 0), u_mask.tail_data[13]$_DFF_P_/QN to u_mask.tail_data[73]$_DFF_P_/SI; 5 of 29778 endpoints miss
   fail setup/shift/SS: -0.006039 ns (at least 0), rst_n to u_ring_station.wait_data[10]$_SDFFCE_PN0P_/D; 2 of 29808 endpoints miss
   fail slew/func/SS: 9 pins over; worst wire7971/A 0.1036 ns (at most 0.09), wire7977/A 0.09874 ns (at most 0.09)

Other figures of the top's run: setup +11.0 ps at SS in the function mode,
TT setup +174.3 ps, clock slew 49.4 ps, port skew 42.1 ps, IR drop 1.763%
(VDD), 131.5 mW, 63,334 placed cells, 0 router violations, DRC, LVS,
routing, crossings, rtl, equiv, gatesim, mutants and coverage pass.

The hold misses are the ECO's own: the worst path's capture register
``u_mask.tail_data[73]`` has three of the ECO's delay cells
(``hold_return_4`` to ``hold_return_6``) in front of its clock pin. A replay
of the ECO found that after the slew repair the timer's endpoint list
(``sta::endpoints``, read by ``hold_endpoints``) named registers' clock
pins, each reading the hold slack of the paths that it launches
(``u_mask.hist_data[127]$_DFF_P_/CLK`` at -5.9 ps, the slack of
``u_mask.g_fifo[1].held_word[127]$_DFF_P_/D``), and 208 of the ECO's 331
delay cells went to other pins than the endpoints that it had meant,
most of them clock pins.

The shift-mode setup miss is a path that the ECO did not time: in the shift
mode rst_n reaches the ring station's registers without the reset
synchronizer, and its bound of one core period runs through a chain of 25
BUFx2 and BUFx3 that placement's repair built along one net (0.919 ns of
0.913 ns).

The slew misses: two nets of placement's wire repeaters (``wire7971``,
``wire7977``, 103.6 and 98.7 ps), four of the ECO's own crossing repeaters'
inputs (90.4 to 98.2 ps), a hold buffer of the global-route stage
(``hold21184``) and two others.

Staging SRAM power
------------------

Run K's power run on the workload (``power/instances.tsv``) gives each
staging SRAM its Liberty power:

.. code-block:: text

   u_mask.g_buffer[0].u_sram.u_ram  fakeram_256x128  internal 2.853 mW  switching 0.010 mW  leakage 0.129 mW  total 2.992 mW
   u_mask.g_buffer[1].u_sram.u_ram  fakeram_256x128  internal 2.853 mW  switching 0.015 mW  leakage 0.129 mW  total 2.997 mW
   u_desc.u_sram.u_ram              fakeram7_64x28   internal 2.853 mW  switching 0.002 mW  leakage 0.129 mW  total 2.984 mW

Run K counted each staging SRAM with ``macro_mw.fakeram_256x128 = 1.018``
(the estimate of the record Write credit run), that is at 4.010 and
4.015 mW, and read VDD 1.763% against 1.8%; the IR sum read 1.979% (VDD)
and 1.660% (VSS) against 2.5%. The configuration now has 4 mW less the
lower measured figure, ``macro_mw.fakeram_256x128 = 1.008``. The descriptor
SRAM's Liberty power (2.984 mW) is over its 1 mW budget, so nothing is
added to it.

Run K: own checks
-----------------

.. code-block:: text

   XCHECK PASS
   scan shift: PASS (1 chains, 4657 of 4657 scan flops, 4929 cycles)
   slvt share: PASS (wcu_slice: 0.5% SLVT of 22845 cells, limit 35%)
   floorplan check: PASS
   clock layers: FAIL (21 nets) (93.7% of the wire of 86 nets above the leaf level on M5 M6)
   scan shift: PASS (6 chains, 32158 of 32158 scan flops, 32430 cycles)
   slvt share: PASS (bowfin_wcu: 5.5% SLVT of 63334 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (123 nets) (85.1% of the wire of 525 nets above the leaf level on M6 M7)
   flat timing: FAIL (ss func, ss shift, ff func, ff shift) (worst setup -6.0 ps, hold -38.6 ps)
   clock skew: PASS (worst port register 43.9 ps from its group's mean)
   ir sum: PASS (worst rail 1.979% of 2.5% over 2 levels)

Run L: post-route ECO and final stage
-------------------------------------

The same ECO on run K's routed database with the hold endpoints listed
before the edits and without clock pins, and the shift-mode step (commit
8e8025c), 21:29 to 22:38, then the final stage:

.. code-block:: text

   eco: before: SS setup 11.1 ps hold 7.3 ps, FF setup 219.7 ps hold -5.9 ps, total negative slack 0.0 ps
   eco: 6402 hold endpoints under 15 ps listed before the edits
   eco: shift mode at SS: setup -2.4 ps, 28 buffers on paths under 10 ps upsized, then 11.1 ps
   eco: 128 repeaters on two-pin nets still over 78 ps, 43 pairs of them on both sides of a slice or SRAM crossing
   eco: after slew repair: SS setup 11.1 ps hold 7.3 ps, FF setup 219.7 ps hold -5.9 ps, total negative slack 0.0 ps
   eco: 135 delay cells at 116 endpoints, 0 left under zero
   eco: 59 delay cells at 59 endpoints, 59 of them on slice return paths under 9 ps, 0 left under zero
   eco: after insertion: SS setup 11.1 ps hold 13.5 ps, FF setup 219.7 ps hold 1.2 ps, total negative slack 0.0 ps
   eco: 621 nets to route again
   eco: 0 violations after detailed routing
   final: SS setup 5.9 ps hold 12.4 ps, FF setup 231.9 ps hold -1.2 ps, total negative slack 0.0 ps

Before the fix, a replay of run K's ECO with only the stale list ruled out
still put three delay cells in front of ``u_mask.tail_data[73]$_DFF_P_/CLK``
(hold -26.7 ps at SS after insertion): the timer's endpoint list held that
clock pin before any edit as well. The final stage's own report reads the
constraints before the parasitics (README, known weaknesses), so its FF
hold figure differs from sign-off's.

Run L: sign-off
---------------

.. code-block:: text

   SIGNOFF OPEN bowfin_wcu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 9 pins over; worst wire7971/A 0.1036 ns (at most 0.09), wire7977/A 0.0987 ns (at most 0.09)

Slack passes at every corner and mode: setup +11.0 ps at SS in the function
mode and +29.2 ps in the shift mode, hold +12.4 ps at SS and +0.8 ps at FF
(both modes), TT +175.3 / +11.2 ps. Clock slew 49.4 ps, port skew 42.2 ps,
IR drop 1.763% (VDD; staging SRAMs at macro_mw 1.008: 2.992 + 1.008 and
2.997 + 1.008 mW of Liberty power and budget), 131.5 mW, 63,325 placed
cells, 0 router violations; DRC, LVS, routing, crossings, rtl, equiv,
gatesim, mutants and coverage pass. The slew pins are run K's nine, with
the same two worst (103.6 and 98.7 ps); the electrical row of
``signoff/pending`` gives them.

The picture ``runs/pictures/bowfin_wcu_write_credit_route_l.png`` is run
L's final DEF drawn by ``scripts/layout_picture.py``; it replaces run K's.

Run L: own checks
-----------------

The top's own checks ran as the targets of ``make own-checks-top``, one by
one: the four-state simulation, scan shift, SLVT share, channels and clock
layers beside the sign-off run, flat timing, the skew check and the IR sum
after it. The slice's own checks are run K's (same slice).

.. code-block:: text

   xcheck passed
   scan shift: PASS (6 chains, 32158 of 32158 scan flops, 32430 cycles)
   slvt share: PASS (bowfin_wcu: 5.5% SLVT of 63325 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (123 nets) (85.2% of the wire of 510 nets above the leaf level on M6 M7)
   flat timing: PASS (worst setup 5.3 ps, hold 0.8 ps)
   clock skew: PASS (worst port register 44.2 ps from its group's mean)
   ir: VDD    0.215 + 1.763 = 1.979% (limit 2.5%)
   ir: VSS    0.264 + 1.396 = 1.660% (limit 2.5%)
   ir sum: PASS (worst rail 1.979% of 2.5% over 2 levels)

Not run
-------

- The top's hand-off views (``make handoff``) of run L.
- The slice's post-route ECO stopped as in earlier runs (DRT-1231), so the
  routed slice stands, as in the record Write credit run.
- Why detailed routing took about twice as long as in the records Closure
  runs and Edge channel run, and why the ECO's slew repair left the two
  wire repeaters' nets at 103.6 and 98.7 ps, are not traced.
