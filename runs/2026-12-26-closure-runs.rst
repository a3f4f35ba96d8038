Closure runs
============

Both levels were built again from synthesis in ``/work/main/build``: the
slice on its new 273-row outline with ``make views-slice`` and its whole
sign-off run, and the top with ``make final-top`` on the RTL with both
changes after freeze (fetch-wait bound included, commit 1d73048 and later
documentation) and on flow commits from 2e947ff (floorplan to global
route) to 95dc95f (hold ECO). The trials behind the flow changes are in the
record Closure trials.

Slice
-----

The floorplan now takes the row count measured on a placed slice
(``die_rows``), in place of the estimate from the synthesized area:

.. code-block:: text

   floorplan: 273 rows from the placed area, against 275 from the synthesized estimate
   floorplan: die 147.420 x 73.710 um, core 146.340 x 72.630 um, planned utilization 56.4%
   utilization                  pass  56.13% (target 56% +/- 0.42), 17833 cells, 5 macros

Detailed routing ended clean after iteration 6 (8,407, 1,512, 1,211, 54,
54, 8, 0 violations). The post-route ECO (slew, setup and hold repair) met
DRT-1231 at ``u_line_assembler.held_mask[8]/SE`` in its iteration 2 twice,
the second time after its retry had unrouted that pin's net, and was
stopped by hand; the routed database went on, as the stage now provides
when the ECO stops. The same stop came without the ECO's edits (record
Closure trials), so the slice has no post-route ECO. Its whole sign-off
run:

.. code-block:: text

   SIGNOFF PASS wcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Slice
     - Record Seventh routed top
     - Closure runs
   * - outline
     - 148.50 x 74.25 um, 11,026.1 um²
     - 147.42 x 73.71 um, 10,866.3 um² (goal at most 10,870)
   * - utilization at placement
     - 55.29% (fail)
     - 56.13% (pass)
   * - setup at SS, hold at FF
     - +13.3 ps, +8.5 ps
     - +5.3 ps, +5.0 ps
   * - clock slew at TT, port skew
     - 42.7 ps, 23.3 ps
     - 55.7 ps, 18.6 ps
   * - static IR drop
     - 0.239% VDD
     - 0.264%
   * - cells placed and routed, power at TT
     - 22,929, 21.9 mW
     - 22,845, 21.9 mW
   * - own checks
     - scan, SLVT pass; utilization, clock layers fail
     - scan, SLVT, utilization pass; clock layers fail

The slice's clock layer check still fails: 93.7% of the wire of the 86
nets above the leaf level lies on M5 and M6, and 21 of them have M2 to M4
pieces beyond pin access, the longest 22.8 um on M4. The global router's
own guides put them there. For
``clknet_1_0__leaf_u_write_buffer.g_entry[3].u_entry_gate.gated_clk``, a
net that drives three buffers and no register, the guides of the routed
slice hold 49.6 um on M4 against 4.6 um on each of M1 to M3, and a fresh
global route of the clock tree database with the flow's M5-M6 clock
layers gives 42.2 um on M4 again. Detailed routing follows the guides, so
the miss is the global router's layer assignment; it stays open.
