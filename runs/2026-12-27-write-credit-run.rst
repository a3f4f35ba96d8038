Write credit run
================

This record covers the rebuild of both levels after two RTL changes after
freeze (specification, RTL freeze): the write credit counts a bank write
registered at the edge of the command, and a ring access that meets a row
start holds ingress only when a beat is taken at that edge. The same
rebuild carries the four-state simulation in the own checks, the staging
SRAMs' IR budget and a clock tree change. The runs:

- run H: ``make -j2 signoff`` on commit 2d46cda (RTL of edca745) from an
  empty build folder, stopped after the top's clock tree stage;
- run I: the same on commit 9dbb668 (the credit as built now), stopped
  after the top's clock tree stage for the clock tree change;
- a trial of the clock tree stage with that change on run I's placement;
- run J: ``make -j2 signoff`` on commit 6d03572 in run I's build folder, so
  that make's content keys found the slice, the top's synthesis and its
  placement up to date, from the top's clock tree stage through the
  post-route ECO and the final stage to the whole sign-off runs of both
  levels and the own checks, at 8 threads (slice: 6).

The testbench steps
-------------------

Commit cff76f2 adds three steps that time ingress from the first beat taken
to the last, both edges counted, with the mask words staged first. On the
RTL before the change each failed with exactly one error (bench: 9 passed,
3 failed):

.. code-block:: text

   credit: three-fetch burst: 200 beats in 201 cycles, fetches taken at a+20 to a+22, held at a+25
   credit: four-fetch burst: 200 beats in 202 cycles, fetches taken at a+20 to a+23, held at a+25 a+26
   merge: isolated merge: 90 beats in 93 cycles, held at a+51 a+52 a+55
   ring: one descriptor read held one-beat rows for more than one cycle in 12 of 12 placements, 100 beats in up to 102 cycles, more than 101

On the RTL of 9dbb668 every run passes (12 of 12):

.. code-block:: text

   credit: three-fetch burst: 200 beats in 200 cycles, fetches taken at a+20 to a+22, held at none
   credit: four-fetch burst: 200 beats in 201 cycles, fetches taken at a+20 to a+23, held at a+25
   merge: isolated merge: 90 beats in 92 cycles, held at a+51 a+54
   ring: one-beat rows from clk edge 0 after a ring edge, read launched 1 ring edges after the first beat: 100 beats in 101 cycles, held at a+23, ...

The four-read figure is printed and not checked, since the specification
states one only for up to three reads. The ring step sweeps the read over
12 placements against the crossing; all 12 one-beat placements give 101
cycles, eight of them with the read served while the rows run, and
four-beat rows give 100 or 101. The workload keeps 1000 beats per kcycle
and a fetch latency of 7 cycles, and the hazard run a fetch wait of 10.

The credit on the issue path
----------------------------

Run H's clock tree stage read SS setup -250.5 ps (total -10,637.7 ps).
Commit edca745 ORed the bank scheduler's write of the same cycle into the
credit, and that write waits for the fetch check, so the hazard check came
ahead of the issue decision and the ingress skid register's clock gates:

.. code-block:: text

   Startpoint: check_line[2]$_DFFE_PP_
   Endpoint: u_ingress.u_skid_gate.u_icg_15 (rising clock gating-check end-point clocked by clk)
      539.9 ^ check_line[2]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
     1008.7 v wire5875/Y (BUFx6f_ASAP7_75t_SL)          (busy lookup done)
     1474.9 ^ u_ingress.u_skid_gate.u_icg_15/ENA (ICGx2_ASAP7_75t_L)
     1224.4   data required time
     -250.5   slack (VIOLATED)

At synthesis, with ideal clocks and no wires, the same path had read
+149.0 ps. Commit 9dbb668 counts only a write that no fetch can take: the
head can be written (full, or merged with its wait over) and no fetch
request is held or a row start holds every fetch. That comes from flops
alone. Run I's clock tree stage then read SS setup +13.9 ps and FF hold
+3.2 ps. A write beside a fetch that waits on a line under rewrite is
registered but not counted, so ingress can lose a cycle there, which the
specification's section Write buffer and write credit states.

Clock repeaters across a slice
------------------------------

A probe of run I's tree found a spine BUFx24 (``delaybuf_34_clk``, at the
north edge of the south-east slice) driving two repeaters past the slice's
south edge, 50 um apart, each toward its group's centre. On placement
estimates at SS their inputs read 98.8 and 108.4 ps of slew against the
90 ps limit. Commit 6d03572 puts a repeater past the far edge straight
across from its driver, so that the groups' repeaters share one crossing.
The stage's trial on run I's placement and run J's stage gave the same
figures:

.. code-block:: text

   cts: SS setup 13.9 ps hold 16.6 ps, FF setup 172.8 ps hold -10.2 ps, total negative slack 0.0 ps
   slew delaybuf_34_clk_repeat28/A 61.5 ps (ss)
   slew delaybuf_34_clk_repeat24/A 61.4 ps (ss)

The hold miss at FF is left to the global-route stage's hold repair, as in
earlier runs. A BUFx6f wire repeater of the tree's own repair
(``net15494``) still crosses the south-west slice on 73.5 um; its load read
44.0 ps on placement estimates.

The slice
---------

The slice was built from the empty build folder with the slice's flow and
RTL unchanged since slice S of the record Second ECO runs, and its sign-off
figures equal that build's (setup +5.3 ps at SS, hold +5.0 ps at FF, 21.9 mW).
The slice's post-route ECO stopped as before (DRT-1231 on an access
point, then 110 violations after its router session), and the routed
database stands:

.. code-block:: text

   eco-slice: the ECO stopped (see build/wcu_slice/5_eco.log); the routed database stands
   final: 9 supply vias removed within 40 nm of an M4 line end
   final: SS setup 5.3 ps, hold 25.8 ps
   final: FF setup 156.4 ps, hold 3.7 ps
   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run J
-----

The top's stages, from the make log and the stage logs:

.. code-block:: text

   synth: build/bowfin_wcu 37337 cells (35718 without buffers and ties), 13538 flops, 7 macros, 0 SLVT
   place: SS setup 11.7 ps hold 9.0 ps, FF setup 184.3 ps hold -21.7 ps, total negative slack 0.0 ps
   place: 51635 cells, 1318 SLVT (2.6%)
   cts: SS setup 13.9 ps hold 16.6 ps, FF setup 172.8 ps hold -10.2 ps, total negative slack 0.0 ps
   route: final: SS setup -19.8 ps hold 12.6 ps, FF setup 173.7 ps hold -3.1 ps, total negative slack -99.0 ps
   [INFO DRT-0199]   Number of violations = 16851.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2247.      (iteration 1, 61 minutes)

Global routing ended without overflow on any layer (M7 at 30.08%, run F
30.07%). The worst setup path at global route is an input path from
``mask_valid`` into the mask stage (-28.5 ps before the stage's repair),
of the kind that the post-route ECO met in run G of the record Edge
channel run. Detailed routing had run
for 2 hours and 7 minutes and was in iteration 2 of 5 when the run was
stopped, since the remaining iterations, the post-route ECO (about 40
minutes), the final stage and the top's sign-off run and own checks (about
50 minutes) could not end in the time left for the run. In the records Closure runs
and Edge channel run the whole detailed routing of the top took about 50
and 80 minutes. The slice's sign-off run (16 minutes on 6 threads) ran
beside the clock tree stage, and a CI run (about 4 threads) beside
iteration 1; why the iterations took so much longer here was not traced.

Staging SRAM power
------------------

The top's configuration had no ``power.macro_mw`` for the staging SRAMs, so
each counted at its Liberty power instead of its 4 mW budget. Their Liberty
view carries 1.345 pJ on each clock edge and 128.9 uW of leakage, and they
are clocked in every cycle: 2 x 1.345 pJ x 1.0604 GHz + 0.129 mW = 2.982 mW
before the data pins' own energy. ``macro_mw.fakeram_256x128`` is now
1.018 mW, so each counts at 4 mW plus its data pins' share. The
specification asks for the Liberty power measured on the workload; no top
power run was made on a layout of this record, so that figure, the top's IR
check and the IR sum with this value are not yet measured. The descriptor
SRAM's Liberty power (same tables) exceeds its 1 mW budget on the clock
alone, so nothing is added to it.

Not run
-------

- The top's detailed routing past iteration 2, its post-route ECO, final
  stage, GDS, sign-off run and own checks on the current RTL; the top's
  figures in the README stay those of run E of the record Second ECO runs,
  on the RTL before commit edca745.
- The top's power run and IR check with the staging SRAMs at their budget,
  and the IR sum.
- The four-state simulation ran in ``make ci`` (CI on commits 9dbb668 and
  0966d95) and alone on the RTL; the own checks of ``make signoff`` did not
  reach it, since the top did not reach its final stage.
- No layout picture: the top of this record was not routed.
