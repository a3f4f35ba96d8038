Fifth routed top
================

``make -j2 signoff`` in the release clone of the record Fourth routed top,
whose build folder kept that run's results. The slice's stages were up to
date and its whole sign-off run ran again; the top ran again from its power
grid (the top's settings changed). The top's stages up to placement ran on
the flow of commit 23298e6, the clock tree stage and all later ones on the
flow of commit 356e757 (pulled while placement ran; the placement files are
the same in both). Both sign-off runs and the own checks read the files of
commit 356e757. Slice on 6 threads, top on 8.

Clock stage trials on this run's placement, in a scratch build folder while
this run routed, led to commit 28cbf52; they are described below. That
commit is not in this run.

Changes and their causes
------------------------

Each change comes from a report of the record Fourth routed top:

- clocks, port skew (145.0 ps, 471 port registers late) and setup (-29.9 ps,
  u_ingress.port_first into u_shadow.buffer_count[3], whose launch clock
  came 218 ps after its capture clock): the tree builder puts the clock gates
  on a tree of their own and clustered them over 297 um (its log: "Macro
  sinks will be clustered in groups of up to 4 and with maximum cluster
  diameter of 297.0 um"), so a leaf fed a fetch output gate 111 um away, and
  gate copies served registers in two channels 80 um apart. The gate tree
  now clusters at 25 um (``cts_gate_cluster_diameter``), and a gate copy
  also splits when its registers spread over 50 um (``clock_gate_span``).
  Groups that run late lose the nearest delay buffer above them, and the
  ungated register tree's leaves are delayed like early gates.
- electrical (835 slow pins at SS, led by registers' and gates' outputs):
  the global-route stage's slew repair now also takes registers and logic
  cells to the strongest size of their function and threshold flavour.
- Each clock tree stage reports how far the port registers lie from the mean
  register arrival.

Stages
------

.. code-block:: text

   place: SS setup 21.4 ps hold 9.4 ps, FF setup 210.0 ps hold -14.7 ps, total negative slack 0.0 ps
   cts: 124 clock gate copies
   cts: 11 leaf nets wider than 30.0 um split, 27 leaf buffer copies
   cts: 54 clock repeaters on nets that reach farther than 45.0 um
   cts: u_slice0 clock pin at 299.2 ps   (u_slice1 297.2, u_slice2 301.3, u_slice3 299.6; target 287.1 ps)
   cts: 46 delay buffers taken out above late clock gates and leaf buffers
   cts: 51 clock buffers ahead of early clock gates and leaf buffers
   cts: clk mean register clock arrival 495.6 ps
   cts: clk port registers 3335, 664 over 47.2 ps from the mean of 495.6 ps, worst +75.3 ps at u_ingress.port_data[1623]
   cts: SS setup -37.4 ps hold 14.7 ps, FF setup 145.7 ps hold 3.2 ps, total negative slack -234.7 ps
   route: global: SS setup -50.7 ps hold 13.6 ps, FF setup 130.4 ps hold -3.6 ps, total negative slack -597.0 ps
   route: after repair: SS setup -35.2 ps hold 6.5 ps, FF setup 143.9 ps hold -11.7 ps, total negative slack -263.0 ps
   route: round 1: 1324 drivers upsized for slew over 62 ps, 1728 other drivers of slow pins left
   route: round 2: 404 drivers upsized for slew over 62 ps, 2171 other drivers of slow pins left
   route: after upsizing round 2: SS setup -75.1 ps hold -16.7 ps, FF setup 140.8 ps hold -42.4 ps, total negative slack -512.8 ps
   route: 345 delay cells at 108 hold endpoints under 20 ps, 22 short of their need
   route: final: SS setup -51.5 ps hold 12.4 ps, FF setup 135.7 ps hold -7.5 ps, total negative slack -453.6 ps
   global route: 0 overflows (31 in the fourth routed top)

The clock stage's worst setup path is the core reset synchronizer into the
ready outputs: the synchronizers stand by the clock port at the die's west
edge, and their leaf sat behind three repeaters at the end of the register
tree, 160 ps after the mean. The global-route stage's worst path is an
ingress input, wt_data[703] into u_ingress.port_data[703], behind three
HB4 delay cells that hold repair had stacked on the input (465 ps of the
path, slews up to 157 ps).

The slices' clock pins came out 35 ps late: their taps were chosen for the
mean of 518.7 ps before the group balancing moved it to 495.6 ps.

Clock stage trials
------------------

On this run's placement, in a scratch build folder (4 threads), the clock
tree stage ran four more times while this run routed. What each trial
showed:

.. code-block:: text

   trial 1 (this run's flow before the delay buffer removal):   port registers 1147 over, worst +97.5 ps; SS setup -2.8 ps
   trial 2 (late groups also take an earlier tap):               stopped on EST-0104 (inconsistent parasitics) in insert_buffer
   trial 3 (taps applied after the resizer's edits; balancing before the SRAM and slice taps,
            aimed at the port registers' mean):                  port registers 1971 over, all +51.2 ps on average
   trial 4 (every arrival taken midway between early and late,
            as sign-off's mean is):                              port registers 0 of 3336 over, worst +24.6 ps;
                                                                 SS setup +16.1 ps, FF hold +2.1 ps after the stage's repair

The clock stage had measured each group, tap and pin with its late arrival
(``arrival_max_rise``), while the mean that port skew counts from is midway
between the early and the late arrival of each register's clock: every group
read about 45 ps late against it, so this run took delay buffers out of
groups that were on target. Commit 28cbf52 measures every arrival as
sign-off's mean does (``clock_latency``), balances the groups before the
SRAM and slice taps, which then aim at the same target, and moves a late
group with no delay buffer above it to an earlier tap nearby. It has not
been routed.

Global route of the new tree, and a stage split
-----------------------------------------------

The global-route stage then ran in the same scratch folder on trial 4's
tree (6 threads). OpenSTA stopped on a segmentation fault
(``sta::Path::vertex``) at the first path search after the second upsizing
round, before the hold step. The stage now writes the sized database and
ends; ``flow/openroad/top_global_route_hold.tcl`` routes it again in a fresh
session and adds the hold delay cells (commit after 28cbf52). That split ran
to its end:

.. code-block:: text

   route: global: SS setup -9.5 ps hold 7.4 ps, FF setup 212.4 ps hold -10.0 ps, total negative slack -94.3 ps
   route: after repair: SS setup -9.4 ps hold 6.1 ps, FF setup 208.6 ps hold -26.5 ps, total negative slack -44.0 ps
   route: round 1: 1179 drivers upsized for slew over 62 ps, 1538 other drivers of slow pins left
   route: round 2: 351 drivers upsized for slew over 62 ps, 1764 other drivers of slow pins left
   route: after upsizing round 2: SS setup -13.8 ps hold 4.9 ps, FF setup 209.5 ps hold -9.9 ps, total negative slack -97.0 ps
   route: sized, routed again: SS setup -13.6 ps hold 4.9 ps, FF setup 209.0 ps hold -9.9 ps, total negative slack -97.1 ps
   route: 1061 delay cells at 372 hold endpoints under 20 ps, 0 short of their need
   route: final: SS setup -14.3 ps hold 8.0 ps, FF setup 210.3 ps hold -2.7 ps, total negative slack -91.5 ps
   global route: 20 overflows, at slice 0's east edge (x 148.2 to 148.77 um, y 126 to 158 um)

Against this run's global route (SS setup -51.5 ps, FF hold -7.5 ps, no
overflow), setup and hold improve, but the overflow at slice 0's east edge
is back: the spine's edge columns there stay the limit (README, known
weaknesses).

Detailed routing and sign-off
-----------------------------

Detailed routing of this run started at about 15:57 and had finished its
iterations 0 to 13 when it was stopped at 19:05, with these violation
counts after each:

.. code-block:: text

   26698 9027 8342 2705 2000 1541 1259 1111 1081 996 841 743 668 627

at 6 to 9 minutes an iteration and 25 to 29 GB (the fourth top's took
2 h 38 min for 24 iterations). It could not end, with the final stage and
both sign-off runs after it, inside the working session, so the run was
stopped there (the make process group ended by its id). The top's sign-off, own checks, layout picture and final
figures of this run do not exist; the README's figures remain those of the
record Fourth routed top.

The slice's whole sign-off run at the start of this run:

.. code-block:: text

   SIGNOFF PASS wcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Next
----

Route the top with commit 28cbf52's tree and the split global-route stage;
keep the repeaters for slice-crossing nets out of the spine's edge columns
beside slice 0 (the remaining overflow and the LVS shorts' nets); stop hold
repair from stacking HB4 delay cells on the ingress inputs; run the hold ECO
alone on the machine.
