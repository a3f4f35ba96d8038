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

![bowfin_wcu after its clock tree](runs/pictures/bowfin_wcu_cts.png)

The top after its clock tree (348.84 x 196.29 um, not routed): the four
slices, the two staging SRAMs back to back in the north column and the
descriptor SRAM under the spine, with the spine logic between them and the
port bands along the north and south edges.

## Status

The design is not signed off. The slice is routed, with its GDS and hand-off
views, and has had a whole sign-off run: it fails on 1.7 ps of setup, 8.8 ps
of hold at the fast corner and 18 slew pins. A first post-route ECO round
fixed hold but lost setup and slew in the re-route, so a second round is the
next step. The top is placed with its clock
tree built, 115.7 ps short of setup at the slow corner with 433 ps of clock
skew, and is not routed (a trial global route did not converge),
so it has no GDS and no whole sign-off run yet. RTL freeze has not been
declared. `signoff/pending` lists every open sign-off item with its figure.

Slice figures come from the sign-off run in the record First layout (commit
87c1f31, RTL of commit 8e5731f), top figures from the same record's flow
logs, and the bench figures from sign-off's bench check on that commit.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup at SS, OCV 5%, 4% aging, 943 ps | slack >= 0 | slice -1.7 ps (1 endpoint); top -115.7 ps after its clock tree, not routed | sign-off run; top flow log |
| Hold at FF, 3% capture clock derate | slack >= 0 | slice -8.8 ps (30 endpoints); top +2.4 ps after its clock tree | sign-off run; top flow log |
| Setup and hold at TT, and in shift mode | slack >= 0 | slice: TT +121.8 / +4.5 ps, shift SS +3630 / +14.8 ps, shift FF hold -8.8 ps | sign-off run |
| Flat timing across the hierarchy | slack >= 0 | not run (no routed top) | |
| Clock slew | <= 60 ps | slice 47.5 ps | sign-off run |
| Clock insertion and skew | skew at port registers within budget | slice insertion 253 ps at SS, port skew 19.3 ps, register skew 101 ps | sign-off run |
| Data slew | <= 90 ps | slice: 18 pins over at SS, worst 118.8 ps | sign-off run |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | slice 0.66% (VSS), 0.62% (VDD); top not run | sign-off run |
| Routing | M1-M6 slice, M1-M7 top, no violation | slice 0 router violations, 0 DRC, LVS clean; top not routed | sign-off run |
| Clock trunks | M5-M6 slice, M6-M7 top | slice: 93.2% of trunk wire on M5-M6, 18 nets with M3/M4 pieces (open) | own clock layer check |
| SLVT share | <= 35% of cells | slice 0.4% of 22,298; top 0.1% placed | own SLVT check; top flow log |
| Slice utilization on a 2:1 outline | 56% | 55.45% at placement on 148.50 x 74.25 um (open, one row too tall); 61.7% with clock tree and repair | own utilization check; sign-off run |
| Top plain channels | <= 10 um | widest plain channel 1.10 um at global placement | own channel check |
| Cells, slice | planned 26,000 | 14,888 at synthesis, 22,298 placed and routed | sign-off run |
| Cells, top without slices | planned 17,000 (locked 34,000) | 36,961 at synthesis, 52,548 placed | flow logs |
| Power, slice | | 21.9 mW on the workload (15.1 mW in the SRAMs) | sign-off run |
| Throughput | >= 1000 beats per kcycle | 1000 | bench run workload |
| Fetch latency | <= 8 cycles | 7 | bench run workload |
| Coverage and mutants | 90% lines and branches | 100% lines and branches at both levels; mutants all 30 killed at each level, 19 of 20 control mutants at the top | sign-off run |

Open beyond the table: the slice's post-route ECO round, the top's routing,
GDS and whole sign-off run, flat timing, the scan shift simulation on the
routed netlists, the top's IR drop and clock layer report, and RTL freeze
with the die outline. One mutant of the reset synchronizer's test bypass
survives because it shows only with an rst_n pulse shorter than the
specified minimum. Every row start holds fetches for four cycles, so
back-to-back one-beat rows can hold a fetch for as long as they last
(design review DR-21).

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
| `make cts-top`, `make route-top`, `make final-top` | power grid, scan, placement, clock tree, routing and GDS of the top |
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
