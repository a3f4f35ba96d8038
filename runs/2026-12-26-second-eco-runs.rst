Second ECO runs
===============

This record follows the record Post-route ECO runs, whose run B left the top
SIGNOFF OPEN with 27 passed (electrical: 31 slew pins; drc: 2 M4.S.2 markers
inside a slice) and the own flat timing, skew and clock layer checks failing.
It gives the causes found since, the fixes, and three builds:

- slice S: the slice of the closure runs, its final stage again on flow
  commit d00c8d5 (supply vias near M4 line ends), then its views, its whole
  sign-off run and its own checks;
- run C: run B's routed top (``5_route.odb``) through the post-route ECO of
  commit aa6aa6d and the final stage, with slice S's GDS, then the top's
  whole sign-off run and own checks;
- run D: the top built again from its floorplan on flow commit 1324dab (the
  rails' via stacks with their pads on the routing tracks) through detailed
  routing, and commit 4e002f0 for the post-route ECO and the final stage,
  with slice S's GDS, then the whole sign-off run and own checks;
- run E: run B's routed top again through the post-route ECO of commit
  303b2be (that of run D, the pads back off the tracks) and the final
  stage, with slice S's GDS, then the whole sign-off run and own checks.

Slice S, run D and runs C and E ran in three checkouts with build folders of
their own (run E after run C in the same folder), at 8 threads (slice: 6),
with the slice's and the top's earlier stages copied from run B's folder
where their inputs had not changed. The picture
``runs/pictures/bowfin_wcu_second_eco.png`` is run E's routed top, drawn by
``scripts/layout_picture.py``.

Causes and fixes
----------------

DRC inside the slice
~~~~~~~~~~~~~~~~~~~~

The two M4.S.2 markers of run B lie where the wire into pin ``addr_in[1]`` of
bank 3's SRAM ends 37 nm from the M4 pad of a VSS via of the bank grid. The
SRAM's M4 supply pins start 24 nm from its signal pins, and the grid's VSS M5
strap at the SRAM's pin edge puts a via at the left end of each supply pin.
The SRAM's own layout is empty, so the deck sees only the router's wire end
and the via pad. The technology LEF's end-of-line rule on M4 (spacing 24 nm
to a wider shape) lets the router end there; the deck wants 40 nm. A scan of
the slice database for every M4 signal shape that ends within 40 nm of a
supply via's M4 pad found nine, all on the same SRAM's pins:

.. code-block:: text

   nets 9 spots 9
   ('net3779', 37, 97.845, 69.6, 'VSS')
   ('u_bank_port.g_value_bank\\[3\\].u_bank.rdata\\[0\\]', 37, 97.881, 31.2, 'VSS')
   ...

The slice's final stage now takes out each supply via whose M4 pad stands
within 40 nm of a signal line end, and checks both supplies' connectivity
after (commit d00c8d5). No signal wire changes. Slice S:

.. code-block:: text

   final: 9 supply vias removed within 40 nm of an M4 line end
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Its LEF, its three timing views and its clock insertion file came out equal
byte for byte to the closure runs' (``cmp``), so the top's stages before the
GDS merge keep their inputs. Slice S gave ``SIGNOFF PASS wcu_slice: 28
passed`` with the same figures (setup +5.3 ps, hold +5.0 ps), and its own
scan, SLVT and utilization checks pass; its clock layer check fails as
before (21 of 86 nets).

Slew
~~~~

Run B's 31 slow pins were crossings whose longest segment, where the halfway
repeater would stand, lay over a slice. Run C places the repeater at the point
of the routed wire nearest halfway that lies outside the slices and SRAMs
(commit facb151). That took run B's worst pins off the list, but the pins
left are now the new repeaters' inputs: the repeater stood at one end of the
crossing, and the other side kept the crossing and the detour on one driver.
The slowest crossings detour 37 to 49 um along a band edge to their M7
column, for instance (run B's routed database):

.. code-block:: text

   wire15848 driver at (283.6, 185.0), load at (283.4, 100.7), M7 crossing at x = 246.6 from y = 104.7 to 179.7
   wire22338 driver at (77.8, 183.1), load at (78.8, 102.3), M7 crossing at x = 28.9

Three of run C's slowest pins sit on nets that run 77 to 83 um on M3 or M5
in the 1 um channels between the outer slices and the die edge (M3 has 36
ohm/um against M7's 12.5). For run D the ECO puts a repeater on each side of
a crossing of 30 um or more (commit 2dfeb66).

Hold: flat timing on the slice return paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing read the return paths from the slices' read registers 6.8 ps
worse at FF than sign-off's top through the slice's timing view (the views
are written one corner a session and without a driving cell, as they were
before). The ECO's delay cells went only to endpoints under zero, so a
return path at +0.9 ps through the view stayed at -5.9 ps flat. The ECO now
gives every endpoint on a path from a slice output a margin of 9 ps (commit
facb151), found by walking the data cones in the database, since
``get_fanin`` on the top's outputs ended the session on a segmentation fault
in ``sta::Sta::findFaninPins`` (commit da3060f). In run C one top path,
``g_port[3].u_port.cmd_weights[11]`` to ``beat_data[11]``, left at 0.0 ps by
the ECO, read -1 ps at sign-off after the changed nets were routed, so for run
D endpoints within 3 ps of zero take cells up to the margin as well (commit
4e002f0).

Skew
~~~~

The own skew check groups every register on a path from or to a top port,
as flat timing finds them (3,425 registers), and read
``u_ingress.port_fresh`` 48.2 ps before their mean at SS against 47.2 ps. The
ECO now measures the same group on the routed parasitics and puts a BUFx2
clock buffer on the clock pin of each register more than 42.2 ps early
(commit facb151; commit aa6aa6d finds the buffer's net from the instance that
``insert_buffer`` returns, since it appends numbers to the names given).

Clock layers at the top
~~~~~~~~~~~~~~~~~~~~~~~

Most trunk pieces off M6 and M7 in run B are 0.3 um jogs down to M4 and back,
under the M6 pads of the via stacks that join the rails to the M7 straps:

.. code-block:: text

   SWIRE VDD M6 164.878 101.763 165.01 101.817
   WIRE net15402 M5 164.784 101.892 164.808 101.928
   WIRE net15402 M4 164.784 101.904 165.096 101.928
   WIRE net15402 M5 165.072 101.892 165.096 101.928
   WIRE net15402 M6 165.068 101.888 175.612 101.92

The pad is 54 nm high, so M6's wide-metal spacing of 72 nm applies to it
(the technology's width table allows 32 nm and up; the spacing table asks 72
nm from shapes over 33 nm wide). Centred on the rail, between two tracks, it
closed four M6 tracks at every strap; with VDD pads at one rail and VSS pads
at the next, every M6 track of a 270 nm row met a pad at one of the two
straps' columns. Commit 1324dab puts the pads on the tracks (pdngen's
``-ongrid`` for M3 to M6), where a pad closes three tracks and one track
between two rails runs free. Run D shows that this is not enough: the router
still takes the tracks next to the pads and jogs under them:

.. code-block:: text

   SWIRE VSS M6 174.734 102.005 174.866 102.059
   WIRE net15402 M4 174.624 101.952 174.984 101.976

Run D's routed database has 119 of 497 trunk nets with pieces below the
trunk layers (run B: 144), and its M6 wire is unchanged (28,337 um against
28,309 um). The stack's generated vias, two cut columns wide, have an M6 pad
of 132 by 54 nm; the kit's single-cut VIA56 and VIA67 have 32 nm high M6
pads, which would close only their own track, at
twice the stack's cut resistance against an IR figure of 1.76% on a limit of
1.8%. That is not tried here.

Runs
----

Run C
~~~~~

The ECO on run B's routed database, with slice S's GDS in the merge:

.. code-block:: text

   eco: before: SS setup 20.3 ps hold 8.3 ps, FF setup 224.6 ps hold -9.4 ps, total negative slack 0.0 ps
   eco: 142 pins over 85 ps after upsizing
   eco: u_ingress.port_fresh$_SDFF_PN0_/CLK 49.7 ps before the mean of 522.9 ps, now 30.7 ps
   eco: 3429 port-path registers of clk, mean 522.9 ps at SS, 7 delayed
   eco: 47 delay cells at 38 endpoints, 0 left under zero
   eco: 167 delay cells at 167 endpoints, 167 of them on slice return paths under 9 ps, 0 left under zero
   eco: 706 nets to route again
   eco: 0 violations after detailed routing
   final: SS setup 19.5 ps hold 8.5 ps, FF setup 219.2 ps hold -2.8 ps, total negative slack 0.0 ps

(The ECO log of run C still names the repeaters "halfway"; the count of 138
repeaters is that of the halfway-or-outside rule.) Sign-off:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 22 pins over; worst slew_eco_2923193/A 0.1224 ns (at most 0.09)
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.001 ns (at least 0), g_port[3].u_port.cmd_weights[11]$_DFF_P_/QN to beat_data[11]$_DFF_P_/D
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row bowfin_wcu:drc: remove the row
   SIGNOFF FAIL bowfin_wcu (not signed off): 26 passed; failed: drc, slack; open: electrical

DRC passes (its pending row was stale for this run), and routing, LVS, IR and
clocks pass. Own checks:

.. code-block:: text

   corner mode       setup ps      hold ps
   ss     func            5.3          8.5
   ss     shift          61.1          8.5
   ff     func          229.9         -1.0
   ff     shift         263.1         -1.0
   flat timing: FAIL (ff func, ff shift) (worst setup 5.3 ps, hold -1.0 ps)
   clock skew: PASS (worst port register 44.3 ps from its group's mean)
   clock layers: FAIL (144 nets) (86.0% of the wire of 497 nets above the leaf level on M6 M7)

Scan shift, SLVT share, channels and the IR sum pass. The flat hold miss is
the same top path as sign-off's; the return paths pass.

Run D
~~~~~

Run D rebuilt the top from its floorplan with the stacks' pads on the
tracks. Global route ended as run B's did (SS setup -13.5 ps against -11.8
ps, FF hold -1.4 ps against -2.7 ps), and detailed routing took the same
course (iteration 0: 17,054 violations against run B's 16,943; 7 left after
iteration 5 against 4). The ECO of commit 4e002f0:

.. code-block:: text

   eco: before: SS setup 20.2 ps hold 7.4 ps, FF setup 233.0 ps hold -9.1 ps, total negative slack 0.0 ps
   eco: 139 pins over 85 ps after upsizing
   eco: 150 repeaters on two-pin nets still over 85 ps, 17 pairs of them on both sides of a slice or SRAM crossing
   eco: 3429 port-path registers of clk, mean 520.6 ps at SS, 7 delayed
   eco: 130 delay cells at 127 endpoints, 0 left under zero
   eco: 136 delay cells at 136 endpoints, 136 of them on slice return paths under 9 ps, 0 left under zero
   eco: after insertion: SS setup 20.2 ps hold 17.0 ps, FF setup 233.0 ps hold 3.0 ps, total negative slack 0.0 ps
   eco: 823 nets to route again
   eco: 0 violations after detailed routing
   final: SS setup 19.6 ps hold 17.0 ps, FF setup 232.1 ps hold 3.0 ps, total negative slack 0.0 ps

Sign-off:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 18 pins over; worst slew_eco_5923235/A 0.1243 ns (at most 0.09)
   PASS  slack        42 of 42 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.04883 ns (at most 0.04715), fetch_rsp_data[503]$_DFF_P_/CLK at 0.5673, mean 0.5185; 27 of 3424 port registers over
   FAIL  drc          3 of 4 items passed
           fail rule/V4.S.1-2-3: 3812 of 'Min. spacing between V4 : 33nm' at (304.38, 192.78) in bowfin_wcu, (304.38, 194.41) in bowfin_wcu, (305.34, 194.65) in bowfin_wcu and 3809 more; stock blocks have none
   SIGNOFF FAIL bowfin_wcu (not signed off): 26 passed; failed: drc, clocks; open: electrical

Own checks:

.. code-block:: text

   corner mode       setup ps      hold ps
   ss     func            5.3         17.0
   ss     shift          69.7         17.0
   ff     func          239.5          3.1
   ff     shift         270.5          3.1
   flat timing: PASS (worst setup 5.3 ps, hold 3.1 ps)
   clock skew: PASS (worst port register 45.2 ps from its group's mean)
   clock layers: FAIL (119 nets) (86.6% of the wire of 497 nets above the leaf level on M6 M7)

Scan shift, SLVT share (5.0%), channels and the IR sum pass. Slack now
passes at every corner and mode in sign-off (hold +3.2 ps at FF) and in
flat timing. The V4
markers stand at the rails' stacks under the M7 straps (x = 304.38 um lies
in the VDD strap at 304.13 to 304.67 um, y = 192.78 um on a rail): with
``-ongrid`` pdngen builds its own stacked vias (``VIA45_1_2_78_78_M3_M4_M5_M6``
in place of ``VIA45_1_2_78_78``), whose cuts break the deck's V4 spacing. The
port skew miss is on the late side, where the ECO delays only early
registers; run D's clock tree came out differently from run B's. The pads
went back off the tracks (commit 303b2be), and the top's flow is again run
B's up to the post-route ECO.

The slowest pins of run D are all nets that run 77 to 78 um on M3 in the
1 um channels between the outer slices and the die's east and west edges,
from a driver in the north port band (y = 181 um) to a repeater in the
spine (y = 104 um):

.. code-block:: text

   slew_eco_5923235/A [343.764, 103.68] net net9207 driver wire9209 BUFx12f [339.768, 181.17] {'M2': 7.7, 'M3': 77.4}
   slew_eco_5623232/A [2.376, 103.68] net net8311 driver wire8313 BUFx12f [5.886, 180.63] {'M2': 6.7, 'M3': 76.8}

The ECO's repeater for each of them stands at the spine's edge, at the end
of the 77 um run, so it shortens nothing. These nets need their crossing on
M7 over the slice (12.5 ohm/um against M3's 36) or a repeater site along the
channel; both belong to the floorplan and global route, not to the ECO. Two delay cells of the ECO's new floor drive
SRAM address pins at 100 ps (``hold_eco_9923432/Y``), since the HB1xp67 is
weak for that pin.

Run E
~~~~~

Run B's routed database through the ECO of run D (commit 303b2be, whose
flow up to the ECO is run B's), with slice S's GDS:

.. code-block:: text

   eco: before: SS setup 20.3 ps hold 8.3 ps, FF setup 224.6 ps hold -9.4 ps, total negative slack 0.0 ps
   eco: after insertion: SS setup 20.3 ps hold 15.7 ps, FF setup 224.6 ps hold 3.0 ps, total negative slack 0.0 ps
   eco: 903 nets to route again
   eco: 0 violations after detailed routing
   final: SS setup 19.1 ps hold 15.7 ps, FF setup 219.2 ps hold 2.4 ps, total negative slack 0.0 ps

Sign-off (pending rows of this record's commit):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 10 pins over; worst slew_eco_2923193/A 0.1228 ns (at most 0.09), slew_eco_6623230/A 0.1221 ns (at most 0.09)
           fail slew/func/TT: 4 pins over; worst slew_eco_2923193/A 0.1196 ns (at most 0.09)
           fail slew/func/FF: 4 pins over; worst slew_eco_2923193/A 0.119 ns (at most 0.09)
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF OPEN bowfin_wcu (not signed off): 28 passed; open: electrical

Figures: setup +19.1 ps at SS in func (+60.2 ps in shift), hold +3.3 ps at FF
and +15.7 ps at SS, TT +162.2 / +11.1 ps; IR 1.764% VDD and 1.583% VSS;
port skew 45.9 ps at SS; clock slew 53.3 ps; 62,480 cells placed, 10,770.0
um² of cells; 129.6 mW on the workload at TT.

The ten slow pins at SS:

.. code-block:: text

   slew_eco_2923193/A  122.8 ps  net12683: 77.9 um on M3 from (337.4, 180.6) to (345.1, 102.6)
   slew_eco_6623230/A  122.1 ps  net9219:  78.0 um on M3
   hold_eco_13523466/Y 100.5 ps  HB1xp67 at u_mask.g_buffer[0].u_sram addr[7]
   slew_eco_2823192/A   97.9 ps  net9215:  77.2 um on M3
   slew_eco_3523199/A   96.4 ps  net9223:  76.9 um on M3
   slew_eco_2123185/A   94.2 ps  net9233:  77.5 um on M5
   slew_eco_4023204/A   93.9 ps  net9213:  76.6 um on M5
   slew_eco_4523209/A   93.5 ps  net8246:  79.9 um on M5 (south band)
   clkbuf_leaf_40_clk/A 90.6 ps  clock repeater net, 85.6 um on M7
   slew_eco_2623190/A   90.2 ps  a crossing, 74.0 um on M7 and 30 um below

Seven of them are the east edge channel's nets. Own checks:

.. code-block:: text

   corner mode       setup ps      hold ps
   ss     func            5.3         15.7
   ss     shift          60.2         15.7
   ff     func          230.0          2.8
   ff     shift         262.6          2.8
   flat timing: PASS (worst setup 5.3 ps, hold 2.8 ps)
   clock skew: PASS (worst port register 44.8 ps from its group's mean)
   clock layers: FAIL (144 nets) (86.2% of the wire of 497 nets above the leaf level on M6 M7)

Scan shift (32,154 of 32,154 flops), SLVT share (5.0% of 62,480 cells),
channels (1.10 um) and the IR sum (1.979%) pass.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run B
     - Run C
     - Run D
     - Run E
   * - Sign-off verdict
     - OPEN, 27 passed
     - FAIL, 26 passed
     - FAIL, 26 passed
     - OPEN, 28 passed
   * - Slew pins over 90 ps at SS (worst)
     - 31 (147.7 ps)
     - 22 (122.4 ps)
     - 18 (124.3 ps)
     - 10 (122.8 ps)
   * - Hold at FF, sign-off / flat
     - +0.9 / -5.9 ps
     - -1.0 / -1.0 ps
     - +3.2 / +3.1 ps
     - +3.3 / +2.8 ps
   * - Setup at SS, sign-off
     - +19.9 ps
     - +19.5 ps
     - +19.6 ps
     - +19.1 ps
   * - DRC
     - 2 M4.S.2 markers in the slice
     - pass
     - 3,812 V4.S.1-2-3 markers
     - pass
   * - Port skew, sign-off / own check
     - 45.7 / 48.2 ps
     - 45.9 / 44.3 ps
     - 48.8 ps (fail) / 45.2 ps
     - 45.9 / 44.8 ps
   * - Top clock layer check
     - 144 of 497 nets
     - 144
     - 119
     - 144

Run E's views are not handed over; release 1.0 stands. Not run here: the
hand-off flow on run E's databases, and a clean-checkout ``make signoff``
(run E's top comes from run B's routed database in a second build folder,
with the post-route ECO and later stages run by make on commit 303b2be).

After run E, commit ed5785a moved the walk over a net's routed segments, which
both repeater-site procedures had written out, into one procedure. A session
on run B's routed database gave the same sites as before for run B's four
slowest nets (``wire15848``, ``wire22338``, ``wire10352``, ``_30655_``). The
post-route ECO's stage key changes with the file, so a rebuild runs that
stage again; it has not been run whole with the new file.
