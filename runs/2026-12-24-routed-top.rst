Routed top
==========

Flow of commit e9c0a66, RTL of commit 8e5731f. Both levels were built
from a clean checkout into an empty build folder on a new machine: the slice
with ``make views-slice THREADS=8`` and the top with ``make final-top
THREADS=8``, then ``signoff run`` whole on each level with ``--record``
(default output folders), and the project's own checks of both levels.

Slice
-----

The slice came out with the figures of the record Spread slice pins, stage
for stage, at the same thread count:

.. code-block:: text

   place: worst slack 126.8 ps, total negative slack 0.0 ps, hold 11.3 ps
   cts: SS setup 5.1 ps, hold 26.8 ps
   cts: FF setup 148.4 ps, hold 7.9 ps
   route: 0 violations after detailed routing
   eco: after repair, SS setup 10.2 ps, hold 28.0 ps
   eco: 38 nets to reroute
   eco: routed, SS setup -3.1 ps, hold 27.8 ps
   views: abstract written, mean register clock arrival 224.0 ps

Its whole sign-off run gave the same 15 figures in the run table and
``SIGNOFF OPEN wcu_slice (not signed off): 25 passed; open: ir, slack``. The
two open items are the pending rows ``wcu_slice:slack`` (-3.1 ps setup at SS
at one endpoint) and ``wcu_slice:ir`` (0.754% on VDD, 0.811% on VSS).

A second ECO round on the routed wires of the first was tried for the
-3.1 ps. Its repair stopped at once with RSZ-0074 (the global route of a
6-pin input net that the first round had split reached only 2 of its pins),
also after routing the whole slice globally again first. The round was not
kept, and the flow runs one ECO round as before.

Own checks of the slice: scan shift PASS (4,657 of 4,657 flops, 4,929
cycles), SLVT PASS (0.5% of 22,547 cells), utilization FAIL (55.31% against
56% +/- 0.41), clock layers FAIL (88.1% of the trunk wire of 88 nets on M5
and M6; 24 nets with M3 or M4 pieces, the longest 23.1 um).

Top
---

The top's stages up to the clock tree matched the record Spread slice pins.
After the tree:

.. code-block:: text

   cts: u_slice0 clock pin at 287.6 ps      (pin target 299.0 ps)
   cts: u_slice1 clock pin at 349.3 ps
   cts: u_slice2 clock pin at 288.2 ps
   cts: u_slice3 clock pin at 349.4 ps
   cts: u_desc.u_sram.u_ram clock pin at 534.1 ps      (pin target 523.2 ps)
   cts: u_mask.g_buffer\[0\].u_sram.u_ram clock pin at 520.3 ps
   cts: u_mask.g_buffer\[1\].u_sram.u_ram clock pin at 483.8 ps
   cts: before repair: SS setup -112.2 ps hold -99.7 ps, FF setup 128.3 ps hold -84.6 ps
   cts: SS setup -6.1 ps hold -3.9 ps, FF setup 144.3 ps hold -3.3 ps, total negative slack -21.4 ps

The east slices' clock pins come 50 ps after their target, because their
taps were chosen among the register tree's delay nets within 60 um, and the
nearest lay 310 ps into the tree.

Global route had no overflow and read:

.. code-block:: text

   Total          4697837       1182276           25.17%             0 /  0 /  0
   route: global: SS setup -44.0 ps hold -21.4 ps, FF setup 141.9 ps hold -20.8 ps, total negative slack -1742.8 ps

Repair on the global routes' parasitics did not finish. Under
``global_route -start_incremental`` slew repair legalized all 65,000 cells
after each few buffers (31 legalizations of about two minutes each, 320
buffers in an hour), and without the incremental mode each repeater still
rerouted its nets globally (seen in the stack of the running process:
``updateDirtyRoutes`` under ``makeRepeater``). Both runs were stopped. The
stage now repairs on placement estimates, as the clock tree stage does,
legalizes once and routes globally again:

.. code-block:: text

   route: after repair: SS setup -47.6 ps hold -7.8 ps, FF setup 134.7 ps hold -17.1 ps, total negative slack -2020.7 ps

Slew repair on placement estimates found 2,831 slew violations and inserted
5,401 buffers in 2,704 nets. The worst paths after repair, at global-route
parasitics (``reports/5_global_route_repair_setup.rpt``):

.. code-block:: text

   -47.6  rst_n (input port)            -> u_ring_station.wait_data[17]   max delay 943 ps
   -38.7  u_mask.fifo_head[1]           -> beat_mask[64] (east slice port register)
   -37.3  check_line[2]                 -> u_shadow.owed[3]
   -33.8  u_core_reset.stage            -> u_mask.write_count[1]
   -32.4  scan_in[0] (input port)       -> u_slice0

The reset path crosses a chain of 15 HB1xp67 delay cells of 40 to 50 ps
each, which the placement stage's slew repair had used as repeaters: that
stage, unlike the later ones, does not keep the weak and delay cells out of
slew and setup repair. A second build with them kept out there (its own
build folder, same thread count) gave at placement SS -3.2 ps (-6.0 ps
before) with 1,362 SLVT cells (2.8%), after the tree SS -11.2 ps and FF
hold -3.1 ps, and at global route after repair SS -39.6 ps, SS hold
-10.1 ps, FF hold -22.4 ps and -1,677.8 ps of total negative slack; its
reset paths then met with 18 ps to spare, and the worst path ran from the
core reset register to the scoreboard's busy flags (-39.6 ps). It was
stopped when its detailed routing began, because one detailed route of
the top takes about 25 GB and two do not fit in the machine's 48 GB. The
change is not in the flow that made this layout; it waits for the next
pass.

Detailed routing
----------------

The first detailed route stopped at once with DRT-0509: this OpenROAD
takes the layers from ``set_routing_layers`` only. With that fixed, 24
iterations on eight threads took two hours and up to 29.8 GB:

.. code-block:: text

   iteration 0: 20,568 violations (24.5 min, 24.4 GB)
   iteration 1:  3,667 violations (26.3 min)
   iteration 2:  2,977 violations
   iteration 3:    351 violations
   iteration 22:   112 violations
   iteration 23:    22 violations
   route: 22 violations after detailed routing

   Viol/Layer          M2     M3     V3     M4     M5     M6
   CutSpcTbl            0      0      1      0      0      0
   Metal Spacing        0     10      0      1      0      0
   Short                1      4      0      1      1      2
   eolKeepOut           0      1      0      0      0      0

The 22 violations go on to sign-off (``reports/5_route_drc.rpt``). The top's
ECO stage is not in the chain to the GDS (see the top's make file): on
routed parasitics it would meet the same rerouting of every new buffer's
nets that stalled repair at global route.

The final stage stopped twice before it wrote its views. Filler placement
found no filler for the SLVT rows (DPL-0050), so the SLVT fillers were added.
Then the SPEF that it wrote could not be read back (STA-1670): the names of
the SRAM clock buffers and their nets, which the clock tree stage builds from
the escaped SRAM instance names, kept stray backslashes
(``u_mask_g_buffer\_0\__u_sram_u_ram_clock``). The final stage now drops
them before it writes the database, DEF, netlist and SPEF.

Final stage (flow's own extraction):

.. code-block:: text

   final: clk mean register clock arrival 517.6 ps
   final: ring_clk mean register clock arrival 86.4 ps
   final: SS setup -35.7 ps hold -15.3 ps, FF setup 141.9 ps hold -22.8 ps, total negative slack -1066.1 ps

Top sign-off
------------

``signoff run signoff/bowfin_wcu.toml --record --out build/signoff/top-whole``
on this layout, read from its log:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  grid         7 of 7 items passed, 141 s
   FAIL  crossings    1 of 2 items passed, 206 s
   FAIL  macros       14 of 15 items passed, 318 s
   PASS  parasitics   3 of 3 items passed, 393 s
   FAIL  electrical   7 of 13 items passed, 396 s
   PASS  corners      11 of 11 items passed, 398 s
   FAIL  slack        33 of 42 items passed, 399 s
   PASS  power        4 of 4 items passed, 403 s
   PASS  mutants      2 of 2 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 432 s
   FAIL  ir           0 of 2 items passed, 569 s
   FAIL  lvs          6 of 7 items passed, 691 s
   FAIL  routing      4 of 14 items passed, 862 s
   FAIL  rtl          4 of 6 items passed, 975 s
   FAIL  drc          3 of 4 items passed, 1275 s
   PASS  exceptions   3 of 3 items passed, 1866 s
   FAIL  clocks       12 of 16 items passed, 1867 s
   PASS  constrained  19 of 19 items passed, 1867 s
   PASS  sdc          23 of 23 items passed, 1879 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.c
   SIGNOFF FAIL bowfin_wcu (not signed off): 18 passed;
   failed: rtl, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Further failures: DRC, 26,306 V6.S.1-2-3 markers in the power grid's M6-M7
via arrays; clocks, clock slew 177.0 ps at TT (136 pins) and port skew
65.1 ps at SS; levels stays open because the slice's run is OPEN. Figures:
power 127.8 mW at TT (96.5 mW in the SRAMs and slices' macros), register
skew 150.7 ps, mean clock arrival 517.6 ps at SS, setup +104.3 ps and hold
-14.9 ps at TT, 70,512 cells placed, 90,736 logic cells over all levels,
lines 100%, control mutants 95%.

The failing items and their causes, each in the pending list:

- slack: setup -35.7 ps at SS in func, 53 of 29,553 endpoints, from
  ``ring_ack_toggle`` to ``ring_rsp_data[17]``; -30.6 ps in shift from
  ``rst_n`` through the HB1xp67 chain above; output setup -3.7 ps at
  ``wt_ready``; hold -21.6 ps at FF at 110 endpoints and -15.3 ps at SS and
  TT at one, on the ingress port registers' shift paths.
- electrical: 1,827 pins over the 90 ps data slew limit at SS (worst 243 ps
  at a long-wire repeater): slew was repaired on placement estimates at
  global route and the top has no post-route ECO.
- ir: 2.47% on VDD and 2.26% on VSS against 1.8%, at the descriptor SRAM.
- routing and lvs: the 22 violations that detailed routing left, 6 of them
  shorts at the slices' spine corners near x = 149 um and one to VSS.
- crossings: the top's configuration lists no crossing between ``clk`` and
  ``ring_clk``; the drafts name the ring handshake's toggles, the resets and
  the held request and response data.
- macros: the slice abstract that the top routed with (the route stage's
  copy) differs from the hand-off LEF in its M6 obstructions.

Own checks of the top
---------------------

.. code-block:: text

   scan shift: PASS (6 chains, 32054 of 32054 scan flops, 32326 cycles)
   slvt share: PASS (bowfin_wcu: 5.5% SLVT of 70512 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (124 nets) (89.9% of the wire of 329 nets above the leaf level on M6 M7)

The scan shift check first could not compile the netlist: the placement
stage's reset copies shared their names with their nets, which Verilator
refuses, as sign-off's gate simulation did in a first run of the top's
sign-off. The final stage now renames such cells, and both ran again.

Flat timing (``make flat-timing``, each level's final netlist with sign-off's
parasitics, one corner and mode a session):

.. code-block:: text

   flat: SS func setup -35.7 ps, hold -15.3 ps
   flat: SS shift setup -30.6 ps, hold 19.5 ps
   flat: FF func setup 151.9 ps, hold -21.6 ps
   flat: FF shift setup 223.8 ps, hold -0.9 ps
   flat timing: FAIL (ss func, ss shift, ff func, ff shift)

The check fails in every session although each reported its slacks: in the
function mode 1,555 drivers have no parasitics (the clock tree's load cells,
``clkload*``), and in the shift mode sta ended with a segmentation fault after
its report. Skew and insertion at the port registers across the hierarchy
(``make skew-check``) and the added IR drop were not run before this record
was written. The skew check then could not run, having no latency
table, and the added IR check stopped with a Python error on the top's
report: both count as failed and stand in the pending list.
