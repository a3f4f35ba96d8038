Spread slice pins
=================

Commits dca8346 (slice pins), 77575e2 (top hold room, SRAM clock taps, ECO
stage), 5078b8f (east scan ports) and ffb4b09 (constraints after the tree),
RTL of commit 8e5731f. The slice ran ``make views-slice`` on eight OpenROAD
threads and ``signoff run signoff/wcu_slice.toml --record`` whole. The top
trial on the placed slice's abstract ran on six threads, the top runs on
eight.

Slice pins
----------

The last full pass left the top's global route with 203,105 units of
overflow, because each slice gathered its 544 beat and mask pins within 81 um
and its 288 return pins within 43 um of its 148.5 um spine edge. The pins now
stand in 32 bundles along the whole edge, each with one weight's 16 beat bits,
its mask bit and 9 return bits, and the commands, clock and test pins sit
between bundles 15 and 16. The top's ports already run in that bundle order.

The first try of this order stopped in the slice's clock tree stage at the
hold buffer limit (RSZ-0060 after 3,817 buffers). The tree is now saved
before hold repair, and its hold misses within the 10 ps margin at FF were
read by start and end point:

.. code-block:: text

   ff hold within 10 ps: 3174
     1434    -30.6  u_write_buffer.entry_data[]/QN -> u_write_buffer.entry_data[]/SI
      512    -25.6  beat_data[] -> sN_data[]/D
      245    -47.5  u_bank_port.merge_data[]/QN -> u_bank_port.g_value_bank[].u_bank.u_ram/wd_in[]
      125    -33.9  u_write_buffer.entry_data[]/QN -> u_bank_port.merge_data[]/SI

Two thirds are shift paths between registers on different gated trees, which
the chain, stitched by location, joins all over the slice. Hold repair may
now use 40% buffers in place of 20%, and it ended with 4,253 hold buffers.
A chain order that keeps each gated tree's registers together would need far
fewer and was not tried.

.. code-block:: text

   cts: before repair, setup 95.2 ps, hold -57.5 ps
   cts: SS setup 5.1 ps, hold 26.8 ps
   cts: FF setup 148.4 ps, hold 7.9 ps
   route: 0 violations after detailed routing
   eco: after repair, SS setup 10.2 ps, hold 28.0 ps
   eco: 38 nets to reroute
   eco: routed, SS setup -3.1 ps, hold 27.8 ps
   eco: routed, FF setup 155.4 ps, hold 6.2 ps

Sign-off on this layout:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.003129 ns, u_write_buffer.read_index[0]/QN to
                 u_bank_port.g_value_bank[1].u_bank.u_ram/wd_in[8]; 1 of 9666 endpoints
   OPEN  ir      drop/VDD: 0.75429 % (at most 0.7), 5.28 mV at wire6683 (37.962, 72.63)
                 drop/VSS: 0.81129 % (at most 0.7), 5.68 mV at wire11010 (38.043, 72.9)
   SIGNOFF FAIL wcu_slice (not signed off): 25 passed; failed: slack; open: ir

The failing path crosses three HB4xp67 hold cells that repair put on the
value bank's write data, which must meet the SRAM's 50 ps hold time as well
as its setup time. The ECO reached +10.2 ps on the routed wires of the other
nets and lost 13 ps when its 38 touched nets were routed. The miss stands in
the pending list. Both IR maxima lie in the top row at x = 38 um, where an
SRAM clock branch and a long data wire are repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full pass
     - Spread pins
   * - Setup at SS, func
     - +13.1 ps
     - -3.1 ps
   * - Hold at FF, func and shift
     - +3.2 ps
     - +7.4 ps
   * - Clock insertion at SS / skew / port skew
     - 254 / 98 / 18.5 ps
     - 244 / 98 / 20.7 ps
   * - Clock slew at TT
     - 38 ps
     - 43.8 ps
   * - IR drop VDD / VSS
     - 0.630 / 0.703%
     - 0.754 / 0.811%
   * - Cells / cell area
     - 22,939 / 3,507.8 um²
     - 22,547 / 3,484.9 um²
   * - Power
     - 22.03 mW
     - 21.89 mW
   * - DRC / LVS
     - 0 / clean
     - 0 / clean

The project's own checks on this slice: scan shift PASS (4,657 flops), SLVT
0.5% PASS, utilization 55.31% at placement FAIL (56% +/- 0.41), clock layers
FAIL (88.1% of the trunk wire on M5 and M6, 24 nets with M3 or M4 pieces).

Top trial on the placed slice
-----------------------------

With the placed slice's abstract (``SLICE_VIEW=place``), the top's global
route ended with no overflow, where the gathered pins had left 203,105 units:

.. code-block:: text

   M6              495749         77827           15.70%             0 /  0 /  0
   M7             1516114        399745           26.37%             0 /  0 /  0
   Total          4732768       1206731           25.50%             0 /  0 /  0

The same run's clock tree stage added 5,590 hold buffers and legalized them
without delay. The north port band is now 13.5 um tall (die 348.84 x
204.39 um), each core data input is buffered by an HB4xp67, and hold repair
runs at the clock tree and global route stages. Before, the input hold misses
of 40 to 100 ps at FF and 50 to 130 ps at SS, which come from the input
reference clock's lack of common-path credit, had needed about 8,000 buffers
that the 85%-full 5.4 um band could not hold.

The placed abstract's clock pin carries every flop of the slice, so the
trial's slice clock pins came 80 ps after their targets and its timing was
not judged.

Top on the routed slice
-----------------------

Each top SRAM clock pin now has a buffer of its own from the tap nearest the
mean register arrival, and taps for the slice and SRAM pins must lie within
60 um, since one chosen 172 um away came 100 ps after its estimate. After
the tree:

.. code-block:: text

   cts: u_slice0 clock pin at 287.2 ps          (target 293.7 ps)
   cts: u_slice3 clock pin at 320.6 ps
   cts: u_mask.g_buffer\[0\].u_sram.u_ram clock pin at 520.4 ps   (target 517.8 ps)
   cts: SS setup -144.2 ps hold 7.5 ps, FF setup 49.2 ps hold 2.4 ps, total negative slack -894.5 ps

The worst paths were the east slices' scan ports in the function mode
(scan_out[3] -144.2 ps, scan_out[1] -103.3 ps, scan_in[1] -64.9 ps), with up
to 245 ps of repeated wire from the west end of the spine. Those four ports
now stand at the east end of the spine, and that run was stopped at global
route. Its global route read -726 ps of setup and -469 ps of hold, because
the stages after the tree read the constraints before setting
``clock_tree_built``, so the port budgets counted from the ideal clock. Read
again with the flag set, the same routing gave SS setup -144.3 ps and hold
-30.7 ps, with no overflow. Every stage after the tree now sets the flag.

The next worst path runs from the mask FIFO's head pointer to the east slice
ports' mask registers (-128.5 ps at global route), through a hold cell and a
chain of x2 and x3 repeaters that repair put on the pointer's long fan-out.
