Seventh routed top
==================

``make -j2 signoff`` in the release clone on commit e4fc7e6, on the build
folder of the record Sixth routed top. The slice's netlist came out of
synthesis identical, so its later stages were up to date, and its whole
sign-off run ran again. The top ran again from synthesis, on the RTL of
main (the crossing reset synchronizers of commits 84b7955 to 02f863e, which
assert at a clock edge) and the top flow of commit e4fc7e6, which holds the
delay cells beside their loads (commit d19d671), the hold listing of
commits 18ba283 and be4b4dd, and the two changes below. Slice on 6 threads,
top on 8. A first start on commit 0674e98 stopped in placement (see below).

Changes and their causes
------------------------

- Placement stopped at its constraint check on commit 0674e98: the ring
  reset synchronizer now samples ``rst_n`` at a ``ring_clk`` edge, and
  check_setup lists the first stage's D pin as an unconstrained endpoint,
  since ``rst_n`` has no clocked arrival. ``set_max_delay -from rst_n``
  bounds it (920.4 ps of slack at SS on the global placement). The check of
  commit e4fc7e6 lets such an endpoint pass only where report_checks finds
  its max_delay check, and still fails without the bound (own checks'
  self-test, case ``constraints``).
- Detailed routing stops after iteration 10 (commit e4fc7e6). The router
  runs the iteration that ``-droute_end_iter`` names as well: on the routed
  slice with 17 nets unrouted, ``-droute_end_iter 1`` ran iterations 0 and
  1. The sixth top's capped run (``-droute_end_iter 12``) therefore also
  entered iteration 12, the first on stubborn tiles, where all three of its
  runs ran out of memory. The nets of the violations left after iteration
  10 lose their wires and are routed once more by a second run of the
  router; on the routed slice, 17 nets so unrouted came back with 0
  violations in 19 minutes on 4 threads.

Stages
------

.. code-block:: text

   synth: build/bowfin_wcu 37175 cells (35566 without buffers and ties), 13527 flops, 7 macros, 0 SLVT
   scan: chain of 13401 flops on clk from scan_in[4] to scan_out[4]
   scan: chain of 118 flops on ring_clk from scan_in[5] to scan_out[5]
   place: 2195 input delay cells HB4xp67_ASAP7_75t_L beside their loads
   place: design repair: 5926 cells moved off the slices
   place: u_ring_reset.meta$_DFF_P_/D is bounded only by a path delay from an asynchronous input
   place: SS setup 10.2 ps hold 9.2 ps, FF setup 250.2 ps hold -10.1 ps, total negative slack 0.0 ps
   place: 51472 cells, 1160 SLVT (2.3%)
   cts: tree: clk port registers 3336, 0 over 47.2 ps from the mean of 528.6 ps, on average +4.6 ps, worst -41.0 ps at fetch_rsp_valid$_SDFF_PN0_
   cts: u_slice0 clock pin at 303.4 ps   (u_slice1 301.3, u_slice2 304.0, u_slice3 301.9; target 304.3 ps)
   cts: clk port registers 3335, 0 over 47.2 ps from the mean of 529.5 ps, on average +4.3 ps, worst -41.8 ps at fetch_rsp_valid$_SDFF_PN0_
   cts: SS setup 21.3 ps hold 15.5 ps, FF setup 217.3 ps hold 3.9 ps, total negative slack 0.0 ps
   route: global: SS setup -3.6 ps hold 4.4 ps, FF setup 203.8 ps hold -13.4 ps, total negative slack -8.5 ps
   route: 1921 cells moved off the slices
   route: after repair: SS setup -6.4 ps hold 9.3 ps, FF setup 205.2 ps hold -10.0 ps, total negative slack -26.8 ps
   route: round 1: 1084 drivers upsized for slew over 62 ps, 128 other drivers of slow pins left
   route: after upsizing round 1: SS setup -26.9 ps hold -1.8 ps, FF setup 209.8 ps hold -10.9 ps, total negative slack -176.8 ps
   route: round 2: 187 drivers upsized for slew over 62 ps, 141 other drivers of slow pins left
   route: 376 delay cells at 133 hold endpoints under zero, lifted to 20 ps, 0 short of their need
   route: final: SS setup -26.8 ps hold 10.4 ps, FF setup 205.5 ps hold -1.4 ps, total negative slack -177.3 ps

The delay cells beside their loads left 141 drivers of slow pins after the
second upsizing round, against 2,380 in the record Sixth routed top. The
first upsizing round cost 20.5 ps of SS setup. The worst setup path at
global route runs from ``check_line[2]`` to ``u_shadow.buffer_count[2]``:
its launch register's clock arrives 600.5 ps after the edge (two delay
buffers on its leaf, to hold it near the port registers' mean) and the
capture register's 469.0 ps, of which clock reconvergence gives back 55.1
ps; a chain of five BUFx3 repeaters takes 100 ps of the data path.
