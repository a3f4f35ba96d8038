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

![Routed wcu_slice](runs/pictures/wcu_slice_final.png)

The routed slice (148.5 x 74.25 um, record Slice strap pitch): value and metadata banks in blue along
the north edge, flops and clock gates in red, other cells in green, signal
pins in orange along the south edge, which faces the top's spine.

![Routed bowfin_wcu](runs/pictures/bowfin_wcu_final.png)

The routed top (348.84 x 204.39 um, record Seventh routed top): the four slices and the SRAMs in blue
(the two staging SRAMs back to back in the north column, the descriptor SRAM
under the spine), flops and clock gates in red, other cells in green, with
the spine logic between the slices and the port bands along the north and
south edges.

## Status

The design is not signed off. The slice is: its whole run gives
`SIGNOFF PASS wcu_slice` with 27 passed (record Slice strap pitch, slice
flow of commit f18df3f; the same verdict again in the records Third to
Seventh routed top, the last from `make -j2 signoff` in the release clone).
The top's latest whole run is that of the record Seventh routed top (top
flow of commit e4fc7e6 to global route and of commit bf5e82e from detailed
routing, RTL of main at commit 02f863e, signoff 1.6d):
`SIGNOFF OPEN bowfin_wcu`, 24 passed, every open item with its row in
`signoff/pending`. Open: slack (setup -12.1 ps at SS at 4 endpoints, hold
-6.3 ps at FF at 20 endpoints), clocks (port skew 50.4 ps against 47.2 ps,
one register), electrical (629 slew pins at SS), routing (53 router
violations, 18 shorts to the supplies on M3) and lvs (two of those shorts).
Clock slew, crossings, rtl, equiv, gatesim, mutants, drc and IR pass. RTL
freeze is declared on the RTL of commit 8e5731f, with the die outlines in
the specification (slice 148.50 x 74.25 um, 11,026.1 um²; top 348.84 x
204.39 um, 71,299.4 um²). Of the two RTL changes after it (below), the
crossing reset change is in this run and the fetch-wait bound is not.

The top's detailed routing stops after iteration 5: the router turns to
stubborn tiles once its violations stop falling, and that iteration
outgrew the machine's memory in the sixth and seventh routed tops. A second
session routes the nets of the remaining violations again; in the seventh
top it stopped on DRT-1231 (a pin without an access point), and the first
session's database went on to the GDS. A retry that takes the wires off
such a pin's net (commits f86cec7 and a6d7972) met a second scan enable pin
without an access point at the same point in a scratch run, so the
violations after the first session stand.

The RTL was changed twice after freeze. For design review DR-5 the
crossing's two reset synchronizers (`u_ring_reset` and `u_crossing_reset`)
assert at an edge of their clock as well as release there, and for DR-21 a
fetch that keeps waiting on row starts holds ingress, so a fetch whose line
is not under rewrite waits at most 10 cycles (commits a2f8e20 and 9269a16).
On the RTL with the first change the testbench, the protocol models and
sign-off's design, bench, coverage, mutants, rtl and crossings checks pass
(the last two in the record Seventh routed top). On the RTL with both, the
testbench and sign-off's design and bench checks pass at both levels.

`signoff/pending` lists every open or failing sign-off item with its figure,
and the own checks' misses under keys without a colon. The figures below
come from the record Seventh routed top unless a row says otherwise.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup at SS, OCV 5%, 4% aging, 943 ps | slack >= 0 | slice +13.3 ps; top -12.1 ps in func (4 endpoints, check_line[2] into u_shadow.buffer_count[2]), shift +119.2 ps; the scan inputs' setup in func is a false path with its proof | sign-off runs |
| Hold at FF, 3% capture clock derate | slack >= 0 | slice +8.5 ps; top -6.3 ps in func and shift (20 endpoints, g_port[3].u_port.cmd_weights[123] into beat_data[123]), +11.3 ps at SS, output hold +35.7 ps at FF | sign-off runs |
| Setup and hold at TT | slack >= 0 | slice +121.0 / +17.7 ps; top +197.3 / +2.9 ps | sign-off runs |
| Flat timing across the hierarchy | slack >= 0 | SS func -12.1 / +11.3 ps, SS shift +93.6 / +11.3 ps, FF func +212.4 / -6.3 ps, FF shift +271.8 / -6.3 ps (setup / hold; fail) | own flat timing |
| Clock slew | <= 60 ps | slice 42.7 ps at TT; top 37.3 ps at TT (132.3 ps in the record Fourth routed top) | sign-off runs |
| Clock insertion and skew | skew at port registers within budget | slice port skew 23.3 ps at SS, mean register arrival 227.6 ps; top port skew 50.4 ps at SS against 47.2 ps (1 of 3,421 port registers, u_core_reset.stage, fail), 39.2 ps at TT, 34.1 ps at FF, mean 512.8 ps at SS; own skew check: top port registers 472.2 to 563.3 ps at SS, worst 47.2 ps from the mean (fail by 0.2 ps), slice groups 31.7 to 74.7 ps (pass) | sign-off runs; own skew check |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | slice 0.239% VDD, 0.253% VSS; top 1.714% VDD at u_slice0, 1.439% VSS at the descriptor SRAM; added 1.952% VDD, 1.692% VSS | sign-off runs; own IR sum |
| Routing | M1-M6 slice, M1-M7 top, no violation | slice 0 violations; top 0 global-route overflows, 53 router violations after iteration 5 (26 M3 spacing, 21 M3 shorts to VDD and VSS), 18 supply shorts at sign-off (fail); slice DRC and LVS pass; top DRC passes, LVS traced with two supply shorts as its only miss | flow logs; sign-off runs |
| Clock trunks | M5-M6 slice, M6-M7 top | slice 88.7% of trunk wire on M5-M6, 22 nets with M3/M4 pieces (open); top 86.9% on M6-M7, 135 of 538 nets with lower pieces (open) | own clock layer check |
| SLVT share | <= 35% of cells | slice 0.5% of 22,929; top 5.8% of 62,693 | own SLVT check |
| Slice utilization on a 2:1 outline | 56% | 55.29% at placement on 148.50 x 74.25 um (open, one row too tall) | own utilization check |
| Top plain channels | <= 10 um | widest plain channel 1.10 um | own channel check |
| Scan chains | every chain shifts on the routed netlist | slice 4,657 of 4,657 flops in one chain; top 32,147 of 32,147 flops in 6 chains, with the slices' chains threaded | own scan shift simulation |
| Cells, slice | planned 26,000 | 14,888 at synthesis, 22,929 placed and routed | slice sign-off run |
| Cells, top without slices | planned 17,000 (locked 34,000) | 37,175 at synthesis (35,566 without buffers and ties), 51,472 placed, 62,693 cells in the routed top | flow logs, sign-off run, own SLVT check |
| Power | | slice 21.9 mW on the workload at TT; top 129.2 mW at TT | sign-off runs |
| Throughput | >= 1000 beats per kcycle | 1000 | bench run workload |
| Fetch latency | <= 8 cycles | 7 | bench run workload |
| Coverage and mutants | 90% lines and branches | 100% lines and branches at both levels; mutants checks PASS at both levels | sign-off runs |

Worst setup / hold slack by mode and corner, from the whole sign-off runs
of the record Seventh routed top (both run in the release clone on commit
bf5e82e; the slice's databases come from its flow of commit f18df3f, the
top's from the flow named in Status) and the own flat timing of the same
databases:

| Level | Mode | SS | TT | FF |
|---|---|---|---|---|
| `wcu_slice` | func | +13.3 / +28.9 ps | +121.0 / +17.7 ps | +158.5 / +8.5 ps |
| `wcu_slice` | shift | +3641.4 / +28.9 ps | +3744.0 / +17.7 ps | +3781.5 / +8.5 ps |
| `bowfin_wcu` | func | -12.1 / +11.3 ps | +197.3 / +2.9 ps | +259.7 / -6.3 ps |
| `bowfin_wcu` | shift | +119.2 / +11.3 ps | +385.2 / +2.9 ps | +514.6 / -6.3 ps |
| flat | func | -12.1 / +11.3 ps | not run | +212.4 / -6.3 ps |
| flat | shift | +93.6 / +11.3 ps | not run | +271.8 / -6.3 ps |

On the current RTL, whose crossing reset synchronizers assert at a clock
edge (see Status), the top's mutants check passes with 30 of 30 and 19 of 20
control mutants caught. The survivor holds the test bypass of the core
half's crossing reset synchronizer on, so that the core half is reset and
released at once. The interface leaves free whether a request in progress at
a reset is carried out, so no port shows it. The top level's assertion that
the crossing resets change only at an edge of `clk` does, but mutant runs
leave assertions out.

Every row start still holds fetches for four cycles, and a fetch whose line
keeps coming under rewrite by later rows has no bound (design review DR-21).

Known weaknesses:

- The routed tops up to the sixth have the crossing's two reset synchronizers
  (`u_ring_reset` and `u_crossing_reset`) asserting their outputs at once,
  while the flops that they reset do so synchronously. In the routed top at
  SS, the asserting edge reaches `req_seen` 331 ps and `ring_ack_toggle`
  400 ps after the assertion, so a `clk` edge between the two resets one
  toggle a cycle before the other. The core then sees one cycle of a pending
  request and can carry out the held request again (a held error clear then
  clears error bits that arrived since, as in design review DR-5). On the
  ring side, a core reset while a request is pending can split the pending
  flag from the request toggle or from the waiting flag. The current RTL
  asserts both at a clock edge, and the seventh routed top holds it. The ring crossing model shows the fault with
  assertion at once (cases `ring_core_half_reset_at_once` and
  `ring_station_reset_at_once`) and none with assertion at an edge.
  Zero-delay simulation cannot show the fault, so the testbench instead
  asserts that both synchronizer outputs change only at an edge of their
  clock.
- The global-route hold figure moves by up to 70 ps from one global route to
  the next as the clock nets are routed anew, and the delay cells added at
  global route follow it: with a margin of 20 ps, FF hold still read
  -20.4 ps after the last global route of the record Fourth routed top.
- Until commit 28cbf52 the top's clock tree stage measured each clock group
  with its late arrival, while the mean that port skew counts from lies
  midway between each register's early and late arrival; every group read
  about 45 ps late, and the stage balanced against the wrong figure (port
  skew 145.0 ps in the record Fourth routed top). With the midway figure,
  the gate tree clustered at 25 um and compact gate copies, the sixth top
  left no port register over the limit at the stage's estimate (worst
  +28.6 ps). At sign-off the seventh top's port skew is 50.4 ps at SS
  against 47.2 ps, one register over (`u_core_reset.stage`, 563.3 ps
  against a mean of 512.8 ps), and passes at TT and FF.
- The own skew check's slice groups hold the top's registers on each slice's
  pins as well as the slice's own, so their spread (105.7 to 201.0 ps in the
  record Fourth routed top, 31.7 to 74.7 ps in the seventh) follows the
  top's tree, not the slice's.
- The port registers are held near the mean arrival of all port registers
  by delay buffers on their leaves, while internal registers are not. The
  seventh top's worst setup path (`check_line[2]` into
  `u_shadow.buffer_count[2]`, -12.1 ps) launches from a port register whose
  clock arrived 131 ps after its capture register's at global route.
- The delay cells are weak drivers. As the core data inputs' buffers they
  drove 10 to 30 um of wire to the port registers (slews up to 180 ps at SS
  at the sixth top's global route, 189 of its 438 slow pins), hold repair
  left 963 of its 5,208 delay cells as far from their loads, and stacked
  HB4 cells on an input missed setup when the clock moved (-51.5 ps on
  wt_data[703] at the fifth top's global route). Commit d19d671 places
  every delay cell beside its loads; in its trial the drivers of slow pins
  that no size could mend fell from 2,380 to 211 at global route. In the
  seventh routed top, 141 such drivers were left at global route and 629
  pins are over the slew limit at sign-off at SS (835 in the fourth).
- Design repair placed repeaters over the slices, and legalization took them
  into the 8 um column channels beside the slices, whose edge columns ran
  out of vertical room (31 global-route overflows at slice 0's east edge in
  the record Fourth routed top, whose three remaining nets are the two LVS
  shorts' nets). Commit 9ee1208 moves them to the channels above and below
  the slices before legalization, and the global routes of the sixth and
  seventh tops had no overflow. The seventh top's remaining router
  violations (53) are M3 wires against supply shapes spread over the die.
- The global-route hold step takes delay cells only at endpoints under zero
  and lifts them to its margin of 20 ps. Until commit 18ba283 that was by
  accident (the procedure passed its margin through a unit conversion that
  the command repeats), and the step's message said "under 20 ps". On the
  sixth top's sized global route 14,916 endpoints are under 20 ps and 1,316
  under 8 ps, so the step leaves thin hold slack that extraction can turn
  negative.
- A second detailed_route call on the routed top stops on DRT-1231 at scan
  enable pins without an access point, a different one at each attempt
  (record Seventh routed top), and until commit a6d7972 the hold ECO's and
  the second routing session's retries never matched the error at all. The
  top has no post-route ECO in the chain to the GDS. Repair on routed
  parasitics (`make eco-top`) reroutes each new buffer's nets globally and
  does not finish. The hold ECO (`make hold-top`) mends every hold miss in
  timing with delay cells (328 cells at 202 endpoints on the fourth top), but
  its detailed routing stopped again on DRT-1231 (an ingress register's scan
  enable pin without an access point) halfway through its first iteration,
  and that run was then killed when the machine ran out of memory (29 GB in
  it) while a sign-off compile ran beside it, before the retry ran.
- The detailed router turns to two iterations on guides tiles and then to
  stubborn tiles once its violations stop falling, and on this top its
  first iteration on stubborn tiles outgrew the machine's 47 GiB each time:
  iteration 12 of the sixth routed top (three runs, 77 violations left) and
  iteration 8 of the seventh (46 violations left, from 28 to 42 GB in four
  minutes, stopped by hand). The top's routing stage therefore stops after
  iteration 5 and routes the nets of the remaining violations again in a
  second session (record Seventh routed top). The router's stubborn-tile
  iterations, which might clear the last violations, are out of reach here.
  Detailed routing of the top takes about 1.5 hours on 8 threads, and one
  routed top fits in a working session with its sign-off only when nothing
  else heavy runs.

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
| `make ci` | the test command: lock, model self-test, sign-off's design, bench and coverage checks and mutants, the slice flow through placement, the early sign-off runs of both levels and the floorplan check |
| `make bench` | builds the testbench in Verilator and runs every bench run |
| `make xcheck` | the four-state simulation in Icarus |
| `make model` | the Murphi models of the ring crossing and of fetches against rewrites (outside CI) |
| `make place-slice` | synthesis, floorplan, power grid, scan and placement of `wcu_slice` |
| `make synth-top timing-top floorplan-top` | synthesis, timing and floorplan of the top |
| `make views-slice` | clock tree, routing, GDS, netlist, SPEF, abstract and timing views of the slice |
| `make cts-top`, `make route-top`, `make final-top` | power grid, scan, placement, clock tree, routing and GDS of the top, on 8 threads (`TOP_THREADS`; the slice's stages run on 6, `THREADS`); detailed routing (iterations 0 to 5, then a second session on the nets of the remaining violations) takes about two hours and 30 GB |
| `make hold-top` | the top's hold ECO on the routed database: useful-skew buffers off registers on port paths, delay cells at each hold miss, with only their nets routed again; the final stage reads its database, or the routed one where it stops |
| `make eco-top` | the top's repair-based post-route ECO, outside the chain to the GDS |
| `make -j2 signoff` | rebuilds both levels to GDS, runs `signoff` whole on each (the slice's run beside the top's build, into `build/signoff/wcu_slice`; the top's into `build/signoff/top-whole`; both recorded in `runs/signoff.csv`) and the project's own checks (about four hours, outside CI) |
| `make own-checks-slice own-checks-top` | scan shift, SLVT share, utilization, channels, clock layers, flat timing, skew and added IR drop |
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
