# Bowfin-WCU

Bowfin-WCU is the 2:4 weight compaction unit of a sparse-training
accelerator. After each optimizer step it takes dense BF16 weights (128 per
cycle) and their 2:4 mask, checks and compacts every group of four into two
values with 2-bit positions, stores the compacted lines in four identical
slices of SRAM, and returns one 288-bit line from every slice to the next
layer's operand fetch. A register ring on its own clock reads and writes the
row descriptors and the error status. It is built for ASAP7 at 1.06 GHz
(943 ps) at the slow corner, for a seven-year always-on reliability grade, as
four copies of one hardened slice (`wcu_slice`) and a top level
(`bowfin_wcu`) with 23 SRAM macros in all.

![Routed bowfin_wcu](runs/pictures/bowfin_wcu_waiting_fetch_credit_n.png)

The routed top (346.68 x 204.39 um, run N of the record Waiting fetch
credit): the four slices and the SRAMs in blue (the two staging SRAMs back
to back in the north column, the descriptor SRAM under the spine), flops and
clock gates in red, other cells in green, with the spine logic between the
slices and the port bands along the north and south edges. The slice's
picture is in `runs/pictures/`.

## Status

The design is not signed off. Only `SIGNOFF PASS` from the installed
`signoff` command counts as signed off, and the project needs that command
(version 1.6d here) to judge its results.

The current RTL (commit 35fe68a, which changes only the fetch path's wait
flag from commit a35bf73) has a signed-off slice but no closed top. Run Q
of the record Parallel make run is `make -j2 signoff` on commit a45252c,
resumed after the top's detailed routing from the build folder of run P
(that command on commit ec2dbcc from an empty build folder, whose stages to
detailed routing match run O3 of the record Exact wait flag):

- `wcu_slice`: `SIGNOFF PASS wcu_slice`, 28 passed, with the figures below.
- `bowfin_wcu`: `SIGNOFF FAIL bowfin_wcu`, 23 passed; failed routing, DRC,
  LVS, slack and clocks, open electrical. Detailed routing left 574
  violations and the post-route ECO's router 4,147, of which 4,098 lie in
  one window of the north port band (x 290 to 320 um, y 180 to 205 um, over
  the input buffers and the ingress port registers). From there come setup
  -1301.8 ps at SS (19 endpoints), hold -251.5 ps at SS and -240.9 ps at FF
  (319 and 524 endpoints), 726 slew pins over 90 ps at SS (worst 1.87 ns),
  port skew 299.0 ps against 47.2 ps, 63 LVS shorts (VDD to VSS among them)
  and 466 DRC markers. Each has its row in `signoff/pending`.
- Own checks on run Q: the four-state simulation, scan shift of both
  levels, SLVT share, slice utilization, channels and the IR sum (1.980%
  against 2.5%) pass; flat timing fails (setup -1295.4 ps, hold -251.5 ps),
  the own skew check fails (worst port register 314.0 ps from its group's
  mean), and the clock layer checks fail (top 179 of 761 trunk nets, slice
  21 of 86). `make -j2 signoff` exits with status 2 for these misses.

The table and the list below are of the RTL of commit a35bf73 and come
from run N of the record Waiting fetch credit: the top rebuilt from
synthesis (stages to detailed routing on commit b5826f2, the post-route ECO
and final stage on commit 3256d11), the whole sign-off runs of both levels
and the own checks. The slice's layout is that of the record Write credit
run (its RTL and flow have not changed since). The top of run N is not the
current RTL's.

- `wcu_slice`: `SIGNOFF PASS wcu_slice`, 28 passed, on the 273-row outline
  of 147.42 x 73.71 um (10,866.3 um², goal at most 10,870 um²), placed at
  56.13%.
- `bowfin_wcu`: `SIGNOFF OPEN bowfin_wcu`, 28 passed, among them slack at
  every corner and mode (setup +8.0 ps at SS, hold +3.0 ps at FF), DRC,
  routing, LVS, IR (VDD 1.764% against 1.8%, with the staging SRAMs at
  their 4 mW budget), clocks (clock slew 50.7 ps, port skew 45.1 ps against
  47.2 ps), crossings, rtl, equiv, gatesim, mutants, coverage, levels and
  the die area goal (70,857.9 um², at most 71,300). Open: electrical, 12
  slew pins at SS, worst 95.8 ps, on two multi-pin nets.
- Own checks: scan shift, SLVT share, slice utilization, channels, the
  four-state simulation and the IR sum (1.980% against 2.5%) pass. Flat
  timing fails: one clock repeater drives no load, so its net has no
  parasitics and the check stops (its reports, read alone, give setup +5.3
  ps and hold +3.0 ps). The own skew check did not run for want of the
  flat latency table; the SS function-mode table alone puts one port
  register of `u_slice0` 50.3 ps from its group's mean (47.2 ps allowed),
  where sign-off's port skew passes. The clock layer checks of both levels
  fail (top 182 of 753 trunk nets, slice 21 of 86, with pieces below the
  trunk layers).

Every open or failing item has its row, with its figure and cause, in
`signoff/pending` (own checks under keys without a colon).

Release 1.0 (record Release 1.0) hands over the views of the closure runs'
databases from `make handoff`, on the RTL before commit edca745. It is not
signed off, and no later views have been handed over; `doc/integration.rst`
gives the open items of release 1.0.

| Target | Specification | Measured (record Waiting fetch credit, run N) | Where |
|---|---|---|---|
| Setup at SS, OCV 5%, 4% aging, 943 ps | slack >= 0 | slice +5.3 ps; top +8.0 ps in func, +36.1 ps in shift | sign-off runs |
| Hold at FF, 3% capture clock derate | slack >= 0 | slice +5.0 ps; top +3.0 ps in func and shift, +12.2 ps at SS | sign-off runs |
| Setup and hold at TT | slack >= 0 | slice +128.5 / +15.8 ps; top +152.6 / +9.1 ps | sign-off runs |
| Flat timing across the hierarchy | slack >= 0 | check stopped on a clock repeater's net without load or parasitics (fail); its reports read alone: SS func +5.3 / +12.2 ps, SS shift +36.1 / +12.2 ps, FF func +220.0 / +3.0 ps, FF shift +234.8 / +3.0 ps (setup / hold) | own flat timing |
| Clock slew | <= 60 ps | slice 55.7 ps; top 50.7 ps | sign-off runs |
| Data slew | <= 90 ps | slice pass; top 12 pins over at SS, worst 95.8 ps, loads of a 42-pin net and a scan input (open) | sign-off runs |
| Port skew | within 5% of the period (47.2 ps) | slice 18.6 ps; top 45.1 ps; own skew check not run (no flat latency table), 50.3 ps in the SS function-mode table alone | sign-off runs; own skew check |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | slice 0.215% VDD, 0.264% VSS; top 1.764% VDD, 1.592% VSS; added 1.980% VDD, 1.857% VSS (pass); estimates, since the SRAM currents come from typical-only views; staging SRAMs at 4.000 and 4.005 mW (macro_mw 1.008 from run K's measured Liberty power of 2.992 and 2.997 mW) | sign-off runs; own IR sum |
| Routing, DRC, LVS | no violation | slice 0 violations, DRC and LVS pass; top 0 violations after detailed routing and after the post-route ECO, routing, DRC and LVS pass in the windows that the deck ran on | flow logs; sign-off runs |
| Clock trunks | M5-M6 slice, M6-M7 top | slice 93.7% of trunk wire on M5-M6, 21 of 86 nets with lower pieces (fail); top 86.6% on M6-M7, 182 of 753 nets with lower pieces (fail) | own clock layer check |
| Die outline | slice <= 10,870 um², top <= 71,300 um² | 10,866.3 um², 70,857.9 um² | sign-off goals |
| Slice utilization on a 2:1 outline | 56% | 56.13% at placement | own utilization check |
| SLVT share | <= 35% of cells | slice 0.5% of 22,845; top 5.1% of 64,682 | own SLVT check |
| Top plain channels | <= 10 um | widest 1.10 um | own channel check |
| Scan chains | every chain shifts on the routed netlist | slice 4,657 of 4,657 flops; top 32,223 of 32,223 flops in 6 chains | own scan shift simulation |
| Cells | slice 26,000, top 17,000 planned (locked 34,000) | slice 14,888 at synthesis, 22,845 routed; top 38,971 at synthesis (37,204 logic cells), 64,682 placed | sign-off runs |
| Power at TT on the workload | | slice 21.9 mW; top 133.4 mW (SRAM figures are estimates from typical-only views) | sign-off runs |
| Throughput | >= 1000 beats per kcycle | 1000 | bench run workload |
| Fetch latency, fetch wait | <= 8 cycles; wait bound 10 cycles | 7; worst wait 10 under back-to-back one-beat rows | bench runs workload and hazard |
| Coverage and mutants | 90% lines and branches | 100% at both levels; mutants 100% at both levels | sign-off runs |

The RTL was changed six times after freeze, each time for a design review
finding or a failing testbench step (specification, RTL freeze). For DR-5
the crossing's two reset synchronizers assert at an edge of their clock as
well as release there. For DR-21 a fetch that keeps waiting on row starts
holds ingress, so a fetch whose line is not under rewrite waits at most 10
cycles (commits a2f8e20 and 9269a16); a fetch whose line keeps coming under
rewrite by later rows still has no bound. An independent review of the
second change, given the specification and the change only, found the mask
port's rule broken after a hold, which a new testbench step confirmed and
commit 9269a16 fixed (design review, Review of the fetch-wait change after
freeze). Commits edca745 and 9dbb668 let the write credit count a bank
write registered at the edge of the command where no fetch can take that
bank cycle, so three fetch reads during full-rate ingress hold no beat and
an isolated merge holds one cycle, and hold ingress for a ring access that
meets a row start only when a beat is taken at that edge, so the access
costs one cycle. The testbench steps of commit cff76f2 failed on the RTL
before them (201, 93 and 102 cycles for 200, 92 and 101). Commits 4a66f09
and a35bf73 count the write beside a fetch that waits on a line under
rewrite too, from a flop that registers the wait one edge ahead. The
testbench steps of commit f41dddc failed on the RTL before them (201 and 62
cycles for 200 and 61). Commits 177b7c5 to 35fe68a make the flag exact for a
request taken at the edge, from the registered next busy bits of the sixteen
lines that share the port's upper nibble, whose first cycle the
group-of-four lookup missed. The testbench step of commit 990f443 failed on
the RTL before it (199 cycles for 198).

Known weaknesses:

- The top's post-route ECO on the current RTL (runs O3 and Q) routes its
  changed nets into a window of the north port band (x 290 to 320 um, y
  180 to 205 um) where detailed routing already left 560 of its 574
  violations, and its router ends at 4,147 violations, 4,098 of them in
  that window, with shorts that sign-off reads as setup, hold, slew, port
  skew, LVS and DRC misses. The cause in the placement of that band was
  not traced.

- A router session that starts from a routed database applies the clock
  tree's non-default rules (double spacing) to the wires that the first
  session drew: 890 of the 902 markers of the closure runs' hold ECO named a
  clock net, and the session rerouted clock wires around them. The routed
  slice routed again with the rules dropped first reported no marker and did
  not meet DRT-1231 (record Post-route ECO runs), so the top's post-route
  ECO drops them before it routes. The slice's own post-route ECO
  (`flow/openroad/eco.tcl`) does not drop them yet and still stops on
  DRT-1231, so the routed slice stands.
- The first run of the top's ECO with the rules dropped, on the closure
  runs' database, ended its router session with no violation and then ended
  without its database and without a message. The cause is not known; the
  ECO now writes its database right after routing with a marker, and the
  stage keeps a database written in full.
- The top's detailed routing stops after iteration 5, ahead of the
  stubborn-tile iterations that outgrew the machine's memory in the sixth
  and seventh routed tops. The post-route ECO routes again the nets of the
  violations left.
- Slew at the top: since commit edf46c5 no net runs in the 1 um channels
  between the outer slices and the die edge. The post-route ECO repeats
  slow two-pin nets behind a buffer, finds the two sites of a slice
  crossing on the routed wire's path, and since run N also buffers slow
  delay cells, repeats long and M2/M3 nets from 62 ps and spaces the
  crossing nets. Run N left 12 pins over 90 ps at SS (worst 95.8 ps):
  eleven loads of one 42-pin net behind a BUFx12f and a scan input on a
  three-pin net. Multi-pin nets and nets behind a gate get no repeater from
  the ECO.
- In run N one clock repeater of the tree stage
  (`delaybuf_40_clk_repeat37_repeat38`) drives no load, so its net has no
  wire and no parasitics, and the own flat timing check stops on it. Where
  it lost its loads is not traced.
- The clock tree keeps the repeaters that cross a slice (commit fdf1cca);
  run K's tree, the first routed with it, read 49.4 ps of clock slew at
  sign-off. One 73.5 um crossing of the south-west slice stands on a BUFx6f
  wire repeater of the tree's own repair.
- The post-route ECO times the function mode only; the shift mode's setup
  is repaired there on BUFx2 and BUFx3 only, and hold in the shift mode
  rests on the function mode's repair.
- The timer's endpoint list names registers' clock pins too, and goes stale
  after a session's edits (record Write credit route). The post-route ECO
  lists its hold endpoints before its edits and leaves clock pins out. The
  global-route stage's hold step (`top_global_route_hold.tcl`) still lists
  them from the timer, in a session of its own; in run J none of its 361
  delay cells drove a clock pin.
- The flow's stages read the SDC when they load a database. The port
  budgets count from the register nearest the mean clock arrival, chosen
  when the SDC is read, so a stage that reads it before its parasitics
  chooses another register than sign-off: run F's ECO read hold +3.1 ps at
  FF where sign-off read -8.7 ps. The post-route ECO now reads the SDC after
  the routed parasitics (run G: slack passes); the final stage's report
  line still reads it first.
- The ECO's own extraction read two 78 um M3 runs under 85 ps that sign-off
  read at 96.0 and 90.5 ps (run F), so the ECO repairs slew from 78 ps.
- Flat timing reads the return paths from the slices' read registers 6.8 ps
  worse at FF than sign-off's top through the slice's timing view. The
  post-route ECO gives those endpoints a hold margin of 9 ps on the views;
  why the two figures differ has not been traced.
- Trunk pieces below the clock layers at the top are mostly 0.3 um jogs
  down to M4 under the M6 pads (132 by 54 nm) of the via stacks that join
  the rails to the M7 straps: at M6's wide-metal spacing of 72 nm each pad
  closes the tracks beside it. Pads on the routing tracks (pdngen's
  ``-ongrid``) cut the nets with such pieces only from 144 to 119 and broke
  the deck's V4 spacing (record Second ECO runs); single-cut stacks, whose
  M6 pads are 32 nm high, are not tried, since they double the stacks' cut
  resistance against an IR figure of 1.76% on a limit of 1.8%. In the
  slice, the pieces are M4 runs of up to 22.8 um on nets behind clock gates,
  which the global router's own guides put there; a global route of the
  slice's tree database alone put 31 um of its trunk guides on M4 against
  3,015 um on M5 and M6. The slice has not been built again since.
- The technology LEF's end-of-line rule on M4 lets the router end a wire
  24 nm from a wider shape, where the deck wants 40 nm (M4.S.2), and
  sign-off runs the deck on a share of the windows. The slice's final stage
  takes out the supply vias within 40 nm of an M4 line end (nine, all at one
  SRAM's pins); a line end that near another signal's wide shape would not
  be found by that step, and only windows that a run covered are known to
  be clean.
- The top's slice views are written without the grade's derates (the
  hand-off views carry them): slice-port timing at the top through those
  views was 18 to 38 ps optimistic at SS in the hand-off comparison, which
  sign-off's timing of the top reads as well.
- The global-route hold figure moves between global routes as the clock
  nets are routed anew, and hold at FF fell from 0.0 ps at global route to
  -4.4 ps at sign-off in the closure runs. The post-route ECO lifts every
  endpoint within 3 ps of zero to 6 ps, since routing its changed nets moved
  hold by up to 3 ps.
- The kit's HB cells differ in delay, not in drive: HB1xp67 and HB4xp67
  hold cells drove staging SRAM pins at 100 to 114 ps (runs E and F). Since
  commit ed66363 hold cells at a macro's pins are BUFx4f; run G built this
  in the post-route ECO only, and two HB4xp67 cells of run F's global-route
  stage stand.

## Using the repository

You need the tools that this machine carries: Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3,
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME/platforms/asap7` (its
LEF, Liberty and tracks are used in place), and the `signoff` command, which
is the project's sign-off and judges every level. `make model` also needs
rumur (Debian package `rumur`).

Make `build/` a link to a scratch folder first, for example
`ln -s /var/cache/bowfin/build build`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model self-test, the four-state simulation, sign-off's design, bench and coverage checks and mutants, the slice flow through placement, the early sign-off runs of both levels and the floorplan check |
| `make bench` | builds the testbench in Verilator and runs every bench run |
| `make xcheck` | the four-state simulation in Icarus |
| `make model` | the Murphi models of the ring crossing and of fetches against rewrites (outside CI) |
| `make place-slice` | synthesis, floorplan, power grid, scan and placement of `wcu_slice` |
| `make synth-top timing-top floorplan-top` | synthesis, timing and floorplan of the top |
| `make views-slice` | clock tree, routing, GDS, netlist, SPEF, abstract and timing views of the slice |
| `make cts-top`, `make route-top`, `make final-top` | power grid, scan, placement, clock tree, routing and GDS of the top, on 11 threads (`TOP_THREADS`; the slice's stages run on 6, `THREADS`); detailed routing (iterations 0 to 5; the post-route ECO of `hold-top` then routes the nets of the remaining violations again) took 55 minutes and 29.6 GB in run N of the record Waiting fetch credit (2 hours 8 minutes on 8 threads beside a CI run in run K of the record Write credit route); `final-top` runs `hold-top` first |
| `make hold-top` | the top's post-route ECO on the routed database, in the chain to the GDS: useful-skew buffers off registers on port paths, SLVT cells for the logic of function-mode paths under 20 ps of setup slack at SS, BUFx4f for BUFx2 and BUFx3 on shift-mode paths under 10 ps, strong drivers for slow pins, a BUFx4f behind a slow delay cell, repeaters on two-pin nets over 78 ps (from 62 ps where the net is 100 um long or runs 40 um on M2 and M3) on each side of a slice crossing, whose middle net takes double spacing, or at the routed wire's point nearest halfway outside the macros, a clock buffer on each port-path register more than 42.2 ps early at SS, delay cells at each hold miss and within 3 ps of zero (to 6 ps; data endpoints listed before the edits, no clock pins), on the slices' return paths (to 9 ps) and, where an endpoint has no setup to give, on the hold path's first input with setup to spare, the clock tree's non-default rules dropped, and only the changed nets and those of the routing stage's violations routed again; the slice's final stage takes out supply vias within 40 nm of an M4 line end |
| `make eco-top` | an older repair-based post-route ECO of the top (`repair_design` and `repair_timing` under incremental global route, `flow/openroad/top_eco.tcl`), outside the chain to the GDS and outside CI; no run record has run it on the top (record Routed top gives why). The second router session on the violations' nets (`flow/openroad/top_route_again.tcl`) is likewise out of the chain and without a make target; it last ran at commit bf5e82e (record Seventh routed top) |
| `make -j2 signoff` | rebuilds both levels to GDS, runs `signoff` whole on each (the slice's run beside the top's build, into `build/signoff/wcu_slice`; the top's into `build/signoff/top-whole`; both recorded in `runs/signoff.csv`) and the project's own checks (outside CI; in runs P and Q of the record Parallel make run the slice took 1 hour 19 minutes to its views, the top's stages from the power grid to detailed routing 2 hours 39 minutes, its post-route ECO 3 hours 40 minutes, its final stage 3 minutes, its sign-off 34 minutes and the own checks 20 minutes; the command exits nonzero while a sign-off or own check fails) |
| `make own-checks-slice own-checks-top` | scan shift, SLVT share, utilization, channels, clock layers, the four-state simulation, flat timing, skew and added IR drop |
| `make checks-selftest` | runs every own check on a bad input, which it must fail |
| `make handoff` | after `make signoff`: GDS, abstract LEF, Liberty views at SS, TT and FF (late and early), netlists with and without physical cells, SPEF and SDC by mode for both levels, the grade set-up and the clock layer reports, each read back once, with the top's views compared with its flat netlist (see the integration notes) |
| `make picture-slice` | the layout picture of the placed slice |

Every stage saves its database under `build/` and is run again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` |
| `models/sram/` | behavioural SRAM models |
| `model/` | Python reference model |
| `tb/`, `tests/cases/` | testbench and its test inputs |
| `protocol/` | Murphi models |
| `flow/` | grade set-up, constraints, synthesis and OpenROAD stages, floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, slice interface, protocol, design review, integration notes |
| `runs/` | table of runs and their records |
