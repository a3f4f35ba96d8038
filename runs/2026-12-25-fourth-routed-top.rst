Fourth routed top
=================

``make -j2 signoff`` in the release clone of the record Third routed top,
whose build folder kept that run's results: the slice's stages were up to
date (their inputs unchanged), and the top ran again from its floorplan and
power grid. The top's stages ran on the flow of commit 6d8b34b (the final
stage at commit 51dbc20, whose flow files are the same), and both sign-off
runs and the own checks read the files of commit 51dbc20. Slice on 6
threads, top on 8. Both sign-off runs ran whole with ``--record``, then the
project's own checks. Three earlier attempts in the same clone stopped
before detailed routing; they are described below.

Changes and their causes
------------------------

Each change comes from a report of the record Third routed top:

- drc and lvs (the top GDS's ``wcu_slice`` cell differed from the slice
  GDS): KLayout adds a read cell's shapes to a cell of the same name, and
  the slice GDS brought via cells under the router's names
  (``VIA_VIA45_1_2_58_58`` and six more) with other enclosures than the
  top's vias of those names, so both took the union. The top's GDS is now
  merged by ``flow/gds_merge.py``, which renames the top's own via cells
  (prefix ``bowfin_wcu_``) and fails if a via cell takes shapes from a merged
  layout. On the third top's DEF it failed with 7 errors without the prefix;
  with it the flattened slice cell equalled the slice GDS on every layer, and
  sign-off's drc check, run alone on that GDS, found no violation (its only
  failure was the pending row that it no longer needed).
- routing (144 router violations, 26 supply shorts, all at the slices' east
  and west edges): the abstract's obstructions leave 0.54 um strips along
  those edges, which the detailed router used as M5 channels with M4 and M6
  jogs at the obstruction's edge. The routing copy of the abstract now closes
  M1 to M5 over the whole outline, and M6 is blocked as the abstract's own
  M6 obstruction, transformed by each slice's orientation (over the whole
  outline it overflowed 175 times on M6 at the edges in a first attempt).
- clocks (clock slew 163.1 ps at TT; far pins of the register tree's upper
  nets at 150 to 216 ps at SS after the tree): each clock net's sinks farther
  than 45 um from the driver get repeaters of the driver's kind, 45 um along
  the way to each group (87 repeaters).
- ir (2.41% on VDD at the slices, 2.02% on VSS at the descriptor SRAM,
  against 1.8%): the largest currents ran in the M9 straps under the bump
  pads and the M8 straps towards the slices' centres; the deck caps M8 and
  M9 at 2 um, so the mesh doubles its straps (1.6 um at a 5.4 um pitch, 1 um
  apart in a pair), with 368 bump feed points a rail in place of 192 and 176.
- slack, hold (-19.1 ps at FF): the delay cells at global route take a
  margin of 20 ps in place of 8.
- slack, setup (-13.4 ps, scan_in[0..3] into the slices in function): the
  scan inputs' setup is a false path in the function mode, read by sign-off
  from ``flow/constraints/bowfin_wcu_func.sdc``, with its proof there and in
  the specification (section Clocks and resets). The flow of this run did
  not read it yet.
- structure, equiv, rtl: the scan output fix of commit 64b83ba is in this
  run.

Global routing stopped twice before this run's route:

- With M6 blocked over the whole outline, the first global route overflowed
  190 times, 175 on M6 at the slices' edges.
- With M6 blocked as the abstract draws it, 82 to 89 overflows stayed at
  slice 0's east edge and the spine's edge columns (M7), and the stage
  stopped on an abort in the global router's overflow iterations. The nets
  were ingress bits from the repeaters that stand in the spine beside slice 0
  to the beat registers in the channel below it: with M6 blocked over the
  slice, each needs the spine's edge columns down to the channel, and those
  ran out. The global-route stage now takes 0.15 of M2 to M6's capacity off
  in place of the settings' 0.25 (demand was 27% overall).

Stages
------

.. code-block:: text

   place: SS setup 21.4 ps hold 9.4 ps, FF setup 128.4 ps hold -14.7 ps, total negative slack 0.0 ps
   place: 49331 cells, 1218 SLVT (2.5%)
   cts: 26 leaf nets wider than 30.0 um split, 69 leaf buffer copies
   cts: 87 clock repeaters on nets that reach farther than 45.0 um
   cts: u_slice0 clock pin at 239.2 ps   (u_slice1 216.2, u_slice2 239.7, u_slice3 216.6; target 227.4 ps)
   cts: u_desc.u_sram.u_ram clock pin at 478.0 ps   (staging SRAMs 479.0 and 461.2; target 455.0 ps)
   cts: clk mean register clock arrival 470.3573906554612 ps
   cts: SS setup -50.9 ps hold 13.2 ps, FF setup 125.8 ps hold -9.2 ps, total negative slack -234.8 ps
   route: global: SS setup -75.9 ps hold 3.7 ps, FF setup 103.1 ps hold -16.4 ps, total negative slack -987.0 ps
   route: after repair: SS setup -88.2 ps hold -1.5 ps, FF setup 93.2 ps hold -14.1 ps, total negative slack -511.0 ps
   route: round 1: 740 buffers and inverters upsized for slew over 62 ps, 3462 other drivers of slow pins left
   route: round 2: 212 buffers and inverters upsized for slew over 62 ps, 3878 other drivers of slow pins left
   route: after upsizing round 2: SS setup -84.5 ps hold -66.9 ps, FF setup 95.5 ps hold -81.7 ps, total negative slack -485.4 ps
   route: 975 delay cells at 328 hold endpoints under 20 ps, 20 short of their need
   route: final: SS setup -86.2 ps hold -9.8 ps, FF setup 95.1 ps hold -20.4 ps, total negative slack -735.6 ps

Placement is that of the third top (the same cells; the routing abstract
does not reach the placer). The clock tree's repeaters left no clock pin
over the flow's limits at the tree stage (the third top had 216 ps there)
and raised the mean register arrival from 438.9 to 470.4 ps. The setup
misses at global route are the scan inputs into the slices (-86.2 to
-61.1 ps), which this run's flow still timed, then u_ingress.port_first into
bank_op and the shadow buffer count (-35.5 ps; these read positive at
sign-off in the third top). Hold at FF stayed at -20.4 ps after 975 delay
cells at a 20 ps margin: the last global route moved the clock nets again.

Global routing ended with 31 overflows (M6 and M7, at slice 0's east edge,
y 128 to 143 um). Detailed routing had 21,223 violations after its first
sweep and left 17 after 24 iterations (144 in the third top), in 2 h 38 min
at a peak of 41.7 GB (28.2 GB in the third top): most at slice 0's east
edge, where the overflowing nets turn on M6 inside the slice's obstruction.

.. code-block:: text

   route: 17 violations after detailed routing
   final: clk mean register clock arrival 477.54822980093337 ps
   final: SS setup -73.2 ps hold 0.2 ps, FF setup 104.9 ps hold -26.3 ps, total negative slack -761.3 ps

The flow's final setup figure is the scan inputs', which its constraints
still timed.

Sign-off
--------

The whole top run read the sign-off files of commit 51dbc20, whose pending
list still held the rows of the third top; a check that passed apart from
such a row is marked so below.

.. code-block:: text

   SIGNOFF PASS wcu_slice: 27 passed
   structure, equiv, rtl, ir, drc: fail only on "nothing fails under the pending row ...: remove the row"
   drop/VDD: 12.0 mV (1.714%, limit 1.8%) at u_slice0; drop/VSS: 10.0 mV (1.435%) at u_desc.u_sram.u_ram
   crossings: 4 crossings with no [[crossing]] entry: scan_in[3] (asynchronous) to u_slice3.scan_in (clk), ...
   setup/func/SS: -0.029872 ns, u_ingress.port_first$_DFF_P_/QN to u_shadow.buffer_count[3]$_SDFFE_PN0P_/D; 32 of 29733 endpoints miss
   hold/func/FF: -0.023939 ns, u_ingress.port_fresh$_SDFF_PN0_/QN to u_desc.u_sram.u_ram/ce_in; 153 of 29709 endpoints miss
   hold/func/TT: -0.005741 ns, u_mask.tail_data[60]$_DFF_P_/QN to u_mask.tail_data[48]$_DFF_P_/SI; 4 endpoints
   slew/func/SS: 835 pins over; worst wire4822/A 0.2182 ns (at most 0.09)
   slew/func/TT: 120 pins over; u_mask.hist_data[88]$_DFF_P_/CLK 0.1323 ns
   lvs shorts: 2 shorts: VDD to _02240_ to _19168_ to net6997, VSS to net12615 to net8261
   routing: Short/M6 25, Metal_Spacing/M6 4, Short/M3 2, Metal_Spacing/M3 1; 7 shorts
   drc: no violation in the 147 windows that the deck ran on
   port_skew/func/SS/clk: 0.14503 ns (at most 0.04715), fetch_rsp_data[233]$_DFF_P_/CLK at 0.6226, mean 0.4775; 471 of 3421 port registers over
   slew/func/TT (clocks): 132.28 ps (at most 60), u_mask.hist_data[88]$_DFF_P_/CLK; 17 of 13527 pins over
   power: 128.6 mW on the workload at TT
   SIGNOFF FAIL bowfin_wcu (not signed off): 18 passed; failed: equiv, rtl, structure, crossings, ir, drc; open: routing, lvs, slack, clocks, electrical

Against the third top: structure, equiv and rtl pass (the scan output loops
are gone, and with them the 827 register differences); DRC passes and LVS
is traced, its only miss being the router's two supply shorts; IR passes at
both rails (2.41% and 2.02% before); routing is down from 144 to 17 router
violations. Setup in function is no longer limited by the scan inputs but
misses by 29.9 ps on u_ingress.port_first (+5.6 ps in the third top's
database), hold at FF is 4.8 ps worse, and slew at SS is over at 835 pins
(751 before).

Clock slew fell from 163.1 ps at 108 pins to 132.3 ps at 17, but port skew
rose from 68.4 ps (9 registers) to 145.0 ps (471 registers late): the
repeaters delay the registers at the far ends of long clock nets by one or
more buffers, and no later step of the clock tree stage balances them
against the others (the gate balancing moves only early gates).

The crossings failure comes from this run's own change: the false setup
path makes sign-off take the scan inputs as asynchronous. Commit ac014ea
lists them ([[crossing]] scheme other, with the reason), and sign-off's
crossings check alone on this database then passes (9 of 9).

Partial sign-off runs on the third top's database
-------------------------------------------------

Two checks of the changes ran on the database of the record Third routed
top, in scratch folders that held its build results and this run's files:

.. code-block:: text

   signoff run signoff/bowfin_wcu.toml --only drc -j 3     (GDS streamed anew by flow/gds_merge.py)
   FAIL  drc          3 of 4 items passed, 2595 s
           fail pending/*: nothing fails under the pending row bowfin_wcu:drc: remove the row

   signoff run signoff/bowfin_wcu.toml --only sdc,constrained,exceptions -j 2     (commit 51dbc20's files)
   PASS  exceptions   3 of 3 items passed, 2987 s
   PASS  sdc          23 of 23 items passed, 2989 s
   PASS  constrained  19 of 19 items passed, 2987 s
   func SS setup: worst +5.6 ps, u_ingress.port_first to u_shadow.buffer_count[3]; no scan input path listed

The drc row is therefore gone from signoff/pending. LVS did not run on the
new GDS: that database still has the scan output loops of the third top.

Own checks
----------

.. code-block:: text

   own checks of the slice: FAIL ( utilization-check clock-layers-slice )   (as before: 55.29%, 88.7% / 22 nets)
   scan shift: PASS (6 chains, 32147 of 32147 scan flops, 32419 cycles)
   slvt share: PASS (bowfin_wcu: 5.2% SLVT of 63279 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (137 nets) (90.4% of the wire of 413 nets above the leaf level on M6 M7)
   corner mode       setup ps      hold ps
   ss     func          -29.9         -5.5
   ss     shift          60.3        -36.4
   ff     func          203.6        -23.9
   ff     shift         250.9        -40.2
   flat timing: FAIL (ss func, ss shift, ff func, ff shift) (worst setup -29.9 ps, hold -40.2 ps)
   SS     func   clk       ports          3423     492.5     378.4     622.6    244.2    +/-47  FAIL
   SS     func   clk       u_slice0       1754     464.6     392.2     593.2    201.0    +/-47  FAIL
   clock skew: FAIL (...) (worst port register 130.2 ps from its group's mean)
   ir sum: PASS (worst rail 1.953% of 2.5% over 2 levels)

Flat timing ran this time (the scan output loops are gone). Its setup
equals the top's sign-off figure; hold in shift is 12 to 16 ps worse than
the top alone reads, inside the slices' scan paths. The skew check reads
each slice's port registers spread over 105.7 to 201.0 ps in the flat
session, against 23.3 ps of port skew in the slice's own sign-off run; why
is not yet known.

Layout
------

.. image:: pictures/bowfin_wcu_final.png

The routed top of this run (348.84 x 204.39 um), drawn from its final DEF by
scripts/layout_picture.py: macros in blue, flops and clock gates in red,
other cells in green.

Next
----

From these reports: balance the registers that the clock repeaters make
late (port skew); put the hold ECO, with its retry, in the chain to the GDS;
keep design repair's repeaters for nets that cross a slice out of the
spine's edge columns beside it; run the flow with the function-mode
exception (commit 08cc565).
