Integration notes
=================

Bowfin-WCU is handed to chip integration as the hardened top level
``bowfin_wcu``, which contains four placed copies of the hardened slice
``wcu_slice``. The die carries eight units, one beside each matrix-engine
cluster. The units are identical, because the hop count of a ring request
selects the unit, so you place the same views eight times and chain their
ring ports.

The design is not signed off. The slice passes its whole sign-off run on
its outline of 147.42 × 73.71 um (record Closure runs), and the top's
latest whole run (record Closure runs) leaves the items under Open items
below. Its views are made from that best routed database, so every
figure here names the run that it comes from, and you must take the views
of the release that you receive, not the figures below, as binding.

Figures that rest on the SRAMs' Liberty are estimates, because those views
are typical only and the SRAM layouts are abstracts. That covers every power
and IR-drop figure and every timing path through an SRAM.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/wcu_slice`` and ``build/handoff/bowfin_wcu`` from the final
databases that ``make signoff`` leaves. It never rebuilds those databases.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the final layout, the top's with the slices and the kit's cells merged
       in (the fakeram macros stay empty cells, as in a stock block)
   * - ``LEVEL.lef``
     - abstract: signal pins, ``VDD`` and ``VSS`` pins, and obstructions on
       every layer that the level uses
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - late timing views at SS, TT and FF
   * - ``LEVEL_ss_early.lib``, ``LEVEL_tt_early.lib``, ``LEVEL_ff_early.lib``
     - early timing views of the same corners
   * - ``LEVEL.v``
     - final netlist without taps, fillers and decaps
   * - ``LEVEL_physical.v``
     - final netlist with taps, fillers and decaps
   * - ``LEVEL.spef``
     - parasitics of the level's own nets, for every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints of each mode, without derates
   * - ``grade/``
     - the grade set-up of each corner (``ss.tcl``, ``tt.tcl``, ``ff.tcl``)
       and a note on how to read it
   * - ``clock_layers.rpt``
     - the clock layer report

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
The top's netlist and SPEF hold the slices as instances of ``wcu_slice``.
For flat timing, read the slice's netlist too, and its SPEF once for each
copy with ``read_spef -path u_sliceN``.

Each timing view is written in an OpenROAD session of its own, with only its
corner's libraries loaded, from the function mode's constraints without
driving cells and with the routed parasitics. ``write_timing_model`` leaves
every derate out of a view, so each view is then moved by what the grade's
derates change in the level's own timing at that corner: a setup or hold
arc by the change in slack at its input, a clock-to-output arc by the change
in arrival at its output. One Liberty arc serves both setup and hold, so the
late view takes the late arrivals and the early view the early ones.

``make handoff`` then reads every view back. It compares the GDS with the
final layout, reads the abstract with the six views and checks that their
pins agree, links the physical netlist, and times the plain netlist with
its SPEF and each mode's SDC, which must give a clean ``check_setup`` and an
annotated net for every driver. Last, it times every data port of each
level through its views and through the flat netlist with parasitics, at SS
and FF, with the clock at the pin and no delay outside, and fails when the
worst setup or hold slack of a port group differs by more than 5 ps. The
resets and the test ports are left out of that comparison, since their
function-mode exceptions are not part of it. On the databases of the records
Seventh routed top and Closure runs every group of both levels agreed
within 0.7 ps (record Release 1.0), while the slice's views as
``write_timing_model`` writes them missed by 18 to 38 ps at SS on the first.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Source
   * - ``wcu_slice``
     - 147.42 × 73.71 um (273 rows, 10,866 um²)
     - the slice outline after RTL freeze
   * - ``bowfin_wcu``
     - 346.68 × 204.39 um (70,857.9 um², record Closure runs)
     - 2.16 um narrower than the frozen top, with the new slice outline

The staging SRAMs (84 um) set the height of the top's slice bands, not the
slices. Inside the top the slices stand R0 (north-west), MY (north-east), MX
(south-west) and R180 (south-east), every one with its pins facing the
central spine.

The abstract of ``bowfin_wcu`` obstructs M1 to M9 and the threshold-voltage
layers over its whole outline, so you must route no wire across the unit and
place no cell inside it. Place each copy with ``place_macro``, which keeps
its pins on the routing tracks, a mirrored copy too.

Pins
----

Every signal pin stands on the outline's edge. The north and south pins take
one M7 track each over the slices that they serve.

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
   * - ``fetch_rsp_data``
     - south, under the south slices
     - M7
   * - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_line``,
       ``fetch_rsp_valid``
     - south, under the central column
     - M7
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - west, at the spine
     - M6
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]``,
       ``scan_in[2]``, ``scan_in[4]``, ``scan_in[5]`` and the same
       ``scan_out``
     - west, at the spine
     - M6
   * - ``scan_in[1]``, ``scan_in[3]``, ``scan_out[1]``, ``scan_out[3]``
     - east, at the spine
     - M6
   * - ``VDD``, ``VSS``
     - straps across the whole unit
     - M9

The ingress and return pins follow the slices' pin bundles, so that every
bundle crosses the spine straight. Over the north slices, the west half
carries slices 0 and 2 and the east half slices 1 and 3, weight by weight:
the 16 bits of weight *w* of the first slice, then those of the second.
The west half starts with weight 0 at its west end, and the east half with
weight 0 at its east end, because the east slices are mirrored.
``wt_valid``, ``wt_ready``, ``wt_last`` and ``wt_desc`` follow the west
half. ``fetch_rsp_data`` runs the same way under the south slices, entry by
entry of 288, and the fetch request pins stand under the column. Keep this
order on your side of the edge, or your buses cross each other there. The
LEF gives every pin's place.

Every signal port meets a register next to its pin. A ready output passes
one gate after its flop, which forces it low while ``rst_n`` is low.

Power
-----

The unit's supply pins are ``VDD`` and ``VSS`` on its M9 straps. The M8 and
M9 mesh has straps 1.6 um wide in pairs 1 um apart, one pair in each 5.4 um,
M9 running north to south. M7 straps (0.544 um, a pair every 10.8 um) join
the mesh to the slices' M6 supply pins, to the SRAM grids and to the M1 and
M2 rails of the top's rows. Inside a slice, M5 and M6 straps feed its rails
and its SRAMs.

The static IR-drop limit of 2.5% of the supply per rail is shared between
the levels, since their drops add: 0.7% in the slice and 1.8% at the top,
counted from the bumps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice (limit 0.7%)
     - Top (limit 1.8%)
     - Sum (limit 2.5%)
   * - ``VDD``
     - 0.215%
     - 1.955%, at the descriptor SRAM (over the limit)
     - 2.170%
   * - ``VSS``
     - 0.264%
     - 1.457%
     - 1.721%

These are estimates from the whole sign-off runs and the own IR sum of the
record Closure runs, at the workload's power at TT (129.1 mW for the unit,
21.9 mW for a slice, each SRAM counted at the power that its Liberty gives
on the workload).

The top's figure holds only for the bump pattern that the analysis assumes.
Each rail has bumps 50 um apart in both directions, on a grid centred on the
unit and moved by a quarter pitch (12.5 um), the ``VDD`` grid to the south
west and the ``VSS`` grid to the north east, so that the two grids
interleave. Each bump is a 16 um pad that feeds every strap of its rail
under it at four points spread over the pad's height. On the outline of the
record Seventh routed top that gives 28 bumps and 368 feed points a rail. Put your bumps over every unit in this
pattern, or run the analysis again with your own bump map. The drop in your
package and in your own grid above the bumps is outside this budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period in ``func``
     - Period in ``shift``
     - Mean register arrival at SS
   * - ``clk``
     - 943 ps
     - 10 ns
     - 512.8 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 84.6 ps

The arrivals are those of the record Seventh routed top, from the pin to the
unit's registers. ``ring_clk`` is asynchronous to ``clk`` and needs no phase
relation. The unit's port budgets count from the mean register arrival, so
your tree must deliver ``clk`` to the pin of every copy that much earlier
than to the registers on your side of each port. The timing views carry the
insertion delay inside their arcs, so you time a copy with the clock at its
pin. Use the setup uncertainty of 30 ps and the hold uncertainty of 8 ps on
both clocks.

Resets
------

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

Both minimum lengths apply with ``clk`` and ``ring_clk`` running. While
``rst_n`` is low, and for at least two edges of ``clk`` after it rises, the
ready outputs and ``fetch_rsp_valid`` are low and no transfer is taken. What
each reset clears, and what a reset of one domain alone does, is given in
Bowfin-WCU interface, section Resets. A ring reset leaves the core running,
and a ring access while the core is in reset is answered with status 2.

``rst_n`` has no budget at the pin. Inside the unit its paths are bounded to
943 ps without clock latency, and ``ring_rst_n``'s paths into the core to
5,943 ps.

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

Port budgets
------------

Every budget below is the delay outside the unit, counted from the mean
register arrival of its clock. The minimum delay is 0 on every port. Every
input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``wt_valid``, ``wt_data``, ``wt_desc``, ``wt_last``
     - ``clk``
     - input 330 ps
     - input 330 ps
   * - ``mask_valid``, ``mask_data``, ``mask_last``
     - ``clk``
     - input 380 ps
     - input 380 ps
   * - ``fetch_req_valid``, ``fetch_req_line``
     - ``clk``
     - input 380 ps
     - input 380 ps
   * - ``fetch_req_ready``, ``fetch_rsp_valid``, ``fetch_rsp_data``,
       ``wt_ready``, ``mask_ready``
     - ``clk``
     - output 425 ps
     - output 425 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - ``ring_clk``
     - input 5 ns
     - input 5 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 5 ns
     - output 5 ns
   * - ``scan_in[0]`` to ``scan_in[4]``
     - ``clk``
     - input 566 ps, hold only
     - input 6 ns
   * - ``scan_out[0]`` to ``scan_out[4]``
     - ``clk``
     - output 566 ps
     - output 6 ns
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - input and output 6 ns, hold only on the input
     - input and output 6 ns

The scan ports on ``clk`` have 60% of the period outside. In ``func`` the
setup of every ``scan_in`` path is a false path, because ``scan_en`` and
``test_mode`` are held at 0 and no register reads them, while their hold is
timed. ``test_mode`` and ``scan_en`` are static in each mode and are set by
case analysis.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 3
     - ``scan_in[s]`` to ``scan_out[s]``
     - ``clk``
     - 4,657 each, through ``u_slice0`` to ``u_slice3``
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk``
     - 13,401, the top's core flops
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``ring_clk``
     - 118, the ring flops

The lengths are those of the record Seventh routed top, whose scan shift
simulation passed through all six chains. The reset synchronizers and the
first stages of the clock-domain crossings are not scanned.

In use, ``test_mode`` and ``scan_en`` must be held at 0. With ``test_mode``
at 1 the reset synchronizers are bypassed and every clock gate is open. With
``scan_en`` at 1 every chain shifts one bit at each edge of its clock. Shift
is timed at 10 ns on both clocks. Capture is not timed at speed, so apply
capture pulses at the shift period.

Timing views and derates
------------------------

Read the late view of a corner for setup and the early view for hold, and
source the corner's grade set-up after your constraints:

.. code-block:: tcl

   read_liberty -max bowfin_wcu_ss.lib
   read_liberty -min bowfin_wcu_ss_early.lib
   read_sdc chip.sdc
   source grade/ss.tcl
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */bowfin_wcu]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells */bowfin_wcu]

The views already carry the grade's derates, so the last two lines keep
them from being applied twice.

.. list-table::
   :header-rows: 1

   * - Corner
     - Use
     - Cells, early / late
     - Nets, early / late
     - SRAMs, early / late
   * - SS, 0.63 V, 100 C
     - setup and hold
     - 0.95 / 1.092
     - 0.95 / 1.05
     - 0.90 / 1.144
   * - TT
     - typical
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.90 / 1.10
   * - FF, 0.77 V, 0 C
     - hold
     - 0.95 / 1.05, clock cells late 1.0815
     - 0.95 / 1.05
     - 0.90 / 1.10

The SRAMs take twice the OCV because their views are typical only, and the
late cell derate at SS adds 4% of aging. At FF the capture clock ages by 3%.
The grade also caps transitions at 90 ps on data and 60 ps on clocks. Each
file first sets the lists of its corner's cell and SRAM Liberty, and with
``grade_lists_only`` set to 1 it stops after them, so that you can read the
libraries with it.

The views are written in the function mode with ``test_mode`` at 0, but
with ``scan_en`` left free, so that they keep the scan enable's arcs. The
top's views have no setup arc on ``scan_in``, whose setup is a false path in
that mode. Time the shift mode of the unit on the netlists of both levels
with their SPEF and ``bowfin_wcu_shift.sdc``, since the slice's views do not
model ``test_mode`` at 1. Through them, ``make handoff`` on the databases of
the record Seventh routed top read a shift hold of 6.9 ps at SS, against
11.3 ps in that record's flat timing.

The clock pins' clock tree path arcs are those that ``write_timing_model``
gives, without derates. Balance your tree to the mean register arrivals
under Clocks, not to those arcs.

The SDC files serve timing of a level's own netlist with its SPEF. Their
port delays count from the clock pin of the register nearest the mean
arrival (``-reference_pin``), and they leave the derates to the grade set-up.
OpenSTA passes no rising edge through an ICG cell whose ``SE`` is held at 1,
so in ``shift`` the gated registers are untimed unless you hold each such
gate's ``SE`` at 0 and disable its ``CLK`` to ``ENA`` check, as the
read-back check of ``make handoff`` does.

Open items
----------

Each open item of the latest runs stands in the sign-off pending list with
its figure. Those of the top come from the record Closure runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Top hold
     - -4.4 ps at FF in ``func`` and ``shift`` (16 of 29,797 endpoints),
       mostly scan shift connections such as ``u_ingress.port_data[487]``
       to ``port_data[498]``; setup passes at every corner (+13.6 ps at SS)
   * - Top slew
     - over 90 ps at 622 pins at SS (132 at TT, 91 at FF), worst 146.8 ps at
       ``wire10663/A``, on nets that cross a north slice; clock slew passes at
       49.9 ps
   * - Top routing and LVS
     - 3 M3 shorts between signal wires and supply landing pads under the M7
       strap pairs, which LVS counts as 2 shorts
   * - Top IR drop
     - 1.955% on ``VDD`` at the descriptor SRAM's supply pin against the
       top's share of 1.8%; the sum with the slice's drop is 2.170% against
       2.5%
   * - Top DRC
     - 2 M4.S.2 markers at (99.16, 175.21) and (99.12, 175.21) um in the
       windows that the deck ran on
   * - Top clock layers
     - 85.9% of the clock wire above the leaf level on M6 and M7, 146 of 577
       trunk nets with pieces on lower layers beyond pin access
   * - Flat timing
     - hold -4.4 ps at FF in ``func`` and -9.3 ps in ``shift``; setup passes
   * - Slice clock layers
     - 93.7% of the clock wire above the leaf level on M5 and M6, 21 of 86
       trunk nets with M2 to M4 pieces (longest 22.8 um) beyond pin access,
       placed there by the global router's guides

Each level's ``clock_layers.rpt`` in the hand-off is the report of the two
clock layer items for the databases that you receive.
