First placement
===============

Commit 7ff2fa2, ``make place-slice synth-top abstract-slice timing-top`` on
six OpenROAD threads, from an empty build folder.

The slice was synthesized, floorplanned, given its power grid and scan
chain, and placed with port buffering, slew repair and setup repair at the
slow corner. Clocks are ideal at this stage, with the scan flops, clock
gates, 5% OCV, the 4% aging derate and the 30 ps setup uncertainty in. The
top was synthesized with the slice as a black box and timed with the placed
slice's timing view, without wire load.

Slice
-----

The worst path of the slice is the scan output port, whose output budget
takes 60% of the period. The worst path between registers has 200.1 ps to
spare, so no RTL change was called for in the slice.

.. code-block:: text

   synth: build/wcu_slice 14872 cells (13817 without buffers and ties), 4657 flops, 5 macros, 0 SLVT
   floorplan: die 148.500 x 74.250 um, core 147.420 x 73.170 um, planned utilization 55.5%
   floorplan: 871 pins on the south edge, one every 3 free tracks
   place: worst slack 158.6 ps, total negative slack 0.0 ps, hold 11.3 ps
   place: register to register worst slack 200.1 ps
   place: 16561 cells, 0 SLVT (0.0%)

The planned size of 26,000 cells per slice was an estimate. The first
synthesis at ``XBAR_SLOTS`` = 16 counts 14,872 cells, 57% of the plan, and
the specification now gives the count.

Top
---

The top's first RTL had 76.3 ps of slack at synthesis, on paths from the
reset synchronizer to ``wt_ready``, from the fetch wait state through the
busy select into the write-shadow counters, and from the descriptor SRAM into
the held-line and range registers. Those paths were cut with a register
each, and the mask staging took its new rule in the same change. The worst
path is now the mask port (``mask_valid`` after its 380 ps input budget,
ten levels into the segment registers).

.. code-block:: text

   synth: build/bowfin_wcu 36961 cells (35330 without buffers and ties), 13434 flops, 7 macros, 0 SLVT
   timing: clk worst slack 129.9 ps
   timing: ring_clk worst slack 838.1 ps
   timing: worst slack 129.9 ps, total negative slack 0.0 ps, hold -14.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit e87a532)
     - After (commit 7ff2fa2)
   * - Top worst setup slack at SS, synthesized
     - +76.3 ps
     - +129.9 ps
   * - Top cells at synthesis
     - 36,956
     - 36,961

The top counts 36,961 cells against the planned 17,000. The plan left out
most of the top's registers. Of its 13,434 flops, the ingress path holds
4,105, the beat and mask registers toward the slices 2,176, the fetch return
register 1,152, the scoreboard 1,333 and the four slice port stages about 800
each (counted by instance name in the synthesized netlist).

Not checked
-----------

Hold at the top is read with ideal clocks and no repair (-14.0 ps) and is
not a finding. The fast corner, clock trees, routing and parasitics were not
run here, and no ``signoff`` check beyond lock, design and bench ran on this
commit.
