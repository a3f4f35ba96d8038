Sixth routed top
================

``make -j2 signoff`` in the release clone, on the build folder of the record
Fifth routed top. The slice's stages were up to date and its whole sign-off
run ran again. The top ran again from scan insertion, since the procedures
that its stages share changed, and its flow is that of commit 9ee1208 on the
RTL of commit 8e5731f. Slice on 6 threads, top on 8.

The run was started four times:

1. On commit 6b1f7b4 (the clock tree of commit 28cbf52 and the split global
   route). Its global route ended with 20 overflows at slice 0's east edge,
   the same as the trial on that tree in the record Fifth routed top, and it
   was stopped in detailed routing to take in commit 9ee1208.
2. On commit 9ee1208, from scan insertion. The global route ended without
   overflow. Detailed routing on 8 threads fell to 77 violations by iteration
   11 and was then killed by the kernel's OOM killer, at 46.7 GiB resident,
   while a 4-thread analysis session ran beside it.
3. Detailed routing again from the same global route, alone on the machine,
   with ``TOP_THREADS=6`` on make's command line. It gave the same violation
   counts as the run on 8 threads and was killed the same way after
   iteration 11, at 46.7 GiB resident.
4. Detailed routing on 8 threads once more, on commit bdf3d13 (branch
   ``sixth-route``, commit 9ee1208 with only the top's detailed routing
   stopped after iteration 11). It again left 77 violations after iteration
   11 and was killed the same way before it wrote its violation report or
   its database. The cap was reverted on main (commit 3a7aba0).

No top of this run reached its final stage, GDS or sign-off.

Changes and their causes
------------------------

- routing and lvs (31 global-route overflows and 7 supply shorts at slice
  0's east edge in the record Fourth routed top, 20 overflows in the trial on
  the tree of commit 28cbf52): design repair places repeaters along a net's
  Steiner tree, also over the slices (5,951 cells at placement), and
  legalization took them to the nearest free site, mostly the column channels
  beside the slices. Those channels are 8 um wide between a slice and the
  staging SRAMs. At y 142 um, the four global-route columns at slice 0's east
  edge (x 149.3 to 152.2 um) carried 128 vertical wires on M3, M5 and M7 and
  the nets turned on the blocked M6 over the slice. Commit 9ee1208 moves each
  such cell to the nearer of the slice's north and south edges before each
  legalization after repair, where its net crosses the slice on M7. A global
  route of the placed top without a clock tree then carried 27 wires in those
  columns.

Stages
------

.. code-block:: text

   place: design repair: 5951 cells moved off the slices
   place: SS setup 19.7 ps hold 9.4 ps, FF setup 210.0 ps hold -14.7 ps, total negative slack 0.0 ps
   place: 49331 cells, 1208 SLVT (2.4%)
   cts: 132 clock gate copies
   cts: port registers' mean clock arrival 565.2 ps, all registers' 567.0 ps
   cts: u_slice0 clock pin at 324.8 ps   (u_slice1 345.7, u_slice2 325.3, u_slice3 345.2; target 337.6 ps)
   cts: 1915 cells moved off the slices
   cts: clk port registers 3334, 0 over 47.2 ps from the mean of 565.7 ps, on average +1.6 ps, worst +28.6 ps at fetch_rsp_data[1]
   cts: SS setup 15.2 ps hold 13.9 ps, FF setup 198.8 ps hold 3.5 ps, total negative slack 0.0 ps
   route: global: SS setup -20.3 ps hold -6.7 ps, FF setup 171.7 ps hold -15.1 ps, total negative slack -130.1 ps
   route: 1812 cells moved off the slices
   route: after repair: SS setup -13.4 ps hold 9.7 ps, FF setup 170.7 ps hold -11.9 ps, total negative slack -96.2 ps
   route: round 1: 1031 drivers upsized for slew over 62 ps, 2011 other drivers of slow pins left
   route: round 2: 171 drivers upsized for slew over 62 ps, 2380 other drivers of slow pins left
   route: 700 delay cells at 243 hold endpoints under 20 ps, 0 short of their need   (under zero, see below)
   route: final: SS setup -19.2 ps hold 11.9 ps, FF setup 173.7 ps hold -2.3 ps, total negative slack -137.1 ps
   global route: 0 overflows in all six routes of the stage (20 on the same tree without commit 9ee1208)

The clock stage kept every port register inside the skew limit at its
estimate. The global-route stage's worst setup path runs from
``check_line[0]`` in the south column to ``bank_op[3]`` in the spine, some
110 um west, through eight BUFx2 repeaters (about 210 ps). Its slow pins
are led by the HB4 input delay cells (189 of 438 at SS over 90 ps, up to
180 ps) and the hold repair's delay cells (138).

Detailed routing
----------------

Violations after each iteration, the same on 8 and on 6 threads (the count
after iteration 1 is kept only from the run on 6 threads):

.. code-block:: text

   22895 6868 5731 816 395 272 166 134 124 100 77 77

Iterations 0 to 3 took 22, 27, 14 and 10 minutes on 8 threads (36, 53, 18
and 12 on 6), the later ones about 2 minutes each, at 26 to 29 GB. The
router's own report after iteration 10:

.. code-block:: text

   Viol/Layer          M2     M3
   Metal Spacing        0     23
   Recheck              2      1
   Short                0     51

After iteration 11 the process grew from 28 GB to 43 GB in five minutes
(one sample a minute) and the OOM killer stopped it at 49.0 GB resident
(46.7 GiB), in all three runs. With iterations up to 24 the next would
have been the first on the router's stubborn tiles. The run capped with
``-droute_end_iter 12`` grew the same way (27.9 GB at 02:05, 43.4 GB at
02:10), which was first read as growth after the last iteration. A later
test on the routed slice showed that the router runs the iteration that
``-droute_end_iter`` names as well (with 1 it ran iterations 0 and 1), so
the capped run also entered iteration 12, the first on stubborn tiles
(record Seventh routed top). The second routed top's
detailed routing had passed the same point (29 violations) at 23 GB. The
router writes its violation report only at its end, so the 77 were not
located. Memory samples of the capped run:

.. code-block:: text

   02:05 27.9 GB   02:06 29.0   02:07 30.5   02:08 33.4   02:09 39.3   02:10 43.4   02:11 killed

Hold listing
------------

The hold step's message says "under 20 ps", but the listing had only taken
endpoints under zero: the hold procedures gave ``find_timing_paths`` its
``-slack_max`` through ``sta::time_ui_sta``, which the command converts
again, so it read 2e-11 ps. On the slice's clock tree database,
``-slack_max 20`` lists 2,897 endpoints and the converted value 672, the
same as ``-slack_max 0``. On this run's sized global route, 14,916 endpoints
are under 20 ps at hold, 1,316 under 8 ps and 243 under zero. The same
procedure read each path's slack while it still held the others' path
objects, which the slack query freed; that is the segmentation fault in
``sta::Path::vertex`` that split the global-route stage in two (record
Fifth routed top) and stopped a trial below. Commits 18ba283 and be4b4dd
read the endpoints one by one from ``sta::endpoints`` and list those under
zero on purpose, so the hold steps insert what they did before.

Delay cell trial
----------------

In a scratch build folder (4 threads), the top's stages from placement ran
again on this run's global placement with the input delay cells beside
their loads and every delay cell moved to its loads before legalization
(commit d19d671):

.. code-block:: text

   place: 2195 input delay cells HB4xp67_ASAP7_75t_L beside their loads
   place: SS setup 20.9 ps hold 9.4 ps, FF setup 209.7 ps hold -14.7 ps, total negative slack 0.0 ps
   cts: SS setup 14.5 ps hold 15.1 ps, FF setup 197.2 ps hold 3.5 ps, total negative slack 0.0 ps
   route: round 1: 1010 drivers upsized for slew over 62 ps, 148 other drivers of slow pins left
   route: round 2: 186 drivers upsized for slew over 62 ps, 211 other drivers of slow pins left
   route: after upsizing round 2: SS setup -14.5 ps hold -5.8 ps, FF setup 162.2 ps hold -13.7 ps, total negative slack -75.2 ps

Against this run (2,380 drivers of slow pins left after round 2, SS setup
-18.8 ps there), the slow pins that no size could mend nearly vanish. The
trial's hold session then stopped on the segmentation fault described above,
so it has no final figures, and none of it has been routed.
