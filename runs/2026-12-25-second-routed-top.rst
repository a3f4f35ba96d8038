Second routed top
=================

Flow of commit 061aad0 for the top, RTL of commit 8e5731f, on the slice
views of the record Routed top (M5 straps at a 5.4 um pitch). The top was
built from synthesis with ``make global-route-top THREADS=8``, ``make
route-top THREADS=8`` and ``make final-top THREADS=8``, then ``signoff run
signoff/bowfin_wcu.toml --record --out build/signoff/top-second`` was run
whole, and the project's own checks of the top ran on that run's parasitics
with the slice's sign-off run of the record Routed top.

Changes and their causes
------------------------

The whole sign-off run of the record Routed top and the reports that it left
gave these causes, and each change went into this run together:

- rtl: synthesis widened the scoreboard's 256 x 4 tag array into two 512-bit
  words and named the flops after the wrong RTL bits (``tag[1][0]`` held line
  128). The coarse steps now run one by one with ``memory -nowiden``. A copy
  of the old routed top with only those 1,024 flops renamed passed the rtl
  check (13,455 registers and 2,643 slice inputs equal).
- The four slices' port registers had been merged into one set that drove all
  four slices across the die. They now carry ``keep`` (93 more flops, 13,527).
- drc: pdngen's V6 arrays in the core grid's rail-to-strap stacks stood 34 nm
  apart (26,306 V6.S.1-2-3 markers). Those stacks and the SRAM stacks get a
  78 nm cut pitch.
- slack in shift: slew repair at placement built a chain of 15 HB1xp67
  repeaters on ``rst_n``. Placement's repair now keeps the weak and delay
  cells out, as the later stages did.
- slack: setup fell by 28 to 38 ps from the placement estimates to global
  route, where repair still runs on those estimates. Repair now keeps a
  setup margin of 20 ps. A hold margin of 20 ps was tried at the clock tree
  too; it took 18,000 endpoints into hold repair, whose buffers could not be
  legalized beside the ingress registers (DPL-0036), so the hold margin
  stays at 5 ps.
- electrical: nets that cross a slice run on M7 with no room for a repeater,
  and an 80 um crossing carried 34.9 fF behind a BUFx3 (243 ps of slew). After
  global route, each buffer or inverter that drives a pin over the slew limit
  on global-route parasitics takes BUFx12f or INVx8, then legalization and a
  new global route.
- hold: a new stage between routing and the final views extracts the routed
  database and puts delay cells (HB1xp67) beside each hold miss, up to four
  in series while setup at SS keeps its margin, and routes only their nets
  again.
- macros: the final database is read again from the final DEF with the
  slice's hand-off abstract, since the routing copy leaves out its M6
  obstruction (which the power grid stage puts back as a routing blockage).
- crossings: the configuration lists the ring handshake's synchronizers, its
  qualified request and response, and the two resets.

Moving each far leaf clock buffer to its registers after the tree was tried
as well, against the 177 ps clock slew at the leaves whose buffers stood in
the channels. It moved 64 buffers by up to 106 um and was taken out again
with the hold margin above, since it was not judged on its own.

Stages
------

.. code-block:: text

   synth: build/bowfin_wcu 37148 cells (35534 without buffers and ties), 13527 flops, 7 macros, 0 SLVT
   place: SS setup 12.1 ps hold 10.6 ps, FF setup 186.0 ps hold -15.1 ps, total negative slack 0.0 ps
   place: 49526 cells, 1377 SLVT (2.8%)
   cts: u_slice0 clock pin at 279.3 ps      (pin target 274.9 ps)
   cts: u_slice1 clock pin at 316.9 ps
   cts: u_slice2 clock pin at 248.7 ps
   cts: u_slice3 clock pin at 316.9 ps
   cts: SS setup -8.6 ps hold 5.8 ps, FF setup 142.1 ps hold 3.6 ps, total negative slack -10.6 ps
   route: global: SS setup -33.6 ps hold 3.5 ps, FF setup 140.5 ps hold -9.0 ps, total negative slack -709.1 ps
   route: after repair: SS setup -21.3 ps hold -13.6 ps, FF setup 150.4 ps hold -15.0 ps, total negative slack -306.4 ps
   route: 76 buffers and inverters upsized for slew, 96 other drivers of slow pins left
   route: after upsizing: SS setup -19.4 ps hold -15.6 ps, FF setup 150.8 ps hold -23.0 ps, total negative slack -232.4 ps
   route: 1 violations after detailed routing
   eco: before: SS setup -5.9 ps hold -29.8 ps, FF setup 159.3 ps hold -24.5 ps, total negative slack -10.8 ps
   eco: 97 delay cells at 82 endpoints, 82 at or above zero, 0 left
   eco: after insertion: SS setup -5.9 ps hold 3.7 ps, FF setup 159.3 ps hold 0.0 ps, total negative slack -10.8 ps
   eco: 179 nets to route again

Global route had no overflow (25.1% of the routing resources in use, M7
26.0%). Detailed routing converged in 24 iterations to one M3 spacing
violation between VSS and a signal net at (185.6, 76.7 um), where the
previous run had left 22. It took 1 h 47 min at a peak of 28.8 GB.

The hold ECO stage then stopped: its detailed routing reached the second
iteration (704 violations after the first sweep of 21 minutes, 636 after the
next) and ended on ``[ERROR DRT-1231] Pin u_ingress.port_data\[570\]$_DFF_P_/SE
does not have access point``, a scan enable pin on a net that the ECO had not
touched. The stage went out of the chain again, and the final views were
written from the routed database. Because the slice's settings had changed
in the meantime (record Slice strap pitch), which every top stage's key
includes, the final stage was run by its recipe's commands with the slice
views of this run instead of through make.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN bowfin_wcu (not signed off): 23 passed; open: routing, ir, slack, clocks, electrical, levels
   setup/func/SS: -0.005926 ns, u_mask.inflight_buf$_DFF_P_/QN to u_mask.g_fifo[1].held_word[122]$_DFF_P_/D; 2 of 29739 endpoints miss
   hold/func/FF: -0.023065 ns, fetch_rsp_data[224]$_DFF_P_/QN to u_mask.g_fifo[0].held_word[90]$_DFF_P_/SI; 38 of 29709 endpoints miss
   slew/func/SS: 778 pins over; worst wire21476/A 0.2261 ns (at most 0.09)
   drop/VDD: 2.5377 % (at most 1.8), 17.8 mV at u_desc.u_sram.u_ram (174.42, 86.544)
   port_skew/func/SS/clk: 0.082008 ns (at most 0.04715), fetch_rsp_data[565]$_DFF_P_/CLK at 0.407, mean 0.489
   slew/func/TT: 95.693 ps (at most 60), u_mask.hist_data[81]$_DFF_P_/CLK; 73 of 13527 pins over
   rules/Metal_Spacing/M3: 1, VSS and net13654 at 185.625 76.704 um
   levels: build/signoff/wcu_slice/report.json says OPEN

rtl, crossings, macros, drc and lvs, which failed in the record Routed top,
pass. Each open item stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top
     - This run
   * - Verdict
     - FAIL, 18 passed
     - OPEN, 23 passed
   * - Setup at SS (func)
     - -35.7 ps, 53 endpoints
     - -5.9 ps, 2 endpoints
   * - Setup at SS (shift)
     - -30.6 ps
     - passes
   * - Hold at FF
     - -21.6 ps, 110 endpoints
     - -23.1 ps, 38 endpoints
   * - Data slew over 90 ps at SS
     - 1,827 pins, worst 243 ps
     - 778 pins, worst 226 ps
   * - Clock slew at TT
     - 177.0 ps, 136 pins
     - 95.7 ps, 73 pins
   * - Port skew at SS
     - 65.1 ps
     - 82.0 ps
   * - Static drop VDD / VSS
     - 2.47% / 2.26%
     - 2.54% / 2.31%
   * - Router violations
     - 22 (6 shorts)
     - 1 (no short)
   * - DRC
     - 26,306 V6.S.1-2-3
     - passes
   * - Cells placed and routed
     - 70,512
     - 60,069
   * - Power at TT
     - 127.8 mW
     - 126.5 mW

Own checks of the top: scan shift PASS (32,147 of 32,147 flops in 6 chains,
32,419 cycles), SLVT PASS (5.9% of 60,069 cells), plain channels PASS (1.10
um), clock layers FAIL (88.0% of the trunk wire of 287 nets on M6 and M7, 107
nets with lower pieces, the longest 15.1 um). Flat timing (``make flat-timing``, with the
slice's run of the record Routed top) fails: SS func -5.9 / -29.8 ps, SS
shift +107.1 / -29.8 ps, FF func +155.9 / -23.1 ps, FF shift +261.8 /
-23.1 ps (setup / hold), with the 1,571 clock dummy loads without an output
net left out of the annotation and 130 clock gates held open by SE in shift.
The skew check fails: mean insertion 488.5 ps at SS over 32,057 registers,
and the port registers spread over 152.3 ps and each slice's over 71.5 to
103.8 ps at SS against +/-47 ps. The added IR check fails: 0.754% + 2.538% =
3.29% on VDD and 0.811% + 2.310% = 3.12% on VSS against 2.5% (with the
signed-off slice's 0.239% the VDD sum would be 2.78%).

Still open
----------

The port skew grew, since the fetch output registers' gated branches reach
them 82 ps before the mean. The descriptor SRAM's drop needs more cuts
between its M4 rails and the M7 straps (M5 and M6 straps over it), and the
slices' drop is that of their whole current injected at their centres on the
M6 pins, which the M7 straps over the slices, crowded by the ingress pins,
cannot reach closer. The hold ECO must also unroute the nets that the router
reports without an access point (DRT-1231), as the sign-off tool's notes
advise. The top is to be rebuilt on the signed-off slice.
