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

![Routed bowfin_wcu](runs/pictures/bowfin_wcu_second_eco.png)

The routed top (346.68 x 204.39 um, run E of the record Second ECO runs): the four slices and the SRAMs in blue (the two staging SRAMs back to
back in the north column, the descriptor SRAM under the spine), flops and
clock gates in red, other cells in green, with the spine logic between the
slices and the port bands along the north and south edges. The slice's
picture is in `runs/pictures/`.

## Status

The design is not signed off. Only `SIGNOFF PASS` from the installed
`signoff` command counts as signed off, and the project needs that command
(version 1.6d here) to judge its results.

The slice's figures come from the record Closure runs (flow of commit
2e947ff, RTL of commit 1d73048), and its GDS from slice S of the record
Second ECO runs (final stage of commit d00c8d5, which takes out nine supply
vias; same figures, views equal byte for byte). The top's come from run E
of the record Second ECO runs: run B's routed top (record Post-route ECO
runs, flow commit b06e628 through detailed routing) through the post-route
ECO and the final stage of commit 303b2be, judged with that commit's
pending rows (the electrical row's text carries run E's figures since the
commit that adds the record).

- `wcu_slice`: `SIGNOFF PASS wcu_slice`, 28 passed, on the 273-row outline
  of 147.42 x 73.71 um (10,866.3 um², goal at most 10,870 um²), placed at
  56.13%.
- `bowfin_wcu`: `SIGNOFF OPEN bowfin_wcu`, 28 passed, among them slack at
  every corner and mode (setup +19.1 ps at SS, hold +3.3 ps at FF), DRC,
  routing, LVS, IR (VDD 1.76% against 1.8%), clocks (port skew 45.9 ps
  against 47.2 ps), crossings, rtl, equiv, gatesim, mutants, coverage,
  levels and the die area goal (70,857.9 um², at most 71,300). Open:
  electrical, 10 slew pins at SS (worst 122.8 ps; 31 in run B, 622 in the
  closure runs), seven of them on nets that run 77 to 80 um on M3 or M5 in
  the channel between the east slices and the die edge.
- Own checks: scan shift, SLVT share, slice utilization, channels, flat
  timing (worst setup +5.3 ps, hold +2.8 ps), the own skew check (44.8 ps
  against 47.2 ps) and the IR sum pass; the clock layer checks of both
  levels fail (top 144 of 497 trunk nets, slice 21 of 86, with pieces below
  the trunk layers).

Run E is still the best top. The flow has changed since (record Edge
channel run): commit edf46c5 closes M2 to M6 in the channels between the
outer slices and the die edge, and a rebuild on it from the floorplan with
`make -j2 signoff` in a fresh clone (run F; slice and top synthesis taken up
to date from earlier folders by make's content keys) took every net out of
those channels but gave `SIGNOFF FAIL bowfin_wcu` with 26 passed: hold
-8.7 ps at FF on ingress input paths, and 15 slew pins, worst 145.8 ps on a
spine clock net that the clock tree's balancing had left crossing a south
slice. Run F's routed database through the post-route ECO of commit
ed66363, which reads the SDC after the routed parasitics as sign-off does
(run G), passed slack at every corner and mode (setup +9.9 ps at SS, hold +3.6 ps
at FF), gave `SIGNOFF OPEN bowfin_wcu` with 28 passed, and left 11 slew pins
(worst 145.8 ps, the same clock net). The clock
tree fix (commit fdf1cca) has run only as a trial of the tree stage, and the
global-route stage's hold cells at SRAM pins (now buffers) have not been
built; the top has not been rebuilt since.

The RTL changed after those runs (commits edca745 and 9dbb668: the write
credit and the ring hold at ingress), so the top's figures below are of the
earlier RTL. A rebuild of both levels on the current RTL from an empty build
folder (record Write credit run) gave `SIGNOFF PASS wcu_slice` with 28
passed and the slice's figures above, but the top's detailed routing was
still in its third iteration (2,247 violations after the second, 2 hours and
7 minutes in) when the run was stopped for time, so the top has not been
routed or signed off on the current RTL. Since then the configuration counts
each staging SRAM at its 4 mW budget (`power.macro_mw`, from the Liberty
view's clock energy and leakage); run E counted them at their Liberty power
of about 3 mW, and the top's IR check and the IR sum have not run with the
budget.

Every open or failing item has its row, with its figure and cause, in
`signoff/pending` (own checks under keys without a colon).

Release 1.0 (record Release 1.0) hands over the views of the closure runs'
databases from `make handoff`. It is not signed off, and the views of runs
B and E have not been handed over; `doc/integration.rst` gives the open items of
release 1.0.

| Target | Specification | Measured (slice: record Closure runs; top: run E of the record Second ECO runs) | Where |
|---|---|---|---|
| Setup at SS, OCV 5%, 4% aging, 943 ps | slack >= 0 | slice +5.3 ps; top +19.1 ps in func, +60.2 ps in shift | sign-off runs |
| Hold at FF, 3% capture clock derate | slack >= 0 | slice +5.0 ps; top +3.3 ps in func and shift (+0.9 ps in run B), +15.7 ps at SS | sign-off runs |
| Setup and hold at TT | slack >= 0 | slice +128.5 / +15.8 ps; top +162.2 / +11.1 ps | sign-off runs |
| Flat timing across the hierarchy | slack >= 0 | SS func +5.3 / +15.7 ps, SS shift +60.2 / +15.7 ps, FF func +230.0 / +2.8 ps, FF shift +262.6 / +2.8 ps (setup / hold; -5.9 ps hold in run B) | own flat timing |
| Clock slew | <= 60 ps | slice 55.7 ps; top 53.3 ps | sign-off runs |
| Data slew | <= 90 ps | slice pass; top 10 pins over at SS, worst 122.8 ps (fail; 31 in run B) | sign-off runs |
| Port skew | within 5% of the period (47.2 ps) | slice 18.6 ps; top 45.9 ps; own skew check worst port register 44.8 ps from its group's mean (48.2 ps in run B) | sign-off runs; own skew check |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | slice 0.215% VDD, 0.264% VSS; top 1.76% VDD (1.955% in the closure runs), 1.58% VSS; added 1.979% VDD, 1.847% VSS (pass); estimates, since the SRAM currents come from typical-only views, and the top's staging SRAMs counted at their Liberty power (about 3 mW) instead of their 4 mW budget | sign-off runs; own IR sum |
| Routing, DRC, LVS | no violation | slice 0 violations, DRC and LVS pass; top 0 violations after the post-route ECO (4 after the first detailed routing), routing, DRC and LVS pass in the windows that the deck ran on | flow logs; sign-off runs |
| Clock trunks | M5-M6 slice, M6-M7 top | slice 93.7% of trunk wire on M5-M6, 21 of 86 nets with lower pieces (fail); top 86.2% on M6-M7, 144 of 497 nets with lower pieces (fail) | own clock layer check |
| Die outline | slice <= 10,870 um², top <= 71,300 um² | 10,866.3 um², 70,857.9 um² | sign-off goals |
| Slice utilization on a 2:1 outline | 56% | 56.13% at placement | own utilization check |
| SLVT share | <= 35% of cells | slice 0.5% of 22,845; top 5.0% of 62,480 | own SLVT check |
| Top plain channels | <= 10 um | widest 1.10 um | own channel check |
| Scan chains | every chain shifts on the routed netlist | slice 4,657 of 4,657 flops; top 32,154 of 32,154 flops in 6 chains | own scan shift simulation |
| Cells | slice 26,000, top 17,000 planned (locked 34,000) | slice 14,888 at synthesis, 22,845 routed; top 37,247 at synthesis (35,629 without buffers and ties), 62,480 placed | sign-off runs |
| Power at TT on the workload | | slice 21.9 mW; top 129.6 mW (SRAM figures are estimates from typical-only views) | sign-off runs |
| Throughput | >= 1000 beats per kcycle | 1000 | bench run workload |
| Fetch latency, fetch wait | <= 8 cycles; wait bound 10 cycles | 7; worst wait 10 under back-to-back one-beat rows | bench runs workload and hazard |
| Coverage and mutants | 90% lines and branches | 100% at both levels; top mutants 30 of 30 and 20 of 20 control | sign-off runs |

The RTL was changed four times after freeze, each time for a design review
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
before them (201, 93 and 102 cycles for 200, 92 and 101). A write beside a
fetch that waits on a line under rewrite is not counted, since the credit
does not wait for the hazard check.

Known weaknesses:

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
- In run E the slowest pins were on nets that ran 77 to 83 um on M3 or M5
  in the 1 um channels between the outer slices and the die's east and west
  edges, where no repeater can stand. Since commit edf46c5 those channels
  are closed below M7 beside the slices, and runs F and G (record Edge
  channel run) had no net there. Their slow signal pins are crossings of a
  north slice on 75 to 80 um of M7 with a 37 to 44 um detour on M4 or M6
  along the band or the spine, behind a single ECO repeater at one end
  (94.7 to 105.6 ps in run G); the ECO's crossing pairs did not form on
  them, and why has not been traced.
- The clock tree's balancing step took out a repeater that crossed a south
  slice, since repeaters carry their driver's delay-buffer name, and later
  the delay buffer that drove the repeaters; a spine BUFx24 then drove
  349 um across the slice in 145.8 ps (run F). Commit fdf1cca keeps both;
  in a trial of the tree stage one 75 um crossing of that slice was still
  left on a BUFx6f wire repeater of the tree's own repair. Not routed yet.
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
| `make cts-top`, `make route-top`, `make final-top` | power grid, scan, placement, clock tree, routing and GDS of the top, on 8 threads (`TOP_THREADS`; the slice's stages run on 6, `THREADS`); detailed routing (iterations 0 to 5; the post-route ECO of `hold-top` then routes the nets of the remaining violations again) took about 50 minutes and 28 GB in the record Closure runs and about 80 minutes beside other runs in run B of the record Post-route ECO runs; `final-top` runs `hold-top` first |
| `make hold-top` | the top's post-route ECO on the routed database, in the chain to the GDS: useful-skew buffers off registers on port paths, strong drivers for slow pins and repeaters on each side of a slice crossing or at the routed wire's point nearest halfway outside the macros, a clock buffer on each port-path register more than 42.2 ps early at SS, delay cells at each hold miss and within 3 ps of zero (to 6 ps) and on the slices' return paths (to 9 ps), the clock tree's non-default rules dropped, and only the changed nets and those of the routing stage's violations routed again; the slice's final stage takes out supply vias within 40 nm of an M4 line end |
| `make eco-top` | an older repair-based post-route ECO of the top (`repair_design` and `repair_timing` under incremental global route), outside the chain to the GDS |
| `make -j2 signoff` | rebuilds both levels to GDS, runs `signoff` whole on each (the slice's run beside the top's build, into `build/signoff/wcu_slice`; the top's into `build/signoff/top-whole`; both recorded in `runs/signoff.csv`) and the project's own checks (about four hours, outside CI) |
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
