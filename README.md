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

The top after its clock tree and before timing repair (348.84 x 196.29 um,
not routed): the four slices, the two staging SRAMs back to back in the north
column and the descriptor SRAM under the spine, with the spine logic between
them and the port bands along the north and south edges. The north band is
full and the south band nearly empty.

## Status

The design is not signed off. RTL freeze is declared on the RTL of commit
8e5731f, with the die outlines in the specification (slice 148.50 x 74.25 um,
11,026.1 um²; top 348.84 x 196.29 um, 68,473.8 um²).

The slice is routed, with its post-route ECO round, GDS and hand-off views,
and its whole sign-off run is OPEN on one item: the static drop on VSS reads
0.703% against 0.7% under one repair buffer in the top row. Setup, hold and
slew pass in both modes at every corner. The top is placed (50,787 cells) with its clock tree built, and is
not routed yet. Hold repair after the tree added about 8,000 buffers, most
of them on the 2,048 weight inputs in the north port band, which placement
already fills to 85%, and their legalization did not finish in an hour, so
the flow now leaves the top's hold to the routed database. After the tree
and setup repair the top stands at -114.9 ps of setup at SS and -127.9 ps of
hold at FF, unrepaired. The top has no GDS, no whole sign-off run, no IR drop
and no flat timing yet. The record Full pass gives the diagnosis: the global
router had closed M7 over the slices (fixed), the east halves' ports crossed
every bit of the mirrored slices (fixed), each slice gathers its beat and
return pins within 81 and 43 um of its 148.5 um spine edge, so the buses
narrow in the spine and overfill its horizontal tracks (open), and the north
band lacks room for the ingress registers and their input hold buffers
(open).

`signoff/pending` lists every open sign-off item with its figure. Slice
figures come from the sign-off run in the record Full pass (commit 81723ed,
flow of commit 7dba24b, RTL of commit 8e5731f), top figures from the same
record, and the bench figures from sign-off's bench check on that commit.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup at SS, OCV 5%, 4% aging, 943 ps | slack >= 0 | slice +13.1 ps; top -114.9 ps after its clock tree and setup repair, not routed | slice sign-off run; top flow log |
| Hold at FF, 3% capture clock derate | slack >= 0 | slice +3.2 ps; top -127.9 ps with hold left to the routed database, not routed | slice sign-off run; top flow log |
| Setup and hold at TT, and in shift mode | slack >= 0 | slice: TT +125.5 / +16.6 ps, shift SS +3637 / +20.0 ps, shift FF hold +3.2 ps | slice sign-off run |
| Flat timing across the hierarchy | slack >= 0 | not run (no routed top) | own flat timing |
| Clock slew | <= 60 ps | slice 38.0 ps; top not routed | sign-off runs |
| Clock insertion and skew | skew at port registers within budget | slice insertion 254 ps at SS, port skew 18.5 ps, register skew 98 ps; top: mean register arrival 497 ps at SS, slice clock pins at 252 to 268 ps against a 264 ps target, 96% of registers within 150 ps | sign-off runs |
| Data slew | <= 90 ps | slice 0 pins over, worst 76.5 ps; top not routed | sign-off runs |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | slice 0.63% (VDD), 0.703% (VSS, open); top not run (no routed top) | sign-off runs |
| Routing | M1-M6 slice, M1-M7 top, no violation | slice 0 router violations, 0 DRC, LVS clean; top not routed | sign-off runs |
| Clock trunks | M5-M6 slice, M6-M7 top | slice: 92.4% of trunk wire on M5-M6, 19 nets with M3/M4 pieces (open); top not routed | own clock layer check |
| SLVT share | <= 35% of cells | slice 0.6% of 22,939; top 0.4% of 50,787 placed (flow log) | own SLVT check |
| Slice utilization on a 2:1 outline | 56% | 55.47% at placement on 148.50 x 74.25 um (open, one row too tall); 62.2% with clock tree and repair | own utilization check; sign-off run |
| Top plain channels | <= 10 um | widest plain channel 1.10 um at placement | own channel check |
| Scan chains | every chain shifts on the routed netlist | slice 4,657 of 4,657 flops in one chain; top not routed (chains of 13,308 and 118 flops stitched at placement) | own scan shift simulation |
| Cells, slice | planned 26,000 | 14,888 at synthesis, 22,939 placed and routed | slice sign-off run |
| Cells, top without slices | planned 17,000 (locked 34,000) | 36,961 at synthesis, 50,787 placed, 60,410 after the clock tree and slew repair | flow logs |
| Power | | slice 22.0 mW on the workload at TT (15.1 mW in the SRAMs); top not run | sign-off runs |
| Throughput | >= 1000 beats per kcycle | 1000 | bench run workload |
| Fetch latency | <= 8 cycles | 7 | bench run workload |
| Coverage and mutants | 90% lines and branches | 100% lines and branches at both levels; mutants all killed at the slice, 19 of 20 control mutants killed at the top (one survivor, below) | sign-off runs |

One mutant of the reset synchronizer's test bypass survives because it shows
only with an rst_n pulse shorter than the specified minimum. Every row start
holds fetches for four cycles, so back-to-back one-beat rows can hold a fetch
for as long as they last (design review DR-21), and this stays open after
freeze.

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
