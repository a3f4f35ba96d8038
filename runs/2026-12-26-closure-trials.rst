Closure trials
==============

These trials prepared the closure runs (record Closure runs). The trial top
is a top built to global route and two detailed-routing iterations on flow
commit b42f1c9, on the RTL before the fetch-wait change and on the slice views
of an earlier slice run (148.50 x 74.25 um). Its figures judge the flow
changes only, since its netlist and slice views differ from the closure runs'.

Routing: the rail-to-strap stacks
---------------------------------

In the record Seventh routed top, detailed routing kept 53 violations after
iteration 5, of which 26 M3 spacing markers and 21 M3 shorts lay between a
signal wire and a VDD or VSS shape. The top's grid joins the M2 rails
straight to the M7 straps, so every rail under every strap carried a stack
of vias, and pdngen drew each stack's cut arrays across the strap's full
0.544 um width, seven cuts a layer. Each landing pad on M3 was therefore
about 0.5 um wide and blocked 14 vertical M3 tracks, on every rail, under
every strap pair (1.488 um in each 10.8 um):

.. code-block:: text

   bvia VIA23_1_7_78_78 3927       one cut row, seven cuts, 78 nm pitch
   bvia VIA34_1_7_78_78 3927
   bvia VIA45_1_7_78_78 4153
   M5 0.492x0.054 4153             landing pads
   M6 0.522x0.054 4153

The markers' positions lay under the strap pairs (x = 1.98 um and
56.92 um in the trial's first report, against pairs from 1.728 to
3.216 um every 10.8 um). The stacks now have two cuts a layer
(``add_pdn_connect -max_columns 2``), which leaves about four M3 tracks to a
pad. The rail current that a stack carries is that of the cells along
10.8 um of one rail, so the fewer cuts add no measurable drop.

.. list-table::
   :header-rows: 1

   * - Detailed routing
     - Seventh routed top
     - Trial top
   * - violations after iteration 0
     - 19,728
     - 15,168
   * - violations after iteration 1
     - 4,154
     - 1,881
   * - peak memory in iteration 0
     - about 28 GB
     - 26.9 GB

The trial stopped after iteration 1. Of its 1,881 markers, 321 still name
VDD or VSS (239 shorts, 67 spacing, 15 end-of-line), all on M3 beside the
narrower pads, so the stacks remain the main source of supply markers.

Setup: the hold cell beside the staging SRAM
--------------------------------------------

At the trial top's global route, setup at SS missed by 14.1 ps at a staging
SRAM's enable pin:

.. code-block:: text

   59.1 1152.8 ^ _51293_/Y (AO21x2_ASAP7_75t_L)
  194.8 1347.6 ^ route_hold_48423087/Y (HB1xp67_ASAP7_75t_L)
   43.3 1390.9 ^ u_mask.g_buffer[0].u_sram.u_ram/ce_in (fakeram_256x128)
        -14.1   slack (VIOLATED)

The hold step had put the delay cell at the SRAM's origin, 83 um from its
enable pin, so the weak cell drove the whole wire (381.7 ps of slew at its
output). Delay cells now go beside the endpoint's pin.

Setup: the fetch check line into the shadow buffer
--------------------------------------------------

The second miss, -9.1 ps at ``u_shadow.owed[3]``, is the path of the record
Seventh routed top. Its data path takes 881 ps through the 256-entry busy
lookup behind ``check_line``, and its launch clock arrived 83 ps after its
capture clock at global route (596.8 against 514.2 ps), against 35 ps at
placement. Global route now gives each endpoint register under 10 ps a
BUFx4 ahead of its clock pin where the paths that it launches and its data
input's hold have 30 ps to spare. The trial of this step first matched no
pins (a list of names in one ``get_pins`` call found nothing, and
``insert_buffer`` gave no error); with the pins collected one by one, one
BUFx4 moved ``u_shadow.owed[1]`` from 592.2 to 624.3 ps and its setup slack
from 18.3 to 42.8 ps at placement.

Clocks: the core reset synchronizer
-----------------------------------

Sign-off counted ``u_core_reset.stage`` 50.4 ps after the mean at SS in the
record Seventh routed top, against the port skew limit of 47.2 ps. It is a
port register of ``rst_n`` through its asynchronous reset, which the flow's
own list of port registers left out, and it sat near the end of the
register tree. On the trial top's clock tree it read +43.1 ps. The flow now
counts asynchronous resets and sets in its port registers, and the clock
tree stage moves each port register more than 25 ps after the port
registers' mean to an earlier tap: the two core reset registers then came
within +25.3 ps.

Electrical: long wires over the north slices
--------------------------------------------

At the trial top's global route, 24 pins read over 90 ps at SS, led by
delay cells (the one above) and by the inputs of cells at the ends of nets
that cross a north slice. Each such net runs from a port register in the
north band (y = 182 um) to the spine (y = 95 um) and has one load. Its
global route detours 43 um on M4 in the north band to the nearest free M7
track and 35 um on M2 and M4 in the spine:

.. code-block:: text

   Net net13135: wire capacitance 29.2 fF, driver BUFx12f at (91, 182), load at (90, 95)
   132810 99180 133380 180120 M7
    90630 180120 133380 180690 M4

   29.8   22.2   28.5  723.1 v wire13137/Y (BUFx12f_ASAP7_75t_L)
         118.5   39.0  762.1 v _30566_/A (INVx1_ASAP7_75t_L)

The driver's own slew is 22 ps; the wire's resistance on M2 and M4 adds the
rest, so a stronger driver does not help. The M7 tracks over the slices are
60% used on average (about 80 nets in each 10 um against some 134 free
tracks), but the ingress pins take every M7 track from the north edge down
to their port registers, so a net that starts in the north band finds no
M7 track above its driver. This class is not fixed in the closure runs.

Detailed routing again on a routed database
-------------------------------------------

Every later router session on a routed database stopped on DRT-1231, a scan
enable pin without an access point: the second session and the hold ECO of
the seventh routed top, and now the slice's post-route ECO:

.. code-block:: text

   [ERROR DRT-1231] Pin u_line_assembler.held_mask\[8\]$_SDFFE_PN0P_/SE does not have access point

The same error comes without any edit. Detailed routing run again on the
routed slice, unchanged, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Session
     - Iteration 0
     - Iteration 1
     - Iteration 2
   * - as routed
     - 96
     - 96
     - DRT-1231 at ``held_mask[8]/SE``
   * - fill and decap cells removed first
     - 96
     - 96
     - the same
   * - ``-no_pin_access`` (access points from the database)
     - 96
     - 96
     - the same

The pin has an access point in the routed database (M1, 0.225 um and
0.045 um from the cell's origin), and a pin access run ahead of the top's
routing found none missing among its connected pins. The stop therefore
comes from the router's third iteration in a session that starts from
routed wires, and not from the ECO's edits, the fill or the pin access
analysis; retrying after unrouting the named net reached the same pin. The
96 markers of the first iterations are also new: the same routing had none
when it was written.
