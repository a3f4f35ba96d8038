Full pass
=========

Commits 7dba24b (flow) and 81723ed (record), RTL of commit 8e5731f. The slice
ran ``make views-slice`` on six OpenROAD threads and ``signoff run
signoff/wcu_slice.toml --record`` whole. The top ran ``make cts-top`` on five
threads for its first tree and on eight for the later ones, and ``make
route-top`` on eight.

Slice
-----

The global-route repair of the slice now aims 35 ps under the slew limit and
repairs hold a second time after the first round's buffers are legalized. At
global route this gave -10.6 ps of setup at SS and +9.8 ps of hold at FF,
where the first layout had -0.8 ps and -17.3 ps.

The post-route ECO stage then repairs on the routed wires. Its first run
here crashed in the detailed router's guide set-up, because the extraction
in the same session had dropped the router's patches from the database. The
extraction now runs in a session of its own before the ECO, and the ECO
times its rerouted result only after writing its database. Extraction also
takes the kit's via resistances, which the technology lacks, so the flow's
figures now come close to sign-off's.

.. code-block:: text

   eco: before repair, SS setup -13.7 ps, hold 28.7 ps
   eco: before repair, FF setup 143.9 ps, hold 6.8 ps
   eco: after repair, SS setup 10.2 ps, hold 27.1 ps
   eco: 86 nets to reroute
   eco: 0 violations after detailed routing
   eco: routed, SS setup 5.1 ps, hold 27.4 ps
   eco: routed, FF setup 158.8 ps, hold 6.2 ps

The ECO kept the weak and delay cells out of slew and setup repair and held
every cell whose footprint did not change, which were the causes of the
losses in the first round. The final stage now reads the ECO's database.

Sign-off on this layout:

.. code-block:: text

   PASS  slack        36 of 37 items passed (the failing item is the stale pending row)
   PASS  electrical   slew/func/SS: 0 pins over; worst err_illegal 0.07654 ns (at most 0.09)
   FAIL  ir           drop/VSS: 0.70271 % (at most 0.7), 4.92 mV at wire11361 (38.016, 72.9)
   SIGNOFF OPEN wcu_slice (not signed off): 26 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Full pass
   * - Setup at SS, func
     - -1.7 ps
     - +13.1 ps
   * - Hold at FF, func and shift
     - -8.8 ps
     - +3.2 ps
   * - Slew pins over 90 ps at SS
     - 18
     - 0 (worst 76.5 ps)
   * - IR drop, VDD and VSS
     - 0.62%, 0.66%
     - 0.63%, 0.703%
   * - Cells placed and routed
     - 22,298
     - 22,939
   * - Power on the workload at TT
     - 21.9 mW
     - 22.0 mW
   * - Clock insertion at SS, port skew, register skew
     - 253 ps, 19.3 ps, 101 ps
     - 254 ps, 18.5 ps, 98 ps

The VSS drop misses by 0.003 points under a long-wire repair buffer in the
top row, next to the core's edge rail. The project's own checks on the
routed slice:

.. code-block:: text

   scan shift: PASS (1 chains, 4657 of 4657 scan flops, 4929 cycles)
   slvt share: PASS (wcu_slice: 0.6% SLVT of 22939 cells, limit 35%)
   utilization                  FAIL  55.47% (target 56% +/- 0.41), 18040 cells, 5 macros
   clock layers: FAIL (19 nets) (92.4% of the wire of 90 nets above the leaf level on M5 M6)

Top: routing over the slices
----------------------------

The trial global route of the first layout had been stopped after
40 minutes. Its congestion report, read here, put 78,000 of 88,000 overflow
units in grid cells of zero capacity over the slices, in both directions, and
the router had laid the ingress wires over the slices on M5, under the slice
obstruction. A small test with one slice and 200 straight M7 nets across it
showed the cause: the global router closes the layer above a block's highest
obstruction, so with the slice's M6 obstruction it left no M7 over any slice
(32,866 units of overflow on M7). With the same obstruction given as a
routing blockage of the top instead, the test routed on M7 with none, and
nets forced across on M6 still overflowed, so M6 stays closed. The top now
reads the slice abstract without its M6 obstruction and puts a routing
blockage on M6 over each slice, and M7 over the slices went from nothing to
the router's full capacity (1,659,051 units of M7 against 589,931).

Top: clock tree
---------------

The ingress clock gates each fed over 2,000 registers spread across the die
from its middle, and their subtrees reached their flops up to 450 ps after
those of the small gates. Each gate is now cloned until no copy drives more
than 256 registers, by halving the longer side of its registers' box, and
each copy stands at the middle of its registers (56 copies). The slices'
clock pins are taken off the tree builder, which had put them on one macro
tree with the clock gates and clocked their pins 110 ps too early, and each
pin is fed after the tree is built by a buffer of its own, from the ungated
tree buffer whose arrival fits the top's mean register arrival less the
slice's insertion delay from its slow view (229.7 ps).

.. code-block:: text

   cts: u_slice0 clock from delaynet_59_clk (225.6 ps, 12.0 um away) for a pin target of 250.2 ps
   cts: u_slice1 clock from clknet_1_1_0_clk (193.3 ps, 52.3 um away) for a pin target of 250.2 ps
   cts: u_slice0 clock pin at 256.4 ps
   cts: u_slice1 clock pin at 235.0 ps
   cts: clk mean register clock arrival 482.0 ps

The ready outputs and the slices' rst_n pins are gated by the synchronized
core reset, whose net reaches every register of the top. Buffered as one
tree, it reached ``wt_ready`` through 25 buffers (685 ps against a 518 ps
budget) and the slices' rst_n pins 220 ps late. The two cells that drive the
reset net are copied for these seven loads alone, and placement setup at SS
went from -197.3 ps to -75.0 ps. Setup repair also keeps its repeaters now:
removing them had left the 250 um scan input wires to the east slices at
480 ps of slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Full pass
   * - Setup at SS after placement
     - -61.2 ps
     - -75.0 ps
   * - Mean register clock arrival
     - 552 ps
     - 482 ps
   * - Clock latency spread on clk (report_clock_latency)
     - 243 to 697 ps
     - 218 to 621 ps, 96% of registers from 450 to 600 ps
   * - Setup at SS after the tree
     - -115.7 ps
     - -185.7 ps
   * - Hold buffers
     - 5,106
     - 8,089

Hold repair grew, because the input ports' minimum delay of 0 is counted
from the mean arrival while the ingress port registers, all behind clock
gates, come 20 to 70 ps later: 5,512 endpoints failed hold before repair,
most of them port registers. The worst setup paths after the tree run from
``u_ingress.skid_valid`` into the command registers of the slice ports, from
``scan_in[3]`` into the south-east slice, and from ``mask_valid`` into the
mask segment registers.

Top: routing demand
-------------------

A global route of that tree with a single extra iteration (``-allow_congestion``)
left 411,476 units of overflow, 171,328 of them on M6 and 129,460 on M2, in
the north band (85 to 88% of its area in cells) and along the east half of
the spine. Routing the clock nets on every layer instead of M6 and M7 made it
worse (485,967), so the clock leaves were not the cause. The east slices are
mirrored, so their beat pins run from east to west, but the east half's
ingress and fetch return ports ran from west to east like the west half's.
Every one of the 1,024 ingress and 576 return bits of the east slices
therefore crossed the others, about 115 um on average, in the north band and
the spine. The east halves' ports now run in reverse.

A second change moved the ingress port clock gates to earlier taps of the
tree within 50 um, so that the port registers came 30 ps ahead of the mean
late arrival. It did not remove the input hold misses. An input's minimum
delay counts from the clock of a reference register, and that clock path gets
no common-path credit against the port register's, so at FF with the clock
derates every one of the 2,048 wt_data inputs still missed hold by about
26 ps, while 1,214 port-to-skid register paths now missed it too:

.. code-block:: text

   2048 wt_data[] -> u_ingress.port_data[]$_DFF_P_/D
   1214 u_ingress.port_data[]$_DFF_P_/QN -> u_ingress.skid_data[]$_DFF_P_/D
    628 g_port[].u_port.cmd_weights -> beat_data[]$_DFF_P_/D

Hold repair of those 6,945 endpoints ran for 40 minutes without a line of
progress and was stopped, and the change was taken out. The inputs need about
30 ps of delay each at FF whatever their registers' skew, so hold buffers on
every input stay.

Top: the last clock tree run
----------------------------

With the east halves reversed, placement ended at -75.1 ps of setup at SS
with 50,787 cells, and the clock tree stage reached its timing repair with:

.. code-block:: text

   cts: u_slice0 clock pin at 257.7 ps
   cts: u_slice2 clock pin at 268.4 ps
   cts: before repair: SS setup -120.5 ps hold -126.6 ps, FF setup 61.8 ps hold -127.6 ps
   cts: clk mean register clock arrival 499.4 ps
   cts: 60410 cells

Setup and hold repair then ran, and the legalization after it, which may
move a cell up to 2,000 um to find a free site, was still in the detailed
placer's diamond search 45 minutes after the tree was built (seen with gdb
on the running process). The north port band holds the ingress port, skid
and command registers with their input buffers and fills 85% of its area at
placement, so the hold buffers on the inputs find no room near their pins.
The south band, under the south slices, is nearly empty.

The clock tree and global-route stages were then changed to repair slew and
setup only and to legalize at the default displacement, leaving hold to the
routed database. The tree stage then ended in 20 minutes:

.. code-block:: text

   cts: clk mean register clock arrival 497.3 ps
   cts: SS setup -114.9 ps hold -121.7 ps, FF setup 64.9 ps hold -127.9 ps, total negative slack -524.8 ps

A trial global route of this tree with two extra iterations (not a flow
stage, run by hand to judge the next step) left 203,105 units of overflow,
half of the first tree's, with total demand down from 2.17 to 1.56 million.
Nearly all of it is now horizontal, in grid cells of zero capacity just inside
the slices along their spine edges, under the middle of each slice (x 40 to
110 um and 230 to 290 um). The ingress wires come down on M7 across the whole
148.5 um width of a slice, but each slice has its 512 beat pins within 81 um
of its edge (9 to 90 um) and its 288 return pins within 43 um, so each bus
must narrow in the 15 um spine, whose horizontal tracks it overfills. The
next step is to spread each slice's beat and return pins along its whole
spine edge, in the order in which the top's buses cross it.

A first try of that step placed each weight's 16 beat bits, mask bit and
9 return bits together along the slice edge, with the commands, clock and
test pins in the middle. The slice then placed with +126.8 ps of setup, but
its clock tree stage found 4,163 hold endpoints and stopped at the hold
buffer limit after 3,817 buffers (RSZ-0060, -17.9 ps left at a value bank's
data input), against a clean stage with the gathered pins. The change was
taken back, so the slice of this record keeps its gathered pins, and the pin
spread needs its hold cause found first.

Not run
-------

The top was not routed, so it has no GDS, no whole sign-off run, no IR drop,
no clock layer report, no scan shift simulation and no flat timing. The next
steps are the slice pin order above, then the top floorplan: move part of the
ingress pipeline out of the north band (into the spine, or into a taller
north band with the die outline changed for this reason), and repair the
inputs' hold with one delay cell per input in place of the input buffer.
