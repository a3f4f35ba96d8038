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

![Routed bowfin_wcu](runs/pictures/bowfin_wcu_final.png)

The routed top (346.68 x 204.39 um, record Closure runs): the four slices and
the SRAMs in blue (the two staging SRAMs back to back in the north column,
the descriptor SRAM under the spine), flops and clock gates in red, other
cells in green, with the spine logic between the slices and the port bands
along the north and south edges. The slice's picture is in `runs/pictures/`.

## Status

The design is not signed off. Only `SIGNOFF PASS` from the installed
`signoff` command counts as signed off, and the project needs that command
(version 1.6d here) to judge its results.

The figures below come from the record Closure runs, built from a clean
build folder on main: the slice with the flow of commit 2e947ff, the top
with the flow of commit fda6e66 from synthesis through detailed routing,
its hold ECO on commit 95dc95f and its final stage on commit 958ac67, RTL
of commit 1d73048.

- `wcu_slice`: `SIGNOFF PASS wcu_slice`, 28 passed, on the 273-row outline
  of 147.42 x 73.71 um (10,866.3 um², goal at most 10,870 um²), placed at
  56.13%.
- `bowfin_wcu`: 23 passed, among them slack at every setup corner, clocks
  (port skew 42.0 ps against 47.2 ps), crossings, rtl, equiv, gatesim,
  mutants, coverage, levels and the die area goal (70,857.9 um², at most
  71,300). Open: slack (hold -4.4 ps at FF at 16 endpoints, mostly scan
  shift connections), electrical (622 slew pins at SS), routing (3 M3
  shorts to supply pads), lvs (those shorts), ir (VDD 1.955% at the
  descriptor SRAM against 1.8%) and drc (two M4.S.2 markers). The first
  whole run gave `SIGNOFF FAIL bowfin_wcu` with the pending list of its
  start, on which the IR and DRC misses, new in this run, had no row and
  port skew still had one; with the rows of commit bcfd733 the second whole
  run of the same databases gives `SIGNOFF OPEN bowfin_wcu`, 23 passed.
- Own checks: scan shift, SLVT share, slice utilization, channels, the skew
  check and the IR sum pass; flat timing (hold -9.3 ps at FF in shift) and
  the clock layer checks of both levels fail.

Every open or failing item has its row, with its figure and cause, in
`signoff/pending` (own checks under keys without a colon).

Release 1.0 (record Release 1.0) hands over the views of these databases
from `make handoff`, which read every view back and found the top's and the
slice's timing views within 0.7 ps of their netlists with parasitics. It is
not signed off; `doc/integration.rst` gives its open items.

| Target | Specification | Measured (record Closure runs) | Where |
|---|---|---|---|
| Setup at SS, OCV 5%, 4% aging, 943 ps | slack >= 0 | slice +5.3 ps; top +13.6 ps in func, +45.3 ps in shift | sign-off runs |
| Hold at FF, 3% capture clock derate | slack >= 0 | slice +5.0 ps; top -4.4 ps in func and shift (16 endpoints, fail), +12.6 ps at SS | sign-off runs |
| Setup and hold at TT | slack >= 0 | slice +128.5 / +15.8 ps; top +171.4 / +6.3 ps | sign-off runs |
| Flat timing across the hierarchy | slack >= 0 | SS func +5.3 / +12.6 ps, SS shift +45.3 / +7.8 ps, FF func +238.5 / -4.4 ps, FF shift +250.3 / -9.3 ps (setup / hold; fail) | own flat timing |
| Clock slew | <= 60 ps | slice 55.7 ps; top 49.9 ps | sign-off runs |
| Port skew | within 5% of the period (47.2 ps) | slice 18.6 ps; top 42.0 ps; own skew check worst port register 45.1 ps from its group's mean (pass) | sign-off runs; own skew check |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | slice 0.215% VDD, 0.264% VSS; top 1.955% VDD at the descriptor SRAM (fail), 1.457% VSS; added 2.170% VDD, 1.721% VSS (pass); estimates, since the SRAM currents come from typical-only views | sign-off runs; own IR sum |
| Routing, DRC, LVS | no violation | slice 0 violations, DRC and LVS pass; top 0 global-route overflows, 3 M3 supply shorts after detailed routing (53 in the seventh routed top), DRC 2 M4.S.2 markers in the windows that the deck ran on, LVS 2 supply shorts | flow logs; sign-off runs |
| Clock trunks | M5-M6 slice, M6-M7 top | slice 93.7% of trunk wire on M5-M6, 21 of 86 nets with lower pieces (fail); top 85.9% on M6-M7, 146 of 577 nets with lower pieces (fail) | own clock layer check |
| Die outline | slice <= 10,870 um², top <= 71,300 um² | 10,866.3 um², 70,857.9 um² | sign-off goals |
| Slice utilization on a 2:1 outline | 56% | 56.13% at placement | own utilization check |
| SLVT share | <= 35% of cells | slice 0.5% of 22,845; top 5.5% of 70,512 | own SLVT check |
| Top plain channels | <= 10 um | widest 1.10 um | own channel check |
| Scan chains | every chain shifts on the routed netlist | slice 4,657 of 4,657 flops; top 32,154 of 32,154 flops in 6 chains | own scan shift simulation |
| Cells | slice 26,000, top 17,000 planned (locked 34,000) | slice 14,888 at synthesis, 22,845 routed; top 37,247 at synthesis (35,629 without buffers and ties), 62,728 placed | sign-off runs |
| Power at TT on the workload | | slice 21.9 mW; top 129.1 mW (SRAM figures are estimates from typical-only views) | sign-off runs |
| Throughput | >= 1000 beats per kcycle | 1000 | bench run workload |
| Fetch latency, fetch wait | <= 8 cycles; wait bound 10 cycles | 7; worst wait 10 under back-to-back one-beat rows | bench runs workload and hazard |
| Coverage and mutants | 90% lines and branches | 100% at both levels; top mutants 30 of 30 and 20 of 20 control | sign-off runs |

The RTL was changed twice after freeze, both times for a design review
finding (specification, RTL freeze). For DR-5 the crossing's two reset
synchronizers assert at an edge of their clock as well as release there.
For DR-21 a fetch that keeps waiting on row starts holds ingress, so a
fetch whose line is not under rewrite waits at most 10 cycles (commits
a2f8e20 and 9269a16); a fetch whose line keeps coming under rewrite by later
rows still has no bound. An independent review of the second change, given
the specification and the change only, found the mask port's rule broken
after a hold, which a new testbench step confirmed and commit 9269a16 fixed
(design review, Review of the fetch-wait change after freeze).

Known weaknesses:

- Every router session that starts from a routed database stops on
  DRT-1231, a scan enable pin without an access point, even with nothing
  changed: the routed slice routed again stopped in its iteration 2 with
  and without fill, and with the access points stored in the database
  (record Closure trials). Such a session also reports spacing markers
  against the rails that sign-off's router check does not find (96 on the
  unchanged slice) and reroutes nets around them. The slice's post-route
  ECO therefore stops and the routed slice stands, and the top's hold ECO
  (`make hold-top`), whose session ran through iterations 0 and 1, cost
  18 ps of hold at FF elsewhere and is left out of the chain to the GDS.
  The top's second routing session stops on the same error.
- The top's detailed routing stops after iteration 5, ahead of the
  stubborn-tile iterations that outgrew the machine's memory in the sixth
  and seventh routed tops. With two-cut rail-to-strap stacks it ended with 3
  violations (53 before), all M3 shorts beside a stack's landing pad.
- The nets from the north port band to the spine cross a north slice on M7
  and detour on M2 and M4 to free M7 tracks, because the ingress pins take
  every M7 track from the north edge down to their port registers. Their
  wire resistance, not their drivers, sets the slew at their loads (622
  pins over 90 ps at SS). A repair needs M7 room above the north band's
  drivers or repeater sites at the slices' edges, which the floorplan does
  not give.
- The global router puts parts of some clock trunk nets on layers below the
  clock layers it is given (45 um of one slice net on M4), in a fresh global
  route as well, so both clock layer checks fail.
- The descriptor SRAM's supply pin drops 13.7 mV on VDD against 6.4 mV at
  the cells beside it, with one VDD M7 strap over the SRAM; the drop rose
  from 1.714% to 1.955% with the narrower stacks and the narrower die, and
  the share of each is not known.
- The flow's own list of port registers followed a port's net through
  buffers only, while sign-off counts every register on a path from or to
  a port. The clock tree stage now counts asynchronous resets, and the
  useful-skew step at global route asks the timer (commit 0a4a23f, after
  the closure runs' global route).
- The top's slice views are written without the grade's derates (the
  hand-off views carry them): slice-port timing at the top through those
  views was 18 to 38 ps optimistic at SS in the hand-off comparison, which
  sign-off's timing of the top reads as well.
- The global-route hold figure moves between global routes as the clock
  nets are routed anew, and hold at FF fell from 0.0 ps at global route to
  -4.4 ps at sign-off.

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
| `make cts-top`, `make route-top`, `make final-top` | power grid, scan, placement, clock tree, routing and GDS of the top, on 8 threads (`TOP_THREADS`; the slice's stages run on 6, `THREADS`); detailed routing (iterations 0 to 5, then a second session on the nets of the remaining violations) took about 50 minutes and 28 GB for its first session in the record Closure runs |
| `make hold-top` | the top's hold ECO on the routed database: useful-skew buffers off registers on port paths, delay cells at each hold miss, with only their nets routed again (outside the chain to the GDS, see Known weaknesses) |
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
