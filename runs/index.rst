Run records
===========

Each run that decided something has a record here. Figures in the README and
the specification name the record that gives them.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - What ran
     - Outcome
   * - `First placement <2026-12-23-first-placement.rst>`_
     - 7ff2fa2
     - slice synthesis to detailed placement, top synthesis and timing
     - slice placed with +158.6 ps at SS, top synthesized with +129.9 ps
   * - `First layout <2026-12-23-first-layout.rst>`_
     - 87c1f31
     - slice to GDS and a whole sign-off run, top to its clock tree
     - slice fails on 1.7 ps setup, 8.8 ps hold and 18 slew pins; top 115.7 ps short after its tree
   * - `Full pass <2026-12-24-full-pass.rst>`_
     - 7dba24b
     - slice to GDS with its ECO round and a whole sign-off run, top to its clock tree
     - slice OPEN on IR alone (VSS 0.703%); top placed with its clock tree, not routed
   * - `Spread slice pins <2026-12-24-spread-pins.rst>`_
     - ffb4b09
     - slice pins in 32 bundles, slice to GDS and a whole sign-off run, top trial to global route, top to its clock tree
     - slice FAIL on 3.1 ps setup and OPEN on IR; top global route without overflow where the gathered pins left 203,105
   * - `Routed top <2026-12-24-routed-top.rst>`_
     - e9c0a66
     - both levels rebuilt from a clean checkout, top to GDS, whole sign-off runs of both, flat timing and own checks
     - slice as before (OPEN: 3.1 ps setup, IR); top routed to GDS with 22 router violations, sign-off FAIL on slack, slew, IR, routing, LVS shorts, crossings, rtl and macros
   * - `Slice strap pitch <2026-12-24-slice-strap-pitch.rst>`_
     - ca5fe3c and the slice's M5 strap pitch of 2.7 um
     - slice from synthesis to GDS with its ECO, two whole sign-off runs, own checks
     - slice SIGNOFF PASS (setup +13.3 ps, hold +8.5 ps, IR 0.239% / 0.253%); own utilization and clock layer checks fail
   * - `Second routed top <2026-12-25-second-routed-top.rst>`_
     - 061aad0, final stage of ee65dbe
     - top from synthesis to GDS on the previous slice views, hold ECO tried, whole sign-off run, own checks and flat timing
     - top SIGNOFF OPEN (23 passed; open slack -5.9 ps / hold -23.1 ps, electrical, clocks, IR, one router violation, levels); rtl, crossings, macros, DRC and LVS pass
   * - `Third routed top <2026-12-25-third-routed-top.rst>`_
     - 23e930d
     - ``make -j2 signoff`` from an empty build folder: both levels to GDS on the signed-off slice, both sign-off runs whole, own checks
     - slice SIGNOFF PASS (27 passed); top FAIL (setup -13.4 ps, hold -19.1 ps; structure, equiv and rtl fail on scan output loops, DRC and LVS on the slice cell in the top GDS, 144 router violations); levels passes
   * - `Fourth routed top <2026-12-25-fourth-routed-top.rst>`_
     - 6d8b34b (top flow), 51dbc20 (sign-off files)
     - ``make -j2 signoff`` on the previous run's build folder: slice sign-off again, top from its power grid to GDS, both sign-off runs whole, own checks; partial sign-off runs (drc; sdc, constrained, exceptions; crossings) on the third and fourth tops' databases
     - slice SIGNOFF PASS; top FAIL with 18 passed: structure, equiv, rtl, IR and DRC pass but for stale pending rows, LVS traced (two supply shorts), 17 router violations; setup -29.9 ps, hold -23.9 ps, port skew 145.0 ps; crossings on the scan inputs, listed since
   * - `Fifth routed top <2026-12-25-fifth-routed-top.rst>`_
     - 356e757 (top from its clock tree; placement of 23298e6); trials to 28cbf52
     - slice whole sign-off run; top power grid to detailed routing (stopped after iteration 13 of 24); clock stage and global-route trials
     - slice SIGNOFF PASS; top global route without overflow (SS setup -51.5 ps), detailed routing unfinished, no top sign-off; new clock stage keeps every port register inside the skew limit at its estimate
   * - `Sixth routed top <2026-12-25-sixth-routed-top.rst>`_
     - 9ee1208 (top from scan insertion), bdf3d13 (detailed routing capped); trials to d19d671, be4b4dd
     - slice whole sign-off runs; top scan insertion to detailed routing three times (8 threads, 6 threads, capped at 11 iterations), each killed by the OOM killer after iteration 11; delay cell trial to global route
     - slice SIGNOFF PASS; top global route without overflow (SS setup -19.2 ps, FF hold -2.3 ps), port registers inside the skew limit at the clock stage, 77 router violations after iteration 11; no top GDS or sign-off
   * - `Seventh routed top <2026-12-26-seventh-routed-top.rst>`_
     - e4fc7e6 (top from synthesis to global route, RTL of 02f863e), bf5e82e (detailed routing to sign-off)
     - slice whole sign-off run; top from synthesis to GDS, whole sign-off run, flat timing and own checks
     - slice SIGNOFF PASS; top SIGNOFF OPEN with 24 passed (setup -12.1 ps, hold -6.3 ps, port skew 50.4 ps at 1 register, 629 slew pins, 53 router violations and 18 supply shorts after a cap at iteration 5); clock slew, crossings and rtl pass
   * - `Closure trials <2026-12-26-closure-trials.rst>`_
     - b42f1c9 (trial top, earlier slice views and RTL), 2e947ff (step trials)
     - trial top from synthesis to detailed routing iteration 1; useful-skew, hold cell, reset register and router trials on its and the slice's databases
     - two-cut rail stacks: 15,168 and 1,881 violations after iterations 0 and 1 (19,728 and 4,154 before); DRT-1231 reproduced on the unchanged routed slice
   * - `Closure runs <2026-12-26-closure-runs.rst>`_
     - RTL 1d73048; slice flow 2e947ff; top flow fda6e66 through detailed routing, hold ECO 95dc95f, final stage 958ac67
     - both levels from a clean build folder to GDS, whole sign-off runs, own checks, hold ECO tried
     - slice SIGNOFF PASS (28) on the 273-row outline; top SIGNOFF OPEN with 23 passed (second run, with the new rows): setup and port skew pass; open hold -4.4 ps, 622 slew pins, 3 supply shorts, IR 1.955%, 2 DRC markers
   * - `Release 1.0 <2026-12-26-release-1.0.rst>`_
     - the closure runs' databases, hand-off scripts of 17e7e22
     - ``make handoff`` on the final databases of both levels, every view read back
     - handoff check PASS, every port group of both levels within 0.7 ps of the netlist with parasitics; not signed off
   * - `Post-route ECO runs <2026-12-26-eco-runs.rst>`_
     - top flow b06e628 through detailed routing, ac44b96 for the post-route ECO and final stage; pending rows c1f9976; slice and RTL of the closure runs
     - causes traced (router markers, flat budget, slew, IR, DRC, clock layers); run A (hold ECO on the closure database); run B (top again from the floorplan, post-route ECO, whole sign-off runs, own checks); slice trial on a branch
     - run A ended without its database; run B top SIGNOFF OPEN with 27 passed: hold +0.9 ps, routing, LVS and IR (1.76%) pass; open 31 slew pins and 2 M4.S.2 markers inside the slice; own flat timing (-5.9 ps), skew (48.2 ps) and clock layers fail
   * - `Second ECO runs <2026-12-26-second-eco-runs.rst>`_
     - slice final stage d00c8d5; run C ECO aa6aa6d; run D top 1324dab with ECO 4e002f0; run E ECO and final stage 303b2be
     - causes traced (slice M4 line ends at supply vias, edge-channel slew, return-path hold, early port registers, clock jogs under the rails' stack pads); slice S (final stage, sign-off); run C and run E (run B's routed top through the new post-route ECO); run D (top from the floorplan with the stack pads on the tracks); whole sign-off runs and own checks of each
     - slice S SIGNOFF PASS (28 passed); run E top SIGNOFF OPEN with 28 passed, open only 10 slew pins; DRC, slack (hold +3.3 ps), clocks pass; own flat timing and skew pass, clock layers fail at both levels; run D failed DRC on V4 spacing at the on-track stacks
   * - `Edge channel run <2026-12-27-edge-channel-run.rst>`_
     - run F top flow edf46c5 (``make -j2 signoff``, fresh clone); run G post-route ECO and final stage ed66363; clock tree stage trials fdf1cca
     - causes traced (edge-channel slew, HB cells at SRAM pins, clock repeaters taken out by the tree's balancing, port budget reference read before parasitics); run F (top from the floorplan with the edge channels closed below M7, both sign-off runs, own checks); run G (run F's routed top through the new ECO, sign-off, own checks); two clock tree stage trials
     - run F top SIGNOFF FAIL with 26 passed (hold -8.7 ps at FF, 15 slew pins, worst 145.8 ps on a clock net across a south slice), no net left in the edge channels; run G top SIGNOFF OPEN with 28 passed, slack passes, open 11 slew pins; run E stays the best top
   * - `Write credit run <2026-12-27-write-credit-run.rst>`_
     - RTL edca745 (run H), 9dbb668 (run I); top clock tree 6d03572 (run J); slice flow unchanged since slice S
     - both levels from an empty build folder; run H and run I to the top's clock tree stage, a tree stage trial, run J from the top's clock tree stage into detailed routing; the slice's whole sign-off run
     - slice SIGNOFF PASS (28); top not routed: run H -250.5 ps at the tree stage (credit behind the hazard check), run J global route without overflow (SS -19.8 ps, FF hold -3.1 ps) and 2,247 router violations after iteration 1 when the run was stopped for time
   * - `Write credit route <2026-12-27-write-credit-route.rst>`_
     - top global route 6d03572 (run J); detailed routing, post-route ECO, final stage and sign-off f01ff4d (run K); post-route ECO and final stage 8e8025c (run L)
     - run K: run J's global route routed in detail, the post-route ECO with path-based crossing repeaters, both whole sign-off runs, own checks; replays of the ECO; run L on run K's routed database
     - slice SIGNOFF PASS (28); run K top SIGNOFF FAIL with 27 passed: hold -38.6 ps at SS (the ECO's delay cells in front of clock pins) and shift setup -6.0 ps, open 9 slew pins; run L top SIGNOFF OPEN with 28 passed, slack passes (setup +11.0 ps, hold +0.8 ps), open only the 9 slew pins; staging SRAMs measured at 2.992 and 2.997 mW
   * - `Waiting fetch credit <2026-12-28-waiting-fetch-credit.rst>`_
     - RTL 4a66f09, f42a892 and a35bf73; run N to detailed routing b5826f2, post-route ECO and sign-off 3256d11
     - testbench steps of the write beside a waiting fetch, three RTL changes, the top rebuilt from synthesis, the slice's whole sign-off run
     - steps fail on the RTL before (201 and 62 cycles) and pass after; slice SIGNOFF PASS (28); run M stopped at -143.3 ps (placement) and -68.8 ps (global route) at the port's busy lookup; run N top SIGNOFF OPEN with 28 passed (setup +8.0 ps, hold +3.0 ps), open 12 slew pins on multi-pin nets; own flat timing stopped on a load-less clock repeater
   * - `Exact wait flag <2026-12-28-exact-wait-flag.rst>`_
     - RTL 177b7c5 (run O1), d10fa72 (run O2), 35fe68a (run O3); run O3's post-route ECO 85744ab
     - the testbench step of a fetch waiting on a partly covered group, three versions of the wait flag's lookup, the top rebuilt from synthesis to its post-route ECO, the slice's whole sign-off run
     - step fails on the RTL before (199 cycles for 198) and passes after; slice SIGNOFF PASS (28); run O3 detailed routing left 574 violations, the post-route ECO began at SS -23.3 ps and ended with 4,147 routing violations; no top sign-off
   * - `Parallel make run <2026-12-28-parallel-make-run.rst>`_
     - run P ec2dbcc; run Q a45252c
     - ``make -j2 signoff`` from an empty build folder (run P, stopped in the top's post-route ECO), after the top's power grid and clock tree stages were made to wait for the slice views; the same command resumed from run P's build folder to both sign-offs and the own checks (run Q)
     - the slice's views were written before the top's power grid stage started; slice SIGNOFF PASS (28) in both runs; top stages to detailed routing equal run O3's (574 violations); run Q's post-route ECO ended with 4,147 routing violations, 4,098 of them in one window of the north port band; top SIGNOFF FAIL (23 passed; setup -1301.8 ps, hold -251.5 ps, 63 LVS shorts, port skew 299.0 ps)

Runs
----

Setup is the worst slack at SS and hold the worst at FF, both in the func
mode. Figures of routed levels come from sign-off, the others from the flow
logs at the stage reached. Overflow is the global router's final total.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - Setup (WNS)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - First placement
     - ``wcu_slice``
     - detailed placement
     - +158.6 ps
     - 0
     - +11.3 ps
     - not routed
     - not run
     - die 11,026 um²
   * - First placement
     - ``bowfin_wcu``
     - synthesis
     - +129.9 ps
     - 0
     - -14.0 ps
     - not routed
     - not run
     - not placed
   * - First layout
     - ``wcu_slice``
     - GDS, sign-off
     - -1.7 ps
     - not recorded
     - -8.8 ps
     - 0
     - 0
     - die 11,026 um², cells 3,452 um²
   * - First layout
     - ``bowfin_wcu``
     - clock tree
     - -115.7 ps
     - -3,631.6 ps
     - +2.4 ps
     - not converged, stopped
     - not run
     - die 68,474 um²
   * - Full pass
     - ``wcu_slice``
     - GDS with ECO, sign-off
     - +13.1 ps
     - 0
     - +3.2 ps
     - 0
     - 0
     - die 11,026 um², cells 3,508 um²
   * - Full pass, first tree
     - ``bowfin_wcu``
     - clock tree with repair
     - -185.7 ps
     - -16,750.9 ps
     - -24.2 ps
     - 411,476 after one iteration
     - not run
     - die 68,474 um²
   * - Full pass, last tree
     - ``bowfin_wcu``
     - clock tree, before repair
     - -120.5 ps
     - -8,456.2 ps
     - -127.6 ps
     - not routed
     - not run
     - die 68,474 um²
   * - Spread slice pins
     - ``wcu_slice``
     - GDS with ECO, sign-off
     - -3.1 ps
     - -3.1 ps
     - +7.4 ps
     - 0
     - 0
     - die 11,026 um², cells 3,485 um²
   * - Routed top
     - ``wcu_slice``
     - GDS with ECO, sign-off (same figures as Spread slice pins)
     - -3.1 ps
     - -3.1 ps
     - +7.4 ps
     - 0
     - 0
     - die 11,026 um², cells 3,485 um²
   * - Routed top
     - ``bowfin_wcu``
     - GDS, sign-off
     - -35.7 ps
     - -1,066.1 ps (flow)
     - -21.6 ps
     - 0
     - 22 router violations
     - die 71,299 um²
   * - Slice strap pitch
     - ``wcu_slice``
     - GDS with ECO, sign-off
     - +13.3 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - die 11,026 um², cells 3,512 um²
   * - Second routed top
     - ``bowfin_wcu``
     - GDS, sign-off
     - -5.9 ps
     - -10.8 ps (flow)
     - -23.1 ps
     - 0
     - 1 router violation, DRC passes
     - die 71,299 um², cells 9,985 um²
   * - Third routed top
     - ``wcu_slice``
     - GDS with ECO, sign-off (rebuilt, same figures as Slice strap pitch)
     - +13.3 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - die 11,026 um², cells 3,512 um²
   * - Third routed top
     - ``bowfin_wcu``
     - GDS, sign-off
     - -13.4 ps
     - -37.2 ps (flow)
     - -19.1 ps
     - 0
     - 144 router violations, DRC fails (7,182 markers)
     - die 71,299 um², cells 10,155 um²
   * - Fourth routed top
     - ``bowfin_wcu``
     - GDS, sign-off
     - -29.9 ps
     - -761.3 ps (flow, scan inputs timed)
     - -23.9 ps
     - 31
     - 17 router violations, DRC passes
     - die 71,299 um², cells 10,453 um²
   * - Fifth routed top
     - ``bowfin_wcu``
     - global route; detailed routing stopped after iteration 13 (627 violations)
     - -51.5 ps (flow, global route)
     - -453.6 ps (flow)
     - -7.5 ps (flow)
     - 0
     - not run
     - not measured
   * - Fifth routed top, clock stage trial 4 and split global route
     - ``bowfin_wcu``
     - global route (scratch folder, commit 28cbf52 and the split stage)
     - -14.3 ps (flow)
     - -91.5 ps (flow)
     - -2.7 ps (flow)
     - 20
     - not run
     - not measured
   * - Sixth routed top
     - ``bowfin_wcu``
     - detailed routing to iteration 11 (77 violations), then killed by the OOM killer
     - -19.2 ps (flow, global route)
     - -137.1 ps (flow)
     - -2.3 ps (flow)
     - 0
     - 77 router violations
     - not measured
   * - Sixth routed top, delay cell trial
     - ``bowfin_wcu``
     - global route before the hold step (scratch folder, commit d19d671)
     - -14.5 ps (flow)
     - -75.2 ps (flow)
     - -13.7 ps (flow, before the hold step)
     - 0
     - not run
     - not measured
   * - Seventh routed top
     - ``wcu_slice``
     - GDS with ECO, sign-off (up to date, same figures as Slice strap pitch)
     - +13.3 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - die 11,026 um², cells 3,512 um²
   * - Seventh routed top
     - ``bowfin_wcu``
     - GDS, sign-off
     - -12.1 ps
     - -21.9 ps (sign-off)
     - -6.3 ps
     - 0
     - 53 router violations, 18 supply shorts; DRC passes
     - die 71,299 um², cells 10,407 um²
   * - Closure trials
     - ``bowfin_wcu``
     - detailed routing to iteration 1 (trial top, scratch folder)
     - -14.1 ps (flow, global route)
     - -53.4 ps (flow)
     - -3.6 ps (flow)
     - 0
     - 1,881 router violations after iteration 1
     - not measured
   * - Closure runs
     - ``wcu_slice``
     - GDS without ECO (the ECO stopped on DRT-1231), sign-off
     - +5.3 ps
     - 0
     - +5.0 ps
     - 0
     - 0
     - die 10,866 um², cells 3,506 um²
   * - Closure runs
     - ``bowfin_wcu``
     - GDS, sign-off
     - +13.6 ps
     - 0
     - -4.4 ps
     - 0
     - 3 router violations (M3 supply shorts); DRC 2 M4.S.2 markers
     - die 70,858 um², cells 10,407 um²
   * - Closure runs, hold ECO
     - ``bowfin_wcu``
     - hold ECO and final stage (left out of the chain)
     - +4.9 ps (flow)
     - 0 (flow)
     - -12.3 ps (flow)
     - 0
     - 902 router markers in the ECO session
     - not measured
   * - Post-route ECO runs, run A
     - ``bowfin_wcu``
     - hold ECO on the closure database with the rules dropped
     - not measured
     - not measured
     - not measured
     - 0
     - 0 router violations in the ECO session; the process ended without its database
     - not measured
   * - Post-route ECO runs, run B
     - ``bowfin_wcu``
     - floorplan to GDS with the post-route ECO, sign-off
     - +19.9 ps
     - 0
     - +0.9 ps
     - 0
     - 0 router violations after the ECO (4 before); DRC 2 M4.S.2 markers inside the slice
     - die 70,858 um², cells 10,742 um²
   * - Second ECO runs, slice S
     - ``wcu_slice``
     - final stage again (supply vias near M4 line ends out), views, sign-off
     - +5.3 ps
     - 0
     - +5.0 ps
     - 0
     - 0 violations; DRC and LVS pass
     - die 10,866 um²
   * - Second ECO runs, run D
     - ``bowfin_wcu``
     - floorplan (stack pads on the tracks) to GDS with the post-route ECO, sign-off
     - +19.6 ps
     - 0
     - +3.2 ps
     - 0
     - 0 router violations after the ECO (7 before); DRC 3,812 V4.S.1-2-3 markers at the rails' stacks
     - die 70,858 um²
   * - Second ECO runs, run E
     - ``bowfin_wcu``
     - run B's routed top through the post-route ECO to GDS, sign-off
     - +19.1 ps
     - 0
     - +3.3 ps
     - 0
     - 0 router violations after the ECO (4 before); DRC passes
     - die 70,858 um², cells 10,770 um²
   * - Edge channel run, run F
     - ``bowfin_wcu``
     - top from the floorplan to GDS, sign-off
     - +9.1 ps
     - 0
     - -8.7 ps
     - 0
     - 0 router violations after the ECO (1 before); DRC passes
     - die 70,858 um², cells 10,741 um²
   * - Edge channel run, run G
     - ``bowfin_wcu``
     - run F's routed top through the post-route ECO to GDS, sign-off
     - +9.9 ps
     - 0
     - +3.6 ps
     - 0
     - 0 router violations after the ECO (1 before); DRC passes
     - die 70,858 um², cells 10,752 um²
   * - Write credit run, slice
     - ``wcu_slice``
     - GDS without ECO (the ECO stopped on DRT-1231), sign-off
     - +5.3 ps
     - 0
     - +5.0 ps
     - 0
     - 0 violations
     - die 10,866 um², cells 3,506 um²
   * - Write credit run, run H
     - ``bowfin_wcu``
     - clock tree
     - -250.5 ps (flow)
     - -10,637.7 ps (flow)
     - +1.6 ps (flow, FF)
     - not routed
     - not run
     - not measured
   * - Write credit run, run J
     - ``bowfin_wcu``
     - global route; detailed routing stopped in iteration 2
     - -19.8 ps (flow, global route)
     - -99.0 ps (flow)
     - -3.1 ps (flow, FF)
     - 0
     - 2,247 router violations after iteration 1
     - not measured
   * - Write credit route, slice
     - ``wcu_slice``
     - sign-off of the slice of the record Write credit run
     - +5.3 ps
     - 0
     - +5.0 ps
     - 0
     - 0 violations
     - die 10,866 um², cells 3,506 um²
   * - Write credit route, run K
     - ``bowfin_wcu``
     - run J's global route to GDS, sign-off
     - +11.0 ps
     - 0
     - -27.6 ps
     - 0
     - 0 router violations after the ECO (4 before); DRC passes
     - die 70,858 um², cells 10,831 um²
   * - Write credit route, run L
     - ``bowfin_wcu``
     - run K's routed top through the post-route ECO of 8e8025c to GDS, sign-off
     - +11.0 ps
     - 0
     - +0.8 ps
     - 0
     - 0 router violations after the ECO (4 before); DRC passes
     - die 70,858 um², cells 10,832 um²
   * - Waiting fetch credit, run M (second start)
     - ``bowfin_wcu``
     - synthesis to global route, stopped as detailed routing started
     - -74.5 ps (global route)
     - -237.0 ps
     - +5.4 ps (SS)
     - 0
     - not routed
     - not measured
   * - Waiting fetch credit, slice
     - ``wcu_slice``
     - sign-off of the slice of the record Write credit run
     - +5.3 ps
     - 0
     - +5.0 ps
     - 0
     - 0 violations
     - die 10,866 um², cells 3,506 um²
   * - Waiting fetch credit, run N
     - ``bowfin_wcu``
     - synthesis to GDS with the post-route ECO of 3256d11, sign-off
     - +8.0 ps
     - 0
     - +3.0 ps
     - 0
     - 0 router violations before and after the ECO; DRC passes
     - die 70,858 um², cells 11,133 um²
   * - Parallel make run, run Q
     - ``bowfin_wcu``
     - run P's routed top through the post-route ECO to GDS, sign-off
     - -1301.8 ps
     - -6.079 ns
     - -240.9 ps
     - 0
     - 4,147 router violations after the ECO (574 before); DRC fails (466 markers)
     - die 70,858 um², cells 11,479 um²
