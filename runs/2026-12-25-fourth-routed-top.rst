Fourth routed top
=================

``make -j2 signoff`` in the release clone of the record Third routed top,
whose build folder kept that run's results: the slice's stages were up to
date (their inputs unchanged), and the top ran again from its floorplan and
power grid. The top's stages up to detailed routing ran at commit 6d8b34b,
the sign-off runs and own checks at commit 51dbc20 (the same flow with the
function-mode exception below in the sign-off configuration). Slice on 6
threads, top on 8. Both sign-off runs ran whole with ``--record``, then the
project's own checks.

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
sweep and 41 after its fourteenth iteration, about 2 h 6 min in; this record
was written before it ended.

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
