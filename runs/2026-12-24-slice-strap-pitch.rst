Slice strap pitch
=================

Flow of commit ca5fe3c with the slice's M5 strap pitch at 2.7 um in place of
5.4 um, which the commit of this record sets in the slice settings, RTL of
commit 8e5731f.
The slice was built from synthesis with ``make views-slice THREADS=6`` into
a build folder of its own, then ``signoff run signoff/wcu_slice.toml
--record`` was run whole twice and the slice's own checks once. The top of
the record Second routed top still uses the slice views of the 5.4 um pitch.

Cause
-----

The whole sign-off run of the record Routed top had the slice's static drop
at 0.754% on VDD and 0.811% on VSS against 0.7%, at the row ends of the top
row beside a bank's halo (38.0, 72.6 um). The power grid leaves out the M5
straps that fall in a bank's halo, so at the 5.4 um pitch the M1 and M2 rails
of those rows were fed from the strap 5.5 um away, and their cells there
include two long-wire repeaters. At half the pitch every row end is within
2.7 um of a strap. The straps take 14% of the M5 tracks in place of 7%, and
the pins on M5 still find their tracks (one pin every two free tracks).

Result
------

.. code-block:: text

   place: worst slack 131.9 ps, total negative slack 0.0 ps, hold 11.2 ps
   cts: SS setup -4.6 ps, hold 27.2 ps
   route: global route, setup -26.8 ps, hold 3.2 ps
   route: 0 violations after detailed routing
   eco: after repair, SS setup 11.1 ps, hold 28.3 ps
   eco: 50 nets to reroute
   eco: routed, SS setup 10.3 ps, hold 28.9 ps
   views: abstract written, mean register clock arrival 227.6 ps

The first sign-off run passed every check but slack and ir, and those two
failed only on their pending rows, which no longer had a miss to hold:

.. code-block:: text

   ir drop/VDD pass 0.23857 % (at most 0.7), 1.67 mV at wire6623 (37.962, 72.63)
   ir drop/VSS pass 0.25314 % (at most 0.7), 1.77 mV at wire6623 (37.962, 72.9)
   slack setup/func/SS pass 0.013348 ns (at least 0)
   slack hold/func/FF pass 0.008508 ns (at least 0)

With the rows removed, the second whole run signed the slice off:

.. code-block:: text

   SIGNOFF PASS wcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top (5.4 um)
     - This run (2.7 um)
   * - Setup at SS
     - -3.1 ps (1 endpoint)
     - +13.3 ps
   * - Hold at FF
     - +7.4 ps
     - +8.5 ps
   * - Static drop VDD / VSS
     - 0.754% / 0.811%
     - 0.239% / 0.253%
   * - Clock slew at TT
     - 43.8 ps
     - 42.7 ps
   * - Port skew at SS
     - 20.7 ps
     - 23.3 ps
   * - Cells
     - 22,547
     - 22,929
   * - Power at TT
     - 21.9 mW
     - 21.9 mW

Own checks of this slice: scan shift PASS (4,657 of 4,657 flops, 4,929
cycles), SLVT PASS (0.5% of 22,929 cells), utilization FAIL (55.29% against
56% +/- 0.41, the outline is unchanged), clock layers FAIL (88.7% of the trunk
wire of 93 nets on M5 and M6, 22 nets with M3 or M4 pieces).
