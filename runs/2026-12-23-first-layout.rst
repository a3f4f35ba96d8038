First layout
============

Commit 87c1f31 (RTL of commit 8e5731f), ``make views-slice`` on six
OpenROAD threads, then ``signoff run signoff/wcu_slice.toml`` whole. The top
ran ``make cts-top`` on five threads against the slice's final views.

Slice
-----

The slice went through its clock tree, routing, GDS and views twice. The
first pass failed sign-off on the slew of the ``test_mode`` net (141 ps at
the clock gates' SE pins, the net being held by case analysis during repair),
on IR drop (0.81% against 0.7%, worst under the BUFx24 that drives an SRAM
clock in the top row) and on the gate-level runs, whose all-ones start
tripped an RTL assertion before reset had acted. The second pass takes the
test pins out of case analysis in the repair sessions, places the SRAM clock
buffers three rows below their pins, and runs on RTL whose assertions wait
for reset.

.. code-block:: text

   cts: SS setup -5.2 ps, hold 30.2 ps
   cts: FF setup 156.3 ps, hold 8.2 ps
   route: 0 violations after detailed routing
   final: SS setup 2.4 ps, hold 23.8 ps
   final: FF setup 167.8 ps, hold -0.4 ps
   FAIL  slack        setup/func/SS: -0.001702 ns, 1 of 9666 endpoints; hold/func/FF: -0.008806 ns, 30 endpoints
   FAIL  electrical   slew/func/SS: 18 pins over; worst output5880/A 0.1188 ns (at most 0.09)
   PASS  ir, drc, lvs, routing, grid, gatesim, equiv, rtl, crossings, clocks, corners, power

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup at SS (sign-off)
     - +10.7 ps
     - -1.7 ps
   * - Hold at FF (sign-off)
     - +2.0 ps
     - -8.8 ps
   * - Slew pins over 90 ps at SS
     - 35 (worst 140.9 ps)
     - 18 (worst 118.8 ps)
   * - IR drop, VSS
     - 0.81%
     - 0.66%
   * - gatesim
     - fail (assertion before reset)
     - pass, 24 of 24
   * - Cells placed and routed
     - 21,879
     - 22,298

Hold repair at global route reached +10 ps, and legalization and the
incremental route took 17 to 27 ps of it back on a few clock leaves. The
remaining misses are left to a post-route ECO round on the extracted
parasitics, which has not run here. The project's clock layer check finds
93.2% of the trunk wire on M5 and M6 and 18 trunk nets with short M3 or M4
pieces (longest 12.2 um).

The SRAMs' own Liberty power on the workload (3.03 mW for a 256x64, 3.00 mW
for the 256x32) already exceeds their budgets in the requirements (2.5 and
1.5 mW), so no power is added to them, and IR drop is judged at the Liberty
power.

Top
---

The top was placed against the slice's final views, with its scan chains
(13,308 flops on ``clk``, 118 on ``ring_clk``) stitched by location and the
slices' chains threaded through their own ports.

.. code-block:: text

   place: SS setup -61.2 ps hold 7.9 ps, FF setup 105.9 ps hold -17.4 ps
   place: 52548 cells, 75 SLVT (0.1%)
   cts: clk mean register clock arrival 552.4 ps
   cts: SS setup -115.7 ps hold 0.9 ps, FF setup 15.2 ps hold 2.4 ps, total negative slack -3631.6 ps

The top's clock tree puts 552 ps of insertion delay in front of its
registers, against 253 ps inside the slices, and its setup fell from -61.2 ps
at placement to -115.7 ps. The tree builder delays the register tree by about
265 ps to meet the slices' insertion delay, and the three ingress gated nets
of about 2,050 sinks each spread from 433 to 648 ps, so skew on ``clk`` is
433 ps and hold repair added 5,106 buffers. After the tree, 8,220 pins break
the slew limits, among them the slices' ``scan_in`` at 440 to 480 ps. The
worst setup paths run from ``scan_in[3]`` into the south-east slice
(-115.7 ps), from ``mask_valid`` to the mask segment registers (-100.7 ps)
and from ``rst_n`` to ``wt_ready`` (-21.1 ps). A trial global route of this
placement was still clearing overflow after 40 minutes and was stopped. The
top needs its own clock trunk with a branch for the slices, and buffering of
the scan and test nets, before it is routed.

A first ECO round (``make eco-slice``, ``flow/openroad/slice_eco.tcl``) then
ran on the routed slice with sign-off's parasitics. Inside its session,
repair reached +10.4 ps of setup at SS and +6.1 ps of hold at FF, with 39
slew buffers, 23 resized cells and 85 hold buffers, and the 309 touched nets
were routed again with no violation. Sign-off on that layout passed hold
(+6.7 ps at FF) but lost setup and slew in the re-route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO round
   * - Setup at SS
     - -1.7 ps, 1 endpoint
     - -31.8 ps, 7 endpoints
   * - Hold at FF
     - -8.8 ps, 30 endpoints
     - +6.7 ps
   * - Slew pins over 90 ps at SS
     - 18 (worst 118.8 ps)
     - 24 (worst 161.5 ps)

Slew repair drove a 41 um wire from a weak delay cell (HB1xp67), cells that
were only swapped to another threshold voltage were not held in place and
moved up to 6.8 um, and the repair was not checked again on the new wires.
The next round keeps the delay cells out of slew and setup repair, holds
every cell whose footprint is unchanged, and times the result on extracted
parasitics before it is accepted. Until then the final stage reads the
routed database, and the recorded sign-off run is the one before the ECO.

The pictures of the routed slice and of the top after its clock tree are
``runs/pictures/wcu_slice_final.png`` and ``runs/pictures/bowfin_wcu_cts.png``.

Not run
-------

The top was not routed, so it has no GDS, no whole sign-off run, no IR drop
and no clock layer report. Flat timing and the scan shift simulation of the
routed netlists did not run. The slice's build keys are stale after a
comment edit in its settings, so the next ``make`` rebuilds it.
