Parallel make run
=================

``make -j2 signoff`` from a clean checkout stopped in the top's power grid
stage, which read the slice's abstract before the slice's view stage had
written it. Commit ec2dbcc makes the top's power grid stage wait for the
stage that writes the chosen slice views (``views-slice`` for the routed
slice) and the top's clock tree stage for ``views-slice``, whose clock
insertion delay it reads. This record is run P: ``make -j2 signoff`` on
commit ec2dbcc in a checkout whose build folder began empty, on 11 threads
for the top and 6 for the slice, from 17:05 UTC until it was stopped at
23:27 in the top's post-route ECO, and run Q: the same command resumed in a
new checkout from run P's build folder, through the top's post-route ECO,
final stage, both levels' sign-off runs and the own checks.

The order of the stages
-----------------------

With two jobs the slice's stages ran beside the top's synthesis, and the
top's power grid stage started only after the slice's three timing views:

.. code-block:: text

   synth-slice: running
   synth-top: running
   ...
   views-slice: running
   views: slow view written
   views: abstract written, mean register clock arrival 223.1 ps
   views: fast view written
   views: typical view written
   pdn-top: running

The slice's whole sign-off run then ran beside the top's stages, as the
make target intends.

The slice
---------

The slice was built from synthesis to its views in 1 hour 19 minutes
(detailed routing 40 minutes, the post-route ECO 30 minutes):

.. code-block:: text

   synth: build/wcu_slice 14893 cells (13827 without buffers and ties), 4657 flops, 5 macros, 0 SLVT
   place: worst slack 128.5 ps, total negative slack 0.0 ps, hold 11.1 ps
   cts: SS setup -6.7 ps, hold 26.9 ps
   cts: FF setup 162.0 ps, hold 7.8 ps
   route: after repair, SS setup 3.7 ps, hold 29.1 ps
   route: 0 violations after detailed routing
   final: SS setup 5.3 ps, hold 25.8 ps
   final: FF setup 156.4 ps, hold 3.7 ps
   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its sign-off figures in ``runs/signoff.csv`` came out equal to those
recorded before, which the record Exact wait flag took from the slice of
the record Write credit run.

The top
-------

The top's stages ran on the same inputs as run O3 of the record Exact wait
flag (the make files are no stage's input), and each stage's figures up to
detailed routing equal run O3's:

.. code-block:: text

   synth: build/bowfin_wcu 40286 cells (38490 without buffers and ties), 13828 flops, 7 macros, 0 SLVT
   cts: 10 clock buffers without a load taken out
   cts: SS setup -12.4 ps hold 15.0 ps, FF setup 210.9 ps hold 1.3 ps, total negative slack -12.6 ps
   route: final: SS setup -41.3 ps hold 9.2 ps, FF setup 208.1 ps hold -4.0 ps, total negative slack -378.9 ps
   [INFO DRT-0199]   Number of violations = 24485.
   [INFO DRT-0199]   Number of violations = 5865.
   [INFO DRT-0199]   Number of violations = 4845.
   [INFO DRT-0199]   Number of violations = 1052.
   [INFO DRT-0199]   Number of violations = 725.
   [INFO DRT-0199]   Number of violations = 574.
   route: 574 violations after the first detailed routing

.. image:: pictures/bowfin_wcu_parallel_make_p.png
   :alt: Run P's top after detailed routing

Run P's top after detailed routing (``5_route.odb``, drawn by
``scripts/layout_picture.py`` from its DEF): the four slices and the SRAMs
in blue, flops and clock gates in red, other cells in green.

Detailed routing took 1 hour 43 minutes (peak 30.9 GB). The top's stages
from the power grid to detailed routing ran from 18:24 to 21:03.

The slice's post-route ECO stopped, as the README's known weaknesses give
for that ECO, and the routed slice went on to the final stage:

.. code-block:: text

   eco-slice: the ECO stopped (see build/wcu_slice/5_eco.log); the routed database stands

The post-route ECO and the stop
-------------------------------

The top's post-route ECO (``hold-top``) began at 21:03. Its figures before
routing equal run O3's:

.. code-block:: text

   eco: after slew repair: SS setup -24.5 ps hold -5.7 ps, FF setup 201.0 ps hold -10.6 ps, total negative slack -72.7 ps

Its router reached 4,873 violations at 23:15, at the end of the router
session's fourth iteration (iteration 3; run Q below repeats the session's
figures iteration by iteration), with a peak of 32.7 GB. Run P was stopped
at 23:27 UTC in the next iteration, since the top's final stage, sign-off (about 21
minutes) and own checks could not end within the session's time. So run P
has no final database, GDS, top sign-off or own checks; the top is neither
closed nor signed off. Run O3's ECO, on the same inputs, ended its router
session with 4,147 violations.

What run P shows: the two levels' stages run side by side under
``make -j2`` without a stage reading a view before it is written, and the
slice's stages and sign-off repeat. Whether ``make -j2 signoff`` exits
with the top's sign-off recorded was not shown by this run.

CI passed on commit ec2dbcc (``.ci/run`` with an empty home folder, 13
minutes 33 seconds, beside the slice's stages).

Run Q: the resumed run to sign-off
----------------------------------

Run Q is ``make -j2 signoff`` on commit a45252c (whose changes from ec2dbcc
are records and the README only) in a new checkout, started at 00:20 UTC on
2026-12-29 with run P's build folder in place. Every stage up to the top's
detailed routing found its key equal to the hash of its inputs' content and
was not run again; the top's post-route ECO, its final stage, both levels'
whole sign-off runs and the own checks ran:

.. code-block:: text

   views-slice: up to date
   ...
   route-top: up to date
   hold-top: running
   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's sign-off ran beside the ECO (00:20 to 00:30) and its figures
in ``runs/signoff.csv`` came out equal to those recorded before.

The top's post-route ECO ran from 00:20 to 04:00 (its router session 2
hours 29 minutes, peak 32.8 GB), with the same figures before routing as
runs O3 and P. Its router's nine iterations went 23,957, 7,451, 5,500,
4,873, 4,456, 4,330, 4,247, 4,157 and 4,147 violations, as in run O3:

.. code-block:: text

   eco: after insertion: SS setup -24.5 ps hold 15.9 ps, FF setup 201.0 ps hold 2.5 ps, total negative slack -72.7 ps
   eco: 2053 nets to route again
   eco: 574 violations left by detailed routing, 235 of their nets to route again
   eco: 4147 violations after detailed routing
   eco: database written
   final: SS setup -1282.1 ps hold -254.6 ps, FF setup -988.2 ps hold -243.9 ps, total negative slack -5756.5 ps
   final: GDS build/bowfin_wcu/final.gds

Of the router's 4,147 violations, 4,098 lie in one window of the north
port band, x 290 to 320 um and y 180 to 205 um, over the input buffers of
``wt_data`` and the ingress port registers (counted from
``reports/5_hold_drc.rpt``); 560 of detailed routing's 574 lay there too.
Why the ECO's routing there went from 574 to 4,147 was not traced: the
ECO puts delay cells and repeaters into that band, and its router
session of nine iterations did not bring the count down below the count
that detailed routing left.

The top's whole sign-off ran from 04:03 to 04:37:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 726 pins over; worst input1016/A 1.87 ns (at most 0.09), input1036/A 1.845 ns (at most 0.09)
   FAIL  slack        33 of 42 items passed
           fail setup/func/SS: -1.3018 ns (at least 0), wt_data[1754] to u_ingress.port_data[1754]$_DFF_P_/D; 19 of 30445 endpoints miss, by 6.079 ns in all
           fail hold/func/SS: -0.25149 ns (at least 0), u_ingress.port_data[1677]$_DFF_P_/QN to u_ingress.skid_data[1677]$_DFF_P_/D; 319 of 30419 endpoints miss, by 50.28 ns in all
           fail hold/func/FF: -0.24091 ns (at least 0), u_ingress.port_data[1677]$_DFF_P_/QN to u_ingress.skid_data[1677]$_DFF_P_/D; 524 of 30419 endpoints miss, by 64.9 ns in all
   FAIL  lvs          6 of 7 items passed
           fail shorts: 63 shorts: VDD to VSS to _00005__split_25 to _00005__split_26, wt_data[1629] to wt_data[1673], ...
   FAIL  routing      4 of 37 items passed
   FAIL  drc          3 of 18 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.29898 ns (at most 0.04715), u_ingress.port_data[630]$_DFF_P_/CLK at 0.8364, mean 0.5375; 258 of 3457 port registers over
   SIGNOFF FAIL bowfin_wcu (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's routing check found 4,178 violations (1,413 shorts), 4,101 of
them in the same window; the deck's 466 markers of the 15 failing rules
all lie at x 298 to 318 um, y 190 to 205 um, on the 147 of 735 windows that
it ran on. The ten worst slew pins are all input buffers (each behind a
repeater of the ECO from its input port) and input delay cells at x 279 to
329 um, y 187 to 202 um (placements read from ``final.def``); the ingress leaf clock buffers there have slews up to 705
ps (``clkbuf_leaf_34_clk``), which sets the port skew. The failing slack,
slew, port skew, LVS, DRC and routing items each have a row in
``signoff/pending`` with these figures; the rows were written after run Q,
so run Q's verdict is FAIL, not OPEN.

.. image:: pictures/bowfin_wcu_parallel_make_q.png
   :alt: Run Q's top after the post-route ECO

Run Q's top after the post-route ECO (``final.def``, drawn by
``scripts/layout_picture.py``): the four slices and the SRAMs in blue,
flops and clock gates in red, other cells in green. The window of the
violations is in the north band, about 290 to 320 um from the west edge.

The own checks ran from 04:37 to 04:57. Of the slice's, scan shift
(4,657 of 4,657 flops), the SLVT share (0.5% of 22,845 cells) and the
floorplan check pass, and the clock layer check fails as before (21 of 86
trunk nets with pieces below M5 and M6). Of the top's, the four-state
simulation, scan shift (6 chains, 32,448 of 32,448 flops), the SLVT share
(5.6% of 67,344 cells), channels (widest 1.10 um) and the IR sum (VDD
0.215% + 1.765% = 1.980% against 2.5%) pass; the clock layer check fails
(179 of 761 trunk nets), and flat timing ran through all four corner and
mode pairs and fails with the sign-off misses:

.. code-block:: text

   corner mode       setup ps      hold ps
   ss     func        -1295.4       -251.5
   ss     shift          57.8       -251.5
   ff     func         -973.6       -240.9
   ff     shift         246.3       -240.9
   flat timing: FAIL (ss func, ss shift, ff func, ff shift) (worst setup -1295.4 ps, hold -251.5 ps)
   clock skew: FAIL (FF func clk ports, FF func clk u_slice0, FF func clk u_slice1, SS func clk ports, SS func clk u_slice0, SS func clk u_slice1, SS func clk u_slice2, SS func clk u_slice3) (worst port register 314.0 ps from its group's mean)

The worst registers of the skew check's ``u_slice1`` group (the top's
``beat_data[1169]``, 828.0 ps at SS against a mean of 514.0 ps) and their
leaf clock buffers lie in the same window.

``make -j2 signoff`` then ended with ``make: *** [Makefile:57: signoff]
Error 1``, that is exit status 2, at 04:57 UTC: both levels' sign-offs
were recorded in ``runs/signoff.csv``, and the command's status is nonzero
because the top's sign-off and own checks fail. The top's rows of
``runs/signoff.csv`` came out equal to those committed with the record
Exact wait flag.

What run Q shows: ``make -j2 signoff`` runs to the end on this flow,
records both levels' sign-off figures, and fails on the top's layout, not
on the order of its stages. The top of the current RTL is not closed.

CI passed on commit 7bd309c, which adds run Q's record and pending rows
(``.ci/run`` with an empty home folder, 13 minutes 36 seconds).
