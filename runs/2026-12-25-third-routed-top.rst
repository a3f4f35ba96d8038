Third routed top
================

``make -j2 signoff`` in a fresh clone whose build folder began empty. The
slice's stages ran at commit 9008cb9 and the top's from its power grid on as
the flow changed below; every stage's key is the hash of its inputs, so each
result is that of commit 23e930d (the flow of commit 6579554 with a Makefile
change). Slice on 6 threads, top on 8 (``TOP_THREADS``). Both sign-off runs
ran whole with ``--record``, then the project's own checks.

The slice rebuilt from synthesis to the same netlist, abstract and timing
views as in the record Slice strap pitch (files equal; the GDS differs only in
its time stamps), and its sign-off run gives ``SIGNOFF PASS wcu_slice``, 27
passed.

Changes and their causes
------------------------

The whole sign-off run of the record Second routed top, its reports and a
static timing reading of that routed top gave these causes; each change went
into this run together:

- clocks (port skew 82.0 ps, clock slew 95.7 ps): the tree builder balanced
  each clock gate's subtree but not the gates against one another, and the
  fetch output gate's copies clocked their registers 40 to 75 ps before the
  others; it also divided each gate's registers into equal parts of their
  bounding box, so the fetch output registers strung along the channels got
  leaf nets up to 76 x 91 um. After the tree is legalized, a leaf net whose
  registers spread over more than 30 um is split, each part with a copy of
  the leaf buffer at its centre (at most 20 loads on the net above), and a
  gate whose registers come more than 15 ps before the constraints' mean
  arrival gets BUFx4 cells at its clock input.
- clocks and scan (slice pins 187 to 256 ps against a 204 ps target on the
  signed-off slice): each slice clock pin is measured after its tap is
  chosen; an early pin gets a BUFx4 ahead of its buffer and a late one moves
  to the tap whose estimate is earlier by the lateness.
- slack in function (scan_out 40.7 ps short at the clock tree stage): the
  signed-off slice's chain end reaches its scan_out pin 505 ps after its
  clock pin. The clk chains' scan outputs pass an AND2 with scan_en, so that
  they are constant in function, as the RTL ties them, and timed in shift at
  10 ns.
- slack (setup -5.9 ps, u_mask.inflight_buf to the mask FIFO): repair_design
  strung the 131 mask FIFO select loads into two chains of about fifteen
  BUFx12f, which read -125.1 ps at SS on global-route parasitics in a first
  attempt of this run. Nets of over 100 loads are now split by location
  before design repair, as those of over 1,000 were.
- electrical (778 slew pins): sign-off's extraction read 1.47 times the
  global-route slew on the worst crossing, so drivers of pins over 62 ps on
  global-route parasitics take a strong size, in two rounds (a third round
  stopped OpenSTA on an assertion in a first attempt of this run).
- slack (hold -23.1 ps at FF, 38 endpoints): those misses showed only on
  global-route parasitics. They are listed there and mended on placement
  estimates with HB1xp67 cells by what each lacks, before a last global route.
- ir (2.54% at the descriptor SRAM): the SRAMs' grid adds M5 straps across
  their M4 rails and M6 straps under the M7 straps.
- levels: the top is built on the signed-off slice.

Tried and dropped: ``repair_clock_nets -max_wire_length 60`` at the clock tree
stage, against the register tree's 135 um net below; on the placed top of
this run it read -110.4 ps of setup at SS after the tree's repair (-11.3 ps
without), so it is not in the flow.

Stages
------

.. code-block:: text

   synth: build/bowfin_wcu 37148 cells (35534 without buffers and ties), 13527 flops, 7 macros, 0 SLVT
   place: SS setup 21.4 ps hold 9.4 ps, FF setup 128.4 ps hold -14.7 ps, total negative slack 0.0 ps
   place: 49331 cells, 1218 SLVT (2.5%)
   cts: 26 leaf nets wider than 30.0 um split, 69 leaf buffer copies
   cts: round 0: u_slice0 clock pin at 217.2 ps against 203.8 ps   (u_slice1 256.0, u_slice2 187.0, u_slice3 256.1)
   cts: u_slice0 clock pin at 215.9 ps   (u_slice1 216.9, u_slice2 216.4, u_slice3 217.2)
   cts: 0 clock buffers ahead of early clock gates
   cts: SS setup -11.3 ps hold 10.1 ps, FF setup 141.1 ps hold 2.8 ps, total negative slack -38.7 ps
   route: global: SS setup -36.8 ps hold -31.4 ps, FF setup 119.8 ps hold -47.4 ps, total negative slack -292.8 ps
   route: round 1: 790 buffers and inverters upsized for slew over 62 ps, 3478 other drivers of slow pins left
   route: round 2: 238 buffers and inverters upsized for slew over 62 ps, 3746 other drivers of slow pins left
   route: 627 delay cells at 388 hold endpoints under 8 ps, 13 short of their need
   route: final: SS setup -34.2 ps hold 11.2 ps, FF setup 125.2 ps hold -9.3 ps, total negative slack -161.0 ps
   route: 144 violations after detailed routing
   final: SS setup -12.1 ps hold 12.6 ps, FF setup 140.4 ps hold -20.3 ps, total negative slack -37.2 ps

Global route had no overflow. Global-route hold moved between -2.1 and
-72.2 ps at FF from one global route to the next, as the clock nets were
routed anew. Detailed routing took 1 h 47 min at a peak of 28.2 GB and left
144 violations (18,383 after the first sweep, 159 at the twentieth), all
along the slices' east and west edges and in the M6 blockage over them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS wcu_slice: 27 passed
   bowfin_wcu: FAIL
   setup/func/SS: -0.01336 ns, scan_in[1] to u_slice1/scan_in; 4 of 29739 endpoints miss
   hold/func/FF: -0.01909 ns, g_port[0].u_port.cmd_weights[326]$_DFF_P_/QN to beat_data[1862]$_DFF_P_/D; 55 of 29709 endpoints miss
   port_skew/func/SS/clk: 0.06836 ns (at most 0.04715), fetch_rsp_data[233]$_DFF_P_/CLK at 0.4967, mean 0.4283; 9 of 3422 port registers over
   slew/func/TT (clocks): 163.14 ps (at most 60), g_port[0].u_port.beat_valid$_DFF_P_/CLK; 108 of 13527 pins over
   slew/func/SS: 751 pins over; worst _42836_/B 0.1899 ns (at most 0.09), clkbuf_leaf_71_clk_regs/A 0.1851 ns
   drop/VDD: 2.4086 % (at most 1.8), 16.9 mV at u_slice0 (75.354, 142.137)
   drop/VSS: 2.0221 % (at most 1.8), 14.2 mV at u_desc.u_sram.u_ram (174.42, 86.16)
   structure loop: 4 combinational loops (output3461, scan_out_0_hold, ...); drivers: scan_out[0] to scan_out[3]
   rtl registers: 827 of 13514 registers' next states differ from the RTL; macros: 20 of 2643 inputs
   drc gds/cells: wcu_slice is not drawn as in its library; M4.W.3 5538, M4.S.1 1374, M4.AUX.3 264, M4.S.2 6
   lvs run: the connections were not traced, since the cells differ
   routing shorts: 26 (VDD or VSS to signal nets on M6 and V6 at the slices' edges)
   levels: build/signoff/wcu_slice/report.json says PASS (its pending row had stayed; removed since)
   power: 127.5 mW on the workload at TT

Passing: lock, design, bench, coverage, mutants, gatesim, size, crossings,
placement, macros, grid, power, corners, parasitics, sdc, constrained,
exceptions, goals. The hold at FF is 4 ps better than in the record Second
routed top and setup at SS is limited by the scan input budget into the
slices, no longer by the mask FIFO; port skew fell from 82.0 to 68.4 ps (now
late registers) and the descriptor SRAM no longer gives the worst VDD drop.
Clock slew, DRC, LVS, routing, structure, equiv and rtl are worse.

Causes found and not found:

- structure, equiv and (in part) rtl: the scan output AND (above) left each
  slice's chain end on a net named after the port, which the netlist writer
  joins to the port. The flow now keeps the port on its own net (commit
  64b83ba, checked on the global placement stage only). Whether all of the
  827 register differences follow from those loops is not known.
- drc and lvs: the top GDS's wcu_slice cell differs from the slice's GDS, and
  the M4 markers lie in the top cell along the slices' pin edges. The record
  Second routed top passed both with the previous slice; its GDS was streamed
  by the recipe's commands by hand. Not yet found.
- routing: every violation lies at a slice's east or west edge; not yet
  found whether the signed-off slice's abstract or this run's routing brings
  them.
- clocks: the tree builder's register tree runs a level-3 net 135 um along
  the spine (clknet_3_2_0_clk_regs), whose far buffers see 185 ps of slew.

Own checks
----------

.. code-block:: text

   own checks of the slice: FAIL ( utilization-check clock-layers-slice )   (as before: 55.29%, 88.7% / 22 nets)
   scan shift: PASS (6 chains, 32147 of 32147 scan flops, 32419 cycles)
   slvt share: PASS (bowfin_wcu: 5.4% SLVT of 60350 cells, limit 35%)
   top channels: PASS (widest plain channel 1.10 um, limit 10 um)
   clock layers: FAIL (118 nets) (89.8% of the wire of 339 nets above the leaf level on M6 M7)
   flat timing: FAIL (ss func, ss shift, ff func, ff shift): 8 nets without parasitics, first output3461/Y
   clock skew: FAIL (could not read): the flat sessions left no latency table
   ir sum: FAIL (VDD) 0.239 + 2.409 = 2.647% (limit 2.5%); VSS 0.253 + 2.022 = 2.275%

Layout
------

.. image:: pictures/bowfin_wcu_final.png

The routed top of this run (348.84 x 204.39 um), drawn from its final DEF by
scripts/layout_picture.py: macros in blue, flops and clock gates in red,
other cells in green.
