Release 1.0
===========

Release 1.0 hands over the best routed databases of both levels, those of
the record Closure runs. It is not signed off: the slice gives
``SIGNOFF PASS wcu_slice``, and the top leaves the items of
``signoff/pending`` open (hold at FF, slew, three supply shorts, IR drop at
the descriptor SRAM, two DRC markers, and the own flat timing and clock
layer checks).

``make handoff`` wrote every view of both levels into ``build/handoff``
from those databases and read each one back: the abstract LEF with the
Liberty views, the netlists with the SPEF and the SDC of each mode. It ended
with ``handoff check: PASS``. Each timing view was written in an OpenROAD
session of its own for its corner, from constraints without driving cells,
and shifted by the grade's derates, since ``write_timing_model`` writes
none. The comparison below takes each port group's worst setup and hold
slack from the level's Liberty view and from its netlist with parasitics,
both in ``func``; the check fails above 5 ps.

.. code-block:: text

   level       corner group            ports  setup view   netlist    diff   hold view   netlist    diff
   wcu_slice   ss     bank input          11       858.8     858.8    +0.0      -163.7    -163.7    +0.0
   wcu_slice   ss     beat input         564       835.7     835.7    +0.0      -169.4    -169.4    +0.0
   wcu_slice   ss     err output           1       502.3     501.8    +0.5       332.7     333.2    -0.5
   wcu_slice   ss     rd output          289       484.0     483.3    +0.7       277.9     278.3    -0.4
   wcu_slice   ff     bank input          11       917.5     917.5    +0.0      -116.6    -116.6    +0.0
   wcu_slice   ff     beat input         564       892.7     892.7    +0.0      -119.8    -119.8    +0.0
   wcu_slice   ff     err output           1       677.7     677.2    +0.5       192.7     193.2    -0.5
   wcu_slice   ff     rd output          289       671.6     671.0    +0.6       162.4     162.9    -0.5
   bowfin_wcu  ss     fetch input          9      1078.8    1078.8    +0.0      -470.7    -470.7    +0.0
   bowfin_wcu  ss     fetch output      1154       -26.1     -26.3    +0.2       545.1     545.3    -0.2
   bowfin_wcu  ss     mask input         130       970.3     970.3    +0.0      -442.0    -442.0    +0.0
   bowfin_wcu  ss     mask output          1       -87.6     -87.9    +0.3       664.6     664.8    -0.2
   bowfin_wcu  ss     ring input          49      9458.6    9458.6    +0.0       -38.7     -38.7    +0.0
   bowfin_wcu  ss     ring output         49      9721.2    9721.0    +0.2       154.1     154.3    -0.2
   bowfin_wcu  ss     wt input          2056       945.1     945.1    +0.0      -463.3    -463.3    +0.0
   bowfin_wcu  ss     wt output            1       -99.8    -100.2    +0.4       639.8     640.2    -0.4
   bowfin_wcu  ff     fetch input          9      1050.3    1050.3    +0.0      -300.3    -300.3    +0.0
   bowfin_wcu  ff     fetch output      1154       350.5     350.3    +0.2       328.4     328.6    -0.2
   bowfin_wcu  ff     mask input         130       996.6     996.6    +0.0      -288.5    -288.5    +0.0
   bowfin_wcu  ff     mask output          1       313.6     313.4    +0.2       398.4     398.7    -0.3
   bowfin_wcu  ff     ring input          49      9712.0    9712.0    +0.0       -40.3     -40.3    +0.0
   bowfin_wcu  ff     ring output         49      9834.4    9834.2    +0.2        88.5      88.8    -0.3
   bowfin_wcu  ff     wt input          2056       939.6     939.6    +0.0      -307.2    -307.2    +0.0
   bowfin_wcu  ff     wt output            1       304.1     303.7    +0.4       387.1     387.5    -0.4
   handoff check: PASS

Every group agrees within 0.7 ps. The slacks come from the hand-off's
constraints (no driving cells, the grade's derates carried by the views),
not from sign-off's, so they are not sign-off's figures; the negative
output slacks at SS were not examined. The check fails on a bad input: with the fast views compared at the
slow corner it failed at every group, by up to 411 ps, and with views
written without derates it failed by 18 to 38 ps (both on the seventh
routed top's databases).

The check compares worst slack per port group, and it leaves out the
resets and the test ports. The derate step and the comparison use the same
netlist, so the check also confirms its own correction in part. The GDS is
copied, not read back by a layout tool. The clock layer reports that the
hand-off includes fail at both levels (slice 21 of 86 nets, top 146 of 577).
