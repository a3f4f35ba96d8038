Integration notes
=================

Bowfin-WCU is handed to chip integration as the hardened top level
``bowfin_wcu``, which contains four placed copies of the hardened slice
``wcu_slice``. The die carries eight units, one beside each matrix-engine
cluster. The units are identical, because the hop count of a ring request
selects the unit, so you place the same views eight times.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff/``
from the routed databases.

.. list-table::
   :header-rows: 1

   * - View
     - ``wcu_slice``
     - ``bowfin_wcu``
   * - GDS
     - layout
     - layout, with the four slices merged in
   * - LEF
     - abstract, signal pins on M5, supply pins on M6
     - abstract, signal pins on M6 and M7, supply pins on M9
   * - Liberty
     - timing models at SS, FF and typical
     - timing models at SS, FF and typical
   * - Netlist
     - final Verilog netlist, scan chain stitched
     - final Verilog netlist, scan chains stitched, slices as instances
   * - SPEF
     - extracted parasitics
     - extracted parasitics of the top's own nets
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Beside these, ``make handoff`` writes the grade set-up that the build
generated from the installed SS and FF Liberty (derates, transition caps and
the clock buffer list) and the clock layer report. The report gives the
layers of every clock net and shows that every net above the leaf level runs
on the trunk layers apart from pin access.

The Liberty models are written from an SDC without a driving cell on the
clock ports, so you add your own clock driver. The SRAMs are the kit's
fakeram macros, whose Liberty is typical only and whose layouts are
abstracts, so every timing and power figure on an SRAM is an estimate.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``wt_*``
     - north, over the north slices
     - M7
   * - ``mask_*``
     - north, over the central column
     - M7
   * - ``fetch_*``
     - south, under the south slices
     - M7
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - west
     - M6
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - west, at the spine
     - M6
   * - ``VDD``, ``VSS``
     - straps across the whole unit
     - M9

Every signal port is connected to a register next to its pin. A ready output
passes one gate after its flop, which forces it low while ``rst_n`` is low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Relation
   * - ``clk``
     - 943 ps in use, 10 ns in scan shift
     - core clock of the top and the slices
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``clk``, no phase relation needed

The port budgets count from the mean clock arrival at the unit's port
registers. The Liberty models give the insertion delay from each clock pin to
those registers, and your clock tree must be balanced against it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Minimum length low
   * - ``rst_n``
     - asserted asynchronously at any time, released through the unit's
       synchronizers
     - 30 ns, three periods of ``ring_clk``
   * - ``ring_rst_n``
     - asserted and released on ``ring_clk`` by the ring's source, timed as
       a ring input
     - two edges of ``ring_clk``

Both minimum lengths apply with ``clk`` and ``ring_clk`` running. What each
reset clears, and what a reset of one domain alone does, is given in
Bowfin-WCU interface, section Resets. A ring reset leaves the core
running, and a ring access while the core is in reset is answered with
status 2.

Register ring
-------------

The eight units form one daisy chain on ``ring_clk``. Connect the
``ring_out_*`` ports of each unit to the ``ring_in_*`` ports of the next, and
bring ``ring_clk`` and ``ring_rst_n`` to every unit. Each station adds one
cycle of ``ring_clk``.

A station takes a request whose hop count is 0 and forwards any other
request with its hop count decreased by one, so a request with hop count *k*
is carried out by the unit *k* stations after the point where it enters the
ring. The 3-bit hop count reaches all eight units. Responses are forwarded
unchanged to the end of the chain.

A unit carries out one request at a time. A request that meets a busy unit
is answered with status 1 in its own slot, and must be sent again. A
completed response leaves its station only in an empty slot, so the ring's
source must leave empty slots between its packets.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the M9 straps of the top's mesh.
The static IR-drop limit is 2.5% of the supply per rail, shared as 0.7% in
the slice and 1.8% at the top. That analysis feeds the mesh at bumps 50 um
apart for each rail, each bump spread over its 16 um pad on the M9 straps
below it. Place the unit so that your bumps stand at that pitch over its M9
straps, or repeat the analysis with your bump map. The drop in your own grid
and bumps is outside this budget. The measured drop of each level is given
in the run records.

The SRAM power budgets used in the analysis are given in Bowfin-WCU
specification, section Power plan.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``clk``
     - ``u_slice0`` to ``u_slice3``, one chain each
   * - 4
     - ``clk``
     - the top's core flops
   * - 5
     - ``ring_clk``
     - the ring flops

The flow reports the length of each chain, and the run records give them.
The reset synchronizers and the first stages of the clock-domain crossings
are not scanned.

In use, ``test_mode`` and ``scan_en`` must be held at 0. With ``test_mode``
at 1 the reset synchronizers are bypassed and every clock gate is open.
With ``scan_en`` at 1 every chain shifts one bit at each edge of its clock.
Shift is timed at 10 ns on both clocks. Capture is not timed at speed, so
apply capture pulses at the shift period.

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Budget
   * - ``wt_valid``, ``wt_data``, ``wt_desc``, ``wt_last``
     - ``clk``
     - ``func``
     - input delay 330 ps
   * - ``mask_valid``, ``mask_data``, ``mask_last``
     - ``clk``
     - ``func``
     - input delay 380 ps
   * - ``fetch_req_valid``, ``fetch_req_line``
     - ``clk``
     - ``func``
     - input delay 380 ps
   * - ``fetch_req_ready``, ``fetch_rsp_valid``, ``fetch_rsp_data``
     - ``clk``
     - ``func``
     - output delay 425 ps
   * - ``wt_ready``, ``mask_ready``
     - ``clk``
     - ``func``
     - output delay 425 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - ``ring_clk``
     - ``func``
     - input delay 5 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - ``func``
     - output delay 5 ns
   * - ``scan_in``
     - chain's clock
     - ``shift``
     - input delay 5 ns
   * - ``scan_out``
     - chain's clock
     - ``shift``
     - output delay 5 ns

``rst_n`` is asynchronous and has no budget at the port, and only its paths
inside the unit are bounded. ``test_mode`` and ``scan_en``
are static in each mode and are set by case analysis. Every input is driven
by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.
