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

The routed slice (148.5 x 74.25 um): value and metadata banks in blue along
the north edge, flops and clock gates in red, other cells in green, signal
pins in orange along the south edge, which faces the top's spine.

![Routed bowfin_wcu](runs/pictures/bowfin_wcu_final.png)

The routed top (348.84 x 204.39 um): the four slices and the SRAMs in blue
(the two staging SRAMs back to back in the north column, the descriptor SRAM
under the spine), flops and clock gates in red, other cells in green, with
the spine logic between the slices and the port bands along the north and
south edges.

## Status

The design is not signed off. RTL freeze is declared on the RTL of commit
8e5731f, with the die outlines in the specification (slice 148.50 x
74.25 um, 11,026.1 um²; top 348.84 x 204.39 um, 71,299.4 um²).

Both levels are laid out to GDS and have a whole sign-off run. The top is routed with 22 router violations left, and its whole sign-off run fails on setup (-35.7 ps at SS), hold (-21.6 ps at FF), data slew (1,827 pins), IR drop (2.47% VDD against 1.8%), the routing violations and their shorts, the unlisted clock crossings, the RTL comparison and the slice abstract's M6 obstructions; DRC (26,306 V6 spacing markers in the grid's M6-M7 via arrays) and clocks (clock slew 177 ps, port skew 65.1 ps) fail too, and levels is open.

The slice is signed off: its whole sign-off run gives `SIGNOFF PASS
wcu_slice` (record Slice strap pitch), with setup +13.3 ps at SS, hold
+8.5 ps at FF and a static drop of 0.239% on VDD and 0.253% on VSS, after
the M5 straps went from a 5.4 um to a 2.7 um pitch. Two of its own checks
still miss: utilization (55.29% against 56%) and the clock layer report (22
trunk nets with M3 or M4 pieces). The top of this README's figures is still
built on the slice views of the 5.4 um pitch, so `make signoff` rebuilds it
on the new slice.

`signoff/pending` lists every open sign-off item with its figure, and the own
checks' misses under keys without a colon. All figures below come from the
record Routed top (flow of commit e9c0a66, RTL of commit 8e5731f): the
slice's and the top's whole sign-off runs, the flow logs named, and the own
checks run on those layouts.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup at SS, OCV 5%, 4% aging, 943 ps | slack >= 0 | slice -3.1 ps (1 endpoint); top -35.7 ps in func (53 endpoints), -30.6 ps in shift; flat -35.7 ps | sign-off runs |
| Hold at FF, 3% capture clock derate | slack >= 0 | slice +7.4 ps; top -21.6 ps (110 endpoints, ingress port registers' shift paths), -15.3 ps at SS and TT (1 endpoint) | sign-off runs |
| Setup and hold at TT, and in shift mode | slack >= 0 | slice: TT +121.7 / +17.0 ps, shift SS +3637 / +27.8 ps, shift FF hold +7.4 ps; top TT +104.3 / -14.9 ps, shift as func | sign-off runs |
| Flat timing across the hierarchy | slack >= 0 | SS func -35.7 / -15.3 ps, SS shift -30.6 / +19.5 ps, FF func +151.9 / -21.6 ps, FF shift +223.8 / -0.9 ps (setup / hold); the check fails: 1,555 clock load cells without parasitics, sta crashed after reporting in shift | own flat timing |
| Clock slew | <= 60 ps | slice 43.8 ps at TT; top 177.0 ps at TT (136 pins, fail) | sign-off runs |
| Clock insertion and skew | skew at port registers within budget | slice insertion 244 ps at SS, register skew 97.6 ps, port skew 20.7 ps; top insertion 517.6 ps at SS, register skew 150.7 ps, port skew 65.1 ps against 47.2 ps (fail); slice clock pins 287.6 to 349.4 ps against a 299 ps target (east slices 50 ps late) | sign-off runs; own skew check |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | slice 0.754% VDD, 0.811% VSS (open); top 2.47% VDD, 2.26% VSS at the descriptor SRAM (fail); added check stopped on a script error (by hand 0.811% + 2.47% = 3.28% against 2.5%) | sign-off runs; own IR sum |
| Routing | M1-M6 slice, M1-M7 top, no violation | slice 0 router violations, 0 DRC, LVS clean; top 22 router violations after 24 iterations, no global-route overflow; 22 routing rule violations and 6 shorts, 26,306 V6 spacing DRC markers (fail) | flow log; sign-off runs |
| Clock trunks | M5-M6 slice, M6-M7 top | slice 88.1% of trunk wire on M5-M6, 24 nets with M3/M4 pieces (open); top 89.9% on M6-M7, 124 nets with lower pieces (open) | own clock layer check |
| SLVT share | <= 35% of cells | slice 0.5% of 22,547; top 5.5% of 70,512 | own SLVT check |
| Slice utilization on a 2:1 outline | 56% | 55.31% at placement on 148.50 x 74.25 um (open, one row too tall); 62.0% with clock tree and repair | own utilization check; slice sign-off run |
| Top plain channels | <= 10 um | widest plain channel 1.10 um | own channel check |
| Scan chains | every chain shifts on the routed netlist | slice 4,657 of 4,657 flops in one chain; top 32,054 of 32,054 flops in 6 chains, with the slices' chains threaded | own scan shift simulation |
| Cells, slice | planned 26,000 | 14,888 at synthesis, 22,547 placed and routed | slice sign-off run |
| Cells, top without slices | planned 17,000 (locked 34,000) | 37,058 at synthesis (flow log), 49,399 placed, 70,512 routed | flow logs, own SLVT check |
| Power | | slice 21.9 mW on the workload at TT (15.1 mW in the SRAMs); top 127.8 mW at TT (96.5 mW in macros) | sign-off runs |
| Throughput | >= 1000 beats per kcycle | 1000 | bench run workload |
| Fetch latency | <= 8 cycles | 7 | bench run workload |
| Coverage and mutants | 90% lines and branches | 100% lines and branches at both levels; slice mutants all killed; top 95% of control mutants killed, mutants check PASS | sign-off runs |

One mutant of the reset synchronizer's test bypass survives because it shows
only with an rst_n pulse shorter than the specified minimum. Every row start
holds fetches for four cycles, so back-to-back one-beat rows can hold a fetch
for as long as they last (design review DR-21), and this stays open after
freeze.

Known weaknesses:

- The crossing's two reset synchronizers (`u_ring_reset` and
  `u_crossing_reset`) assert their outputs at once, while the flops that
  they reset do so synchronously. In the routed top at SS, the asserting edge
  reaches `req_seen` 331 ps and `ring_ack_toggle` 400 ps after the
  assertion, so a `clk` edge between the two resets one toggle a cycle
  before the other. The core then sees one cycle of a pending request and can
  carry out the held request again (a held error clear then clears error bits
  that arrived since, as in design review DR-5). On the ring side, a core
  reset while a request is pending can split the pending flag from the
  waiting flag. Zero-delay simulation and the ring crossing model cannot show
  this. The fix, assertion at a clock edge for these two synchronizers, is not
  in this RTL, because the ring crossing model must first be brought in line
  with the new reset order.
- The east slices' clock pins come up to 42 ps after their target and the
  west ones up to 26 ps before it, and the top's port registers spread their
  clock arrivals over more than the port skew budget.
- The top's repair-based post-route ECO (`make eco-top`) stays outside the
  chain to the GDS, because repair on routed parasitics reroutes each new
  buffer's nets globally. The hold ECO (`make hold-top`) places delay cells
  by script instead.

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
| `make ci` | the test command: lock, model self-test, sign-off's design and bench checks and mutants, the slice flow through placement, the early sign-off runs of both levels and the floorplan check |
| `make bench` | builds the testbench in Verilator and runs every bench run |
| `make xcheck` | the four-state simulation in Icarus |
| `make model` | the Murphi models of the ring crossing and of fetches against rewrites (outside CI) |
| `make place-slice` | synthesis, floorplan, power grid, scan and placement of `wcu_slice` |
| `make synth-top timing-top floorplan-top` | synthesis, timing and floorplan of the top |
| `make views-slice` | clock tree, routing, GDS, netlist, SPEF, abstract and timing views of the slice |
| `make cts-top`, `make route-top`, `make final-top` | power grid, scan, placement, clock tree, routing and GDS of the top (detailed routing takes about two hours and 30 GB on eight threads) |
| `make hold-top` | the top's hold ECO on the routed database: delay cells at each hold miss, with only their nets routed again (in the chain to the GDS) |
| `make eco-top` | the top's repair-based post-route ECO, outside the chain to the GDS |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` whole on each and the project's own checks (hours, outside CI) |
| `make own-checks-slice own-checks-top` | scan shift, SLVT share, utilization, channels, clock layers, flat timing, skew and added IR drop |
| `make checks-selftest` | runs every own check on a bad input, which it must fail |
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
