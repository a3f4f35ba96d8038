Parallel make run
=================

``make -j2 signoff`` from a clean checkout stopped in the top's power grid
stage, which read the slice's abstract before the slice's view stage had
written it. Commit ec2dbcc makes the top's power grid stage wait for the
stage that writes the chosen slice views (``views-slice`` for the routed
slice) and the top's clock tree stage for ``views-slice``, whose clock
insertion delay it reads. This record is run P: ``make -j2 signoff`` on
commit ec2dbcc in a checkout whose build folder began empty, on 11 threads
for the top and 6 for the slice, from 17:05 UTC until it was stopped at 23:27 in the top's post-route ECO.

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

Its router session's first iteration ended at 23:15 with 4,873 violations
(15 minutes 43 seconds, peak 32.7 GB). Run P was stopped at 23:27 UTC in
the next iteration, since the top's final stage, sign-off (about 21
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
