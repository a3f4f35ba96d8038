Post-route ECO runs
===================

This record follows the record Closure runs. It traces the top's open classes
of that run to their causes, and gives two builds of the top on the same
slice (the slice of the closure runs, unchanged):

- run A: the closure runs' routed top (``build/bowfin_wcu/5_route.odb`` of
  that record) through the hold ECO of commit 33555b9, whose router session
  drops the clock tree's non-default rules first, and the final stage;
- run B: the top built again from the floorplan in a second checkout
  (build folder of its own, slice and synthesis copied from the first) on
  flow commit b06e628 through detailed routing and commit 62caba7 for the
  post-route ECO (slew and hold), then the final stage.

Causes
------

Router sessions on a routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure runs' hold ECO reported 902 markers and rerouted nets around
them. Of those markers, 890 name a clock net, mostly against a rail:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:ring_clk net:VSS
       bbox = (16.1500, 97.2090) - (16.1870, 97.2360) on Layer M2

The clock tree's root and trunk nets carry a non-default rule (double
spacing). A router session that starts from the routed database applies it
to the wires that the first session drew. The routed slice, routed again
unchanged on 4 threads with its 40 non-default rules dropped first, ended
iteration 0 with no marker and stopped there, where the same session with the
rules had reported 96 markers in iterations 0 and 1 and stopped on DRT-1231
in iteration 2 (record Closure trials):

.. code-block:: text

   ndr test: cleared 40 non-default rules
   [INFO DRT-0199]   Number of violations = 0.

The top's post-route ECO now drops the rules before it routes. The clock
wires keep the spacing that they were drawn with; sign-off's checks read the
layout, not the rules.

Flat timing in the shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own flat timing check read hold -9.3 ps at FF in the shift mode, on
inputs such as ``wt_data[1527]`` into their ingress port registers, where
sign-off's shift mode had no such miss. The check read the mode's SDC before
it opened the clock gates that ``test_mode`` holds open, so the port
budgets' mean clock arrival (298.3 ps) left out every register behind a
gate, the ingress port registers (378 ps) among them. The check now reads
the constraints again once the gates are open (commit ecfb708). On the
closure runs' databases, FF only:

.. code-block:: text

   corner mode       setup ps      hold ps
   ff     func          238.5         -4.4
   ff     shift         250.3         -4.4

The shift mode's worst hold path is now the scan shift connection that
sign-off reports (``u_ingress.port_data[487]`` QN to ``[498]`` SI, -4.4 ps).

Slew
~~~~

The 622 pins over 90 ps at SS of the closure runs belong to 381 nets whose
drivers are known (175 pins more sit on registers whose names the query did
not resolve). Their drivers are BUFx4f (188 pins), BUFx3 (151), BUFx12f (76),
BUFx6f (27) and a few others. The median net has 77.1 um on M7, 0.5 um on
M6 and 2.0 um below: these are the crossings of a slice from a port band to
the spine, and they do not detour. The worst, sign-off's first line:

.. code-block:: text

     1   31.7  110.1   46.5  711.1 ^ wire10664/Y (BUFx4f_ASAP7_75t_L)
     1    1.8   16.3   75.0  786.1 ^ wire10663/Y (BUFx4f_ASAP7_75t_L)

   Net net10662
    Wire capacitance: 30.77-30.77

The BUFx4f has 110 ps at its own output, so the driver and not the wire sets
the slew; the wire adds 37 ps. The net has about 122 um of wire (76 um of
M7, 46 um of M6), so the extraction gives about 0.25 fF/um among the dense
parallel M7 wires, against the platform's layer figure of 0.147 fF/um that
the estimates at global route use; at that figure the 80 um from driver to
load come to about 12 fF, under the slew limit of the upsizing at global
route (the global-route estimate of this net was not read). The record Closure trials put this class down to
detours for want of M7 tracks; the routed wires show none on the median
net. The second class, about 40 nets behind a BUFx12f already, runs 78 um
vertically on M3 in the channels beside the slices (``net22294``: M3 from
(148.6, 101.4) to (148.6, 180.6) um), where the wire's resistance sets the
slew.

Fixes: global route gives each buffer or inverter whose net has 30 um or more
of M7 guides the strong size (BUFx12f, INVx8), whatever the estimate
(commit b06e628); the post-route ECO upsizes the drivers of pins over 85 ps
on the routed parasitics and places a BUFx12f halfway along the longest
segment of each two-pin net that stays over, where that point lies outside
the slices and SRAMs (commit 62caba7). A dry run of that ECO on the closure
runs' routed top upsized 571 drivers, left 124 pins over 85 ps, and placed
104 repeaters.

IR drop at the descriptor SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor SRAM (14.63 x 6.0 um) stood centred on the die, from 166.03
to 180.66 um, with one VDD M7 strap (175.47 to 176.02 um) across it; its
grid joins the M7 straps through two M6 straps each way, so one strap carried
its whole VDD current down. The floorplan now puts the SRAM's middle halfway
between two VDD straps nearest to the die's centre:

.. code-block:: text

   floorplan: descriptor SRAM at 163.029 um, under the VDD straps at 164.944 and 175.744 um

DRC: M4.S.2
~~~~~~~~~~~

Both markers lie inside the north-west slice. In the top's GDS:

.. code-block:: text

   40/0 (98.949,175.2;99.12,175.224) wcu_slice           path of net3779
   40/0 (99.157,175.188;99.203,175.212) VIA_VIA45         VSS via, bank grid

The slice's own GDS has the same shapes at (98.016, 69.6) and (98.053,
69.588) um: a signal wire's line end 37 nm from the M4 enclosure of a supply
via that joins a bank SRAM's M4 rail to an M5 strap, off the M4 track by
12 nm, against the deck's 40 nm. The slice's sign-off DRC reported no marker
there; sign-off runs the deck on a share of the windows, so the slice's run
did not cover that spot. The miss is the slice's, and the router's rules
(the technology LEF's end-of-line spacing) did not keep the wire from the
via. It stays open.

Clock layers
~~~~~~~~~~~~

A global route of the slice's clock tree database alone (4 threads) put
31 um of the 78 trunk nets' guides on M4, away from their pins, against
1,519 um on M5 and 1,496 um on M6; one net (``clknet_1_0__leaf_u_write_buffer.g_entry[3]...gated_clk``)
held 26 um of it. The failing nets of the routed slice are therefore mostly
the detailed router's short pieces near via stacks (0.12 to 10 um on M4) and
repeaters that repair put on clock nets at global route, whose nets then have
the signal type (``net6694`` behind ``wire6695``). Global route now gives the
clock type back to every net from a clock port through buffers, inverters
and clock gates after repair (commit b06e628; at the top it found none to
change on the closure runs' database). The slice was not built again.

Slice trial: clock types and the slice ECO
------------------------------------------

A trial branch (``work-slice-clock``, its own build folder, on the slice's
clock tree database of the closure runs) gave the slice's global route the
clock-type step and the slice's ECO (``flow/openroad/eco.tcl``) the dropped
non-default rules, and ran ``make views-slice`` from routing on:

.. code-block:: text

   route: 0 of 297 clock nets given the clock type back after repair
   route: 0 violations after detailed routing
   eco: before repair, SS setup 5.3 ps, hold 25.8 ps
   eco: before repair, FF setup 156.4 ps, hold 3.7 ps
   eco: 36 nets to reroute
   eco: 0 violations after detailed routing
   eco: routed, SS setup 3.0 ps, hold 24.7 ps
   eco: routed, FF setup 156.8 ps, hold 6.2 ps

The slice's post-route ECO, which had stopped on DRT-1231 in every earlier
run, routed its 36 nets with no violation. The clock layer check of that
slice still failed:

.. code-block:: text

   trunk          18.2       53.1      150.0     1551.4     1712.3
   clock layers: FAIL (21 nets) (93.7% of the wire of 86 nets above the leaf level on M5 M6)

Most of the 21 nets have one 0.12 um piece of M4 at a via stack more than
1.5 um from the net's pins (the check's reach for pin access); the longest is
3.0 um. The clock-type step found no net to change at the slice, so the
signal-type repeater of the closure runs came from another repair step. The
trial slice was not taken into the top, whose views rest on the closure runs'
slice.

Run A: the hold ECO on the closure runs' database
-------------------------------------------------

With the rules dropped (commit 33555b9), the ECO on the closure runs'
routed top added 31 delay cells at 39 endpoints, routed 50 nets again, and
its router session ended with no violation after three iterations
(3, 3, 0). The process then ended without its database and without a
message; its log stops at ``eco: 0 violations after detailed routing``, and
the stage took the routed database. A session of the same kind on the slice
(drop the rules, route, connect the supplies, write the database) ended
normally, and so did a top session that dropped the rules, connected the
supplies and wrote the database without routing. The cause is not known.
The ECO now connects the supplies before it routes, writes its database
right after routing, and then a marker; the stage keeps a database that
has its marker (commit c29a53c). Run A went no further: its ECO could not
run again beside run B's routing within the machine's memory (about 30 GB
each).

Run B: the top built again
--------------------------

Run B was built with ``make final-top`` in a second checkout on flow commit
b06e628 through detailed routing, then on commit ac44b96 for the post-route
ECO and the final stage, with the closure runs' slice views and synthesis.
Its second router session (the nets of the first session's violations, with
the clock tree's non-default rules kept) held 26.7 GB for 21 minutes without
a result and was stopped by hand, so the stage took the first session's
database as it provides; the flow has since left that session out of
``route-top`` (commit ac44b96), since the post-route ECO routes those nets
again.

Global route sized the crossing drivers and found no clock net to retype:

.. code-block:: text

   route: 0 of 1792 clock nets given the clock type back after repair
   route: 3060 nets with 30.0 um of M7 or more, 3058 of their drivers upsized
   route: after upsizing the crossing drivers: SS setup -14.3 ps hold 3.0 ps, FF setup 221.8 ps hold -6.8 ps, total negative slack -40.1 ps
   route: final: SS setup -11.8 ps hold 10.0 ps, FF setup 216.8 ps hold -2.7 ps, total negative slack -32.4 ps

Detailed routing (first session, 8 threads, about 80 minutes with pin access, beside other
runs, 28.8 GB): 16,943, 2,257, 1,475, 26, 4 and 4 violations after
iterations 0 to 5 (closure runs 16,017, 1,862, 1,184, 14, 3, 3). The
post-route ECO:

.. code-block:: text

   eco: before: SS setup 20.3 ps hold 8.3 ps, FF setup 224.6 ps hold -9.4 ps, total negative slack 0.0 ps
   eco: 0 drivers of pins over 85 ps upsized, 1 other drivers of slow pins left
   eco: 142 pins over 85 ps after upsizing
   eco: 111 repeaters halfway on two-pin nets still over 85 ps
   eco: 47 delay cells at 38 endpoints, 0 left under zero
   eco: 307 nets to route again
   eco: 4 violations left by detailed routing, 1 of their nets to route again
   eco: non-default rules dropped from 285 nets
   eco: 0 violations after detailed routing
   eco: database written

Its router session went 831, 31, 5 and 0 violations, and the process ended
normally. The final stage:

.. code-block:: text

   final: SS setup 19.9 ps hold 8.4 ps, FF setup 223.5 ps hold 0.0 ps, total negative slack 0.0 ps

The layout picture (``runs/pictures/bowfin_wcu_eco.png``, made by
``scripts/layout_picture.py`` from run B's final DEF) shows the descriptor
SRAM west of the die's centre, between its two VDD straps.

.. image:: pictures/bowfin_wcu_eco.png

Run B: sign-off and own checks
------------------------------

The first whole run (``build/signoff/top-whole`` of run B's build folder),
with the pending rows of the closure runs, failed only on rows that no
longer had a miss, and on the record check (cell area 10,742 um² against
10,407 recorded, within 208):

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 157 s
         fail pending/*: nothing fails under the pending row bowfin_wcu:slack: remove the row
   FAIL  routing      6 of 7 items passed, 459 s
   FAIL  ir           2 of 3 items passed, 540 s
   FAIL  lvs          7 of 8 items passed, 560 s
   SIGNOFF FAIL bowfin_wcu (not signed off): 23 passed; failed: routing, ir, lvs, slack, record; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults

With the pending rows of commit c1f9976, the second whole run (same
folder, ``--record``) of the same databases gave:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 134 s
         fail slew/func/SS: 31 pins over; worst wire15848/A 0.1477 ns (at most 0.09), wire22338/A 0.1466 ns (at most 0.09)
   PASS  slack        42 of 42 items passed, 139 s
   PASS  routing      6 of 6 items passed, 461 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 545 s
   OPEN  drc          3 of 4 items passed, 966 s
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (99.12, 175.21) in bowfin_wcu, (99.16, 175.21) in bowfin_wcu; stock blocks have none
   PASS  clocks       16 of 16 items passed, 1384 s
   SIGNOFF OPEN bowfin_wcu (not signed off): 27 passed; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top
     - Closure runs
     - Run B
   * - setup at SS (func, shift)
     - +13.6 ps, +45.3 ps
     - +19.9 ps, +65.8 ps
   * - hold at FF (func and shift), at SS
     - -4.4 ps (16 endpoints), +12.6 ps
     - +0.9 ps, +8.4 ps
   * - setup and hold at TT
     - +171.4 ps, +6.3 ps
     - +167.0 ps, +5.1 ps
   * - port skew, clock slew
     - 42.0 ps, 49.9 ps
     - 45.7 ps, 53.3 ps
   * - slew pins over 90 ps at SS, TT, FF
     - 622, 132, 91
     - 31, 25, 23
   * - router violations, supply shorts at sign-off
     - 3, 3
     - 0, 0
   * - LVS shorts
     - 2
     - 0
   * - DRC
     - 2 M4.S.2 markers
     - the same 2 markers (inside the slice)
   * - IR drop, VDD and VSS
     - 1.955% (fail), 1.457%
     - 1.76%, 1.58%
   * - die, cells placed, cell area, power at TT
     - 70,857.9 um², 62,728, 10,407 um², 129.1 mW
     - 70,857.9 um², 62,169, 10,741.8 um², 129.6 mW

The own checks on run B's databases:

.. code-block:: text

   scan shift: PASS (6 chains, 32154 of 32154 scan flops, 32426 cycles)
   slvt share: PASS (bowfin_wcu: 5.0% SLVT of 62169 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (144 nets) (86.2% of the wire of 497 nets above the leaf level on M6 M7)
   flat timing: FAIL (ff func, ff shift) (worst setup 5.3 ps, hold -5.9 ps)
   clock skew: FAIL (SS func clk ports) (worst port register 48.2 ps from its group's mean)
   ir sum: PASS (worst rail 1.979% of 2.5% over 2 levels)

The flat timing misses are return paths from a slice's read registers into
the top's return registers (``u_slice2/rd_data[51]`` to
``g_port[2].u_port.return_data[51]``, -5.9 ps at FF), which sign-off's top
passes through the slice's timing view. The own skew check's miss is one
port register 48.2 ps before the clk port registers' mean at SS, where
sign-off's port skew reads 45.7 ps. Flat timing, skew and IR sum ran first
on the first whole run's parasitics and IR results and again on the second
run's, with the same figures.

What was not done
-----------------

- Run B's views were not handed over (``make handoff``); release 1.0 stands.
- The remaining 31 slew pins (crossings that detour at the band edges) have
  no repeater: the post-route ECO takes the longest segment's midpoint,
  which lies over a slice for them.
- The flat hold misses and the own skew miss were not repaired; a second
  ECO round did not fit this session.
- The M4.S.2 markers lie in the slice's layout; the slice was not built
  again, and the trial slice above was not checked for them.
- The slice trial's ECO and clock-type step are on the branch
  ``work-slice-clock`` and not in the main flow.
