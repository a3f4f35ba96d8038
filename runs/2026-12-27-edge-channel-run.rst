Edge channel run
================

This record follows the record Second ECO runs, whose run E left the top
SIGNOFF OPEN with 28 passed and only the electrical item open: 10 pins over
the 90 ps slew limit at SS, seven of them on nets in the channel between the
east slices and the die edge. It gives the causes, the fixes of commits
edf46c5, ed66363 and fdf1cca, and two builds:

- run F: ``make -j2 signoff`` on commit edf46c5 in a fresh clone, with a
  build folder of its own. The slice's stages, the grade set-up and the top's
  synthesis were copied from slice S's and run E's folders beforehand; their
  inputs are unchanged, so make's content keys found them up to date (the
  slice's whole sign-off run and own checks ran again). The top ran from its
  floorplan through the post-route ECO and the final stage to the whole
  sign-off runs of both levels and the own checks, at 8 threads (slice: 6);
- run G: run F's routed database (``5_route.odb``) through the post-route
  ECO and final stage of commit ed66363, in a fresh clone with a copy of
  run F's folder (``make final-top -o route-top``), then the top's whole
  sign-off run and own checks, with run F's slice sign-off run.

Both clones stand where no lock folder lies beside them, so sign-off's lock
check reads not applicable there and the counts of passed items leave it
out. Run G's sign-off run was started without ``--record``; its record check
passed (19 of 19 items).

The picture ``runs/pictures/bowfin_wcu_edge_channel.png`` is run F's routed
top, drawn by ``scripts/layout_picture.py``.

Causes and fixes
----------------

Slew in the edge channels
~~~~~~~~~~~~~~~~~~~~~~~~~

Run E's seven slowest nets go from repeaters in the north port band
(y = 181 um) to the spine (y = 103 um) and ran 77 to 80 um on M3 or M5 in
the 1.06 um channel between the east slices and the die's east edge:

.. code-block:: text

   slew_eco_2923193/A  122.8 ps  net12683: 77.9 um on M3 from (337.4, 180.6) to (345.1, 102.6)
   slew_eco_6623230/A  122.1 ps  net9219:  78.0 um on M3

M3 has 36 ohm/um against M7's 12.5, and the channel has no row wide enough
for a repeater, so the post-route ECO's repeater stood at the spine's edge
at the end of the run. The routing abstract closes M1 to M5 over the slices
and the power grid stage closes M6 there, so the channels beside the slices
were the only way down below M7, and the global router put such nets
there: a probe of run E's global-route database (run B's) found 91 guides on
M2 to M6 that lie within the four edge channels over more than 2 um of a
slice's height.

The power grid stage now closes M2 to M6 in the four channels between the
outer slices and the die's east and west edges, over each slice's height,
with a placement blockage in the same boxes (commit edf46c5). Such a net
then crosses its slice on M7 like the ingress and return crossings, where
the post-route ECO puts a repeater on each side of the crossing. The same
probe of run F's global-route database found no guide there.

Delay cells at SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~

``hold_eco_13523466``, an HB1xp67 that the post-route ECO put beside
address pin 7 of staging SRAM ``u_mask.g_buffer[0].u_sram.u_ram``, drove it
in 100.5 ps at SS. The delay cells of both the global-route hold step and
the post-route ECO are now HB4xp67 where the endpoint is a macro's pin
(``macro_hold_cell``, commit edf46c5).

A clock net across a south slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clkbuf_leaf_40_clk/A`` read 90.6 ps: net ``clknet_repeat25`` runs 85.6 um
on M7 from ``delaybuf_30_clk_repeat25``, a BUFx24 at (261.4, 91.8) by the
spine, to the leaf buffer at (234.5, 5.9) in the south port band. The clock
tree stage had put that repeater 45 um along the way to its sinks, on the
south-east slice, and the legalizer moved it back to the slice's spine
edge beside its driver, so that the repeater's own net crossed the whole
slice. The tree stage now puts a clock repeater whose site falls on a slice
or SRAM just past the far side of it, on the way to its sinks
(``repeater_site``, commit edf46c5), so that it drives only the wire beyond.

Run F
-----

The top's stages, from the make log and the stage logs:

.. code-block:: text

   pdn: 20 M2 to M6 blockages in the channels between the slices and the die's east and west edges
   cts: 24 clock repeaters on nets that reach farther than 45.0 um
   cts: SS setup 23.4 ps hold 13.7 ps, FF setup 217.9 ps hold 3.1 ps, total negative slack 0.0 ps
   route: final: SS setup -15.2 ps hold 10.0 ps, FF setup 194.4 ps hold -3.8 ps, total negative slack -61.9 ps
   route: 1 violations after the first detailed routing
   eco: before: SS setup 14.6 ps hold 4.8 ps, FF setup 211.4 ps hold -8.0 ps, total negative slack 0.0 ps
   eco: 66 pins over 85 ps after upsizing
   eco: 76 repeaters on two-pin nets still over 85 ps, 19 pairs of them on both sides of a slice or SRAM crossing
   eco: after insertion: SS setup 14.6 ps hold 14.4 ps, FF setup 211.4 ps hold 3.1 ps, total negative slack 0.0 ps
   eco: 600 nets to route again
   eco: 0 violations after detailed routing
   final: SS setup 13.1 ps hold 14.4 ps, FF setup 209.5 ps hold 2.8 ps, total negative slack 0.0 ps

Global routing ended without overflow on any layer (M7 at 30.07% against
29.33% in run B), and detailed routing left 1 violation after iteration 5
(run B: 4), which the ECO routed again. The top's whole sign-off run:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 15 pins over; worst clkbuf_leaf_40_clk/A 0.1458 ns (at most 0.09), clkbuf_leaf_39_clk/A 0.1391 ns (at most 0.09)
           fail slew/func/TT: 8 pins over; worst clkbuf_leaf_40_clk/A 0.1385 ns (at most 0.09), clkbuf_leaf_39_clk/A 0.1313 ns (at most 0.09)
           fail slew/func/FF: 8 pins over; worst clkbuf_leaf_40_clk/A 0.1373 ns (at most 0.09), clkbuf_leaf_39_clk/A 0.1296 ns (at most 0.09)
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.008682 ns (at least 0), wt_data[25] to u_ingress.port_data[25]$_DFF_P_/D; 18 of 29789 endpoints miss, by 0.0763 ns in all
           fail hold/shift/FF: -0.008682 ns (at least 0), wt_data[25] to u_ingress.port_data[25]$_DFF_P_/D; 18 of 29784 endpoints miss, by 0.0763 ns in all
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL bowfin_wcu (not signed off): 26 passed; failed: slack; open: electrical

Figures: setup +9.1 ps at SS in func (+55.0 ps in shift), hold -8.7 ps at
FF and +3.5 ps at SS, TT +148.9 / +10.7 ps; IR 1.764% VDD and 1.600% VSS;
port skew 37.5 ps at SS (run E: 45.9 ps); clock slew 51.1 ps; 62,355 cells
placed, 10,741.0 um² of cells; 129.6 mW on the workload at TT. The slice's
sign-off run gave ``SIGNOFF PASS wcu_slice: 27 passed`` with slice S's
figures.

Slew at SS
~~~~~~~~~~

None of the 15 pins lies in an edge channel any more. They fall into four
groups (routed lengths from run F's final database):

.. code-block:: text

   clkbuf_leaf_40_clk/A          145.8 ps  clknet_2_2_0_clk: BUFx24 at (286.9, 104.0), 13 loads, 211.6 um M6 + 137.3 um M7
   clkbuf_leaf_39_clk/A          139.1 ps  same net
   clkbuf_2_2_0_clk_repeat1/A    114.8 ps  same net
   route_hold_24923165/Y         114.1 ps  HB4xp67 at a staging SRAM pin, 4.7 um of wire
   slew_eco_623203/A             112.8 ps  net10355: BUFx12f at (90.1, 185.0), 43.9 um M4 along the band, 79.5 um M7 across slice 0
   route_hold_18923105/Y         112.5 ps  HB4xp67 at a staging SRAM pin, 4.4 um
   hold_eco_3523309/Y            111.1 ps  HB4xp67 at a staging SRAM pin, 3.5 um
   clkbuf_leaf_34_clk/A          110.1 ps  clknet_2_2_0_clk
   hold_eco_023274/Y             106.1 ps  HB4xp67 at a staging SRAM pin, 2.6 um
   clkbuf_leaf_35_clk/A          105.4 ps  clknet_2_2_0_clk
   hold_eco_4923323/Y            104.1 ps  HB4xp67 at a staging SRAM pin, 1.2 um
   slew_eco_2223219/A             99.7 ps  net13244: BUFx12f, 44.3 um M6 + 74.7 um M7 across slice 0
   wire11918/A                    96.0 ps  net11917: BUFx12f, 77.8 um M3 in the south column beside slice 3
   clkbuf_leaf_36_clk/A           92.3 ps  clknet_2_2_0_clk
   wire11850/A                    90.5 ps  net11849: BUFx12f, 78.0 um M3 in the south column

- The clock net: the tree stage put the repeater for the fetch output
  gates' leaf buffers in the south port band past the south-east slice, as
  commit edf46c5 meant, which made those gates' registers late (571.3 ps
  against a mean of 529.0 ps). The next balancing step then took the
  repeater out as a delay buffer, since a repeater carries its driver's
  name (``delaybuf_30_clk_repeat23 taken out``), and its loads went back on
  the spine's BUFx24, which then drove both south band leaves across the
  slice and the spine's leaves. Run B's tree stage had taken out the outer
  one of two repeaters there in the same way
  (``delaybuf_30_clk_repeat25_repeat26 taken out``), which left the 85.6 um
  crossing of run E. Commit ed66363 keeps clock repeaters out of that step.
- The HB4xp67 cells: the HB cells of the kit differ in delay, not in drive,
  so the HB4xp67 drove the staging SRAMs' pins as slowly as the HB1xp67 or
  slower, on 1 to 5 um of wire. Commit ed66363 puts a BUFx4f there.
- Two crossings of slice 0 on M7 with a detour along the band or the spine
  on M4 or M6; ``slew_eco_623203`` is the ECO's single repeater at the
  spine's edge, not a pair.
- Two 78 um M3 runs in the south column, where rows stand, that the ECO's
  own extraction had put under its 85 ps threshold. Commit ed66363 lowers
  the threshold to 78 ps.

Hold at FF
~~~~~~~~~~

The 18 misses are input paths from ``wt_data`` into the ingress port
registers. Their budgets count from the register that
``at_mean_arrival`` finds nearest the mean clock arrival at every corner;
sign-off took ``fetch_rsp_data[285]`` (297.3 ps at FF, 26 ps before the
mean at FF of 323.3 ps), and the port register ``u_ingress.port_data[25]``
was clocked at 347.1 ps. The flow's stages read the SDC when they load the
database, before any parasitics, so they chose another reference. Two
OpenROAD sessions on run F's final database and its SPEF, differing only in
the order:

.. code-block:: text

   probe: SDC before parasitics: SS setup 13.1 ps hold 14.4 ps, FF setup 209.5 ps hold 2.8 ps, total negative slack 0.0 ps
   probe: reference clk,u_mask.g_fifo[0].held_word[41]$_DFF_P_/CLK
   probe: SDC after parasitics: SS setup 9.6 ps hold 2.4 ps, FF setup 208.5 ps hold -11.3 ps, total negative slack 0.0 ps
   probe: reference clk,u_mask.g_fifo[2].held_word[39]$_DFF_P_/CLK
   u_ingress.port_data[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  361.94  350.66  -11.28 (VIOLATED)

Read after the parasitics, the flow finds the same endpoint as sign-off
(-11.3 ps against -8.7 ps; OpenROAD's extraction and reference register are
not sign-off's). In run E the two orders happened to agree within 0.3 ps.
Commit ed66363 makes the post-route ECO read the SDC after the routed
parasitics (``read_constraints``), so that its hold repair sees these
misses. The final stage still reads the SDC first; its ``final:`` line is
therefore not sign-off's reference either.

Own checks of run F: scan shift (32,154 of 32,154 flops in 6 chains; slice
4,657 of 4,657), SLVT share (5.0% of 62,355 cells; slice 0.5%), channels
(1.10 um), the own skew check (45.0 ps) and the IR sum (1.979%) pass; flat
timing fails on hold at FF (-6.5 ps, func and shift; setup +5.3 ps), and the
clock layer checks fail (top 149 of 541 trunk nets, slice 21 of 86).

.. code-block:: text

   flat timing: FAIL (ff func, ff shift) (worst setup 5.3 ps, hold -6.5 ps)
   clock skew: PASS (worst port register 45.0 ps from its group's mean)
   ir sum: PASS (worst rail 1.979% of 2.5% over 2 levels)
   clock layers: FAIL (149 nets) (84.9% of the wire of 541 nets above the leaf level on M6 M7)
   clock layers: FAIL (21 nets) (93.7% of the wire of 86 nets above the leaf level on M5 M6)

Clock tree stage trials
-----------------------

Two trials ran the top's clock tree stage alone on run F's placed database
(``make cts-top -o place-top`` in a third build folder), with the working
tree's ``flow/openroad/top_cts.tcl``, and a probe listed every clock net
whose driver and a load stand on opposite sides of a slice or SRAM:

- With commit ed66363 and the repeater at the near edge unless its driver
  stands within 5 um of it: the balancing step took out 16 delay buffers
  (run F: 5), among them ``delaybuf_30_clk``, which drove the two new
  repeaters; they went back on the spine's BUFx24 ``clkbuf_2_2_0_clk``,
  which again crossed the south-east slice, with 14 loads.
- As above, with delay buffers that drive a clock repeater kept as well
  (commit fdf1cca): ``clknet_2_2_0_clk`` no longer crosses a slice; 14
  delay buffers were taken out; after the tree SS setup +21.2 ps, hold
  +16.3 ps, FF hold +3.1 ps (run F: +23.4, +13.7, +3.1), and no port
  register more than 47.2 ps from the mean at SS. One crossing of the same
  slice is left on a BUFx6f wire repeater of the tree's own repair
  (``net15528``, two loads, about 75 um), and the crossings of the staging
  SRAMs by the mask FIFO's gated clocks (37 um) stand as in run F.

Neither trial was routed or signed off.

Run G
-----

The post-route ECO of commit ed66363 on run F's routed database: the SDC is
read after the routed parasitics, the hold cells at macro pins are BUFx4f,
and slew repair starts at 78 ps.

.. code-block:: text

   eco: port budgets from beat_line[21]$_DFF_P_/CLK for clk
   eco: before: SS setup 17.7 ps hold 4.8 ps, FF setup 214.6 ps hold -9.8 ps, total negative slack 0.0 ps
   eco: 100 pins over 78 ps after upsizing
   eco: 111 repeaters on two-pin nets still over 78 ps, 30 pairs of them on both sides of a slice or SRAM crossing
   eco: 141 delay cells at 119 endpoints, 0 left under zero
   eco: 130 delay cells at 130 endpoints, 130 of them on slice return paths under 9 ps, 0 left under zero
   eco: after insertion: SS setup 17.7 ps hold 14.4 ps, FF setup 214.6 ps hold 3.1 ps, total negative slack 0.0 ps
   eco: 714 nets to route again
   eco: 0 violations after detailed routing
   final: SS setup 12.7 ps hold 12.4 ps, FF setup 209.2 ps hold 1.7 ps, total negative slack 0.0 ps

The ECO now starts from FF hold -9.8 ps, where run F's ECO read -8.0 ps on
another reference. Sign-off:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 11 pins over; worst clkbuf_leaf_40_clk/A 0.1458 ns (at most 0.09), clkbuf_leaf_39_clk/A 0.1391 ns (at most 0.09)
           fail slew/func/TT: 8 pins over; worst clkbuf_leaf_40_clk/A 0.1385 ns (at most 0.09), clkbuf_leaf_39_clk/A 0.1313 ns (at most 0.09)
           fail slew/func/FF: 7 pins over; worst clkbuf_leaf_40_clk/A 0.1373 ns (at most 0.09), clkbuf_leaf_39_clk/A 0.1296 ns (at most 0.09)
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN bowfin_wcu (not signed off): 28 passed; open: electrical

Figures: setup +9.9 ps at SS in func (+55.1 ps in shift; the worst path is
the reset synchronizer's stage register to ``wt_ready``), hold +3.6 ps at FF
and +12.4 ps at SS, TT +149.5 / +11.4 ps; IR 1.764% VDD and 1.600% VSS;
port skew 37.8 ps at SS; clock slew 51.1 ps; 62,426 cells placed, 10,752.4
um² of cells; 129.6 mW on the workload at TT.

The 11 pins at SS:

.. code-block:: text

   clkbuf_leaf_40_clk/A          145.8 ps  clknet_2_2_0_clk, as in run F
   clkbuf_leaf_39_clk/A          139.1 ps  same net
   clkbuf_2_2_0_clk_repeat1/A    114.8 ps  same net
   route_hold_24923165/Y         114.1 ps  HB4xp67 of the global-route stage at a staging SRAM pin
   route_hold_18923105/Y         112.5 ps  HB4xp67 of the global-route stage at a staging SRAM pin
   clkbuf_leaf_34_clk/A          110.1 ps  clknet_2_2_0_clk
   slew_eco_623203/A             105.6 ps  net10355: 79.5 um M7 across slice 0, 43.9 um M4 along the north band
   clkbuf_leaf_35_clk/A          105.4 ps  clknet_2_2_0_clk
   wire10691/A                   100.4 ps  behind repeater slew_eco_5223249: 78.9 um M7 across slice 1, 37.2 um M6 along the spine
   slew_eco_3323230/A             94.7 ps  net12933: 75.0 um M7 across slice 1, 42.1 um M4 along the north band
   clkbuf_leaf_36_clk/A           92.3 ps  clknet_2_2_0_clk

The ECO's own hold cells at SRAM pins and the two M3 runs in the south
column are off the list. The clock net and the global-route stage's cells
need the top built again from its clock tree stage. The three signal nets
cross a north slice on M7 with a detour of 37 to 44 um on M4 or M6 at one
end, and each has one ECO repeater at an end of the crossing, not a pair;
why ``crossing_points`` gave no pair for them has not been traced.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run E (second ECO runs)
     - Run F
     - Run G
   * - Sign-off verdict
     - OPEN, 28 passed
     - FAIL, 26 passed
     - OPEN, 28 passed
   * - Slew pins over 90 ps at SS (worst)
     - 10 (122.8 ps)
     - 15 (145.8 ps)
     - 11 (145.8 ps)
   * - Nets in the edge channels among them
     - 7
     - 0
     - 0
   * - Hold at FF, sign-off / flat
     - +3.3 / +2.8 ps
     - -8.7 / -6.5 ps
     - +3.6 / +2.8 ps
   * - Setup at SS, sign-off
     - +19.1 ps
     - +9.1 ps
     - +9.9 ps
   * - Port skew, sign-off / own check
     - 45.9 / 44.8 ps
     - 37.5 / 45.0 ps
     - 37.8 / 45.7 ps
   * - Top clock layer check
     - 144 of 497 nets
     - 149 of 541
     - 152 of 541

Own checks of run G: scan shift (32,154 of 32,154 flops), SLVT share (5.0%
of 62,426 cells), channels (1.10 um), flat timing, the own skew check and
the IR sum (1.979%) pass; the top's clock layer check fails (152 of 541
nets).

.. code-block:: text

   corner mode       setup ps      hold ps
   ss     func            5.3         12.4
   ss     shift          55.1         12.4
   ff     func          219.1          2.8
   ff     shift         258.9          2.8
   flat timing: PASS (worst setup 5.3 ps, hold 2.8 ps)
   clock skew: PASS (worst port register 45.7 ps from its group's mean)
   clock layers: FAIL (152 nets) (84.6% of the wire of 541 nets above the leaf level on M6 M7)

Run E stays the best top, and its figures stand in the README. Not run
here: the top built again from its clock tree stage with commit fdf1cca and
the global-route stage's buffers at macro pins, and the hand-off flow on
runs F and G (release 1.0 stands).
