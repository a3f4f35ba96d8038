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

The routed top (348.84 x 204.39 um, record Second routed top): the four slices and the SRAMs in blue
(the two staging SRAMs back to back in the north column, the descriptor SRAM
under the spine), flops and clock gates in red, other cells in green, with
the spine logic between the slices and the port bands along the north and
south edges.

## Status

The design is not signed off. The slice is: its whole sign-off run gives
`SIGNOFF PASS wcu_slice` (record Slice strap pitch, slice flow of commit
f18df3f). The top's whole sign-off run gives `SIGNOFF OPEN bowfin_wcu` with
23 checks passed and six open: slack, electrical, clocks, ir, routing and
levels (record Second routed top, top flow of commit 061aad0 with the final
stage of commit ee65dbe, RTL of commit 8e5731f). That top is built on the
slice views of the slice's previous strap pitch, whose own run was OPEN, so
levels stays open until `make signoff` rebuilds the top on the signed-off
slice. RTL freeze is declared on the RTL of commit 8e5731f, with the die
outlines in the specification (slice 148.50 x 74.25 um, 11,026.1 um²; top
348.84 x 204.39 um, 71,299.4 um²).

`signoff/pending` lists every open sign-off item with its figure, and the own
checks' misses under keys without a colon. The slice figures below come from
the record Slice strap pitch, the top and flat figures from the record
Second routed top.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup at SS, OCV 5%, 4% aging, 943 ps | slack >= 0 | slice +13.3 ps; top -5.9 ps in func (2 endpoints), shift passes | sign-off runs |
| Hold at FF, 3% capture clock derate | slack >= 0 | slice +8.5 ps; top -23.1 ps (38 endpoints, fetch_rsp_data into the mask FIFO's scan inputs), -29.8 ps at SS (1 endpoint), output hold -1.1 ps at FF | sign-off runs |
| Setup and hold at TT, and in shift mode | slack >= 0 | slice: TT +121.0 / +17.7 ps, shift SS +3641 / +28.9 ps, shift FF hold +8.5 ps; top TT hold -17.4 ps, shift hold as func | sign-off runs |
| Flat timing across the hierarchy | slack >= 0 | SS func -5.9 / -29.8 ps, SS shift +107.1 / -29.8 ps, FF func +155.9 / -23.1 ps, FF shift +261.8 / -23.1 ps (setup / hold, fail) | own flat timing |
| Clock slew | <= 60 ps | slice 42.7 ps at TT; top 95.7 ps at TT (73 pins, fail) | sign-off runs |
| Clock insertion and skew | skew at port registers within budget | slice port skew 23.3 ps at SS, mean register arrival 227.6 ps; top port skew 82.0 ps at SS against 47.2 ps (fail), mean register arrival 489.0 ps; slice clock pins 248.7 to 316.9 ps against a 274.9 ps target | sign-off runs; flow log; own skew check: mean insertion 488.5 ps at SS and 301.2 ps at FF over 32,057 registers, port registers 152.3 ps and slice groups 71.5 to 103.8 ps from lowest to highest at SS against +/-47 ps (fail) |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | slice 0.239% VDD, 0.253% VSS; top 2.54% VDD, 2.31% VSS at the descriptor SRAM (fail); added 0.754% + 2.538% = 3.29% on VDD against 2.5% with the slice run that the top is built on (fail; 2.78% with the signed-off slice's 0.239%) | sign-off runs; own IR sum |
| Routing | M1-M6 slice, M1-M7 top, no violation | slice 0 violations; top 1 router violation (M3 spacing) after 24 iterations, no global-route overflow, no short; DRC and LVS pass at both levels | flow logs; sign-off runs |
| Clock trunks | M5-M6 slice, M6-M7 top | slice 88.7% of trunk wire on M5-M6, 22 nets with M3/M4 pieces (open); top 88.0% on M6-M7, 107 of 287 nets with lower pieces (open) | own clock layer check |
| SLVT share | <= 35% of cells | slice 0.5% of 22,929; top 5.9% of 60,069 | own SLVT check |
| Slice utilization on a 2:1 outline | 56% | 55.29% at placement on 148.50 x 74.25 um (open, one row too tall) | own utilization check |
| Top plain channels | <= 10 um | widest plain channel 1.10 um | own channel check |
| Scan chains | every chain shifts on the routed netlist | slice 4,657 of 4,657 flops in one chain; top 32,147 of 32,147 flops in 6 chains, with the slices' chains threaded | own scan shift simulation |
| Cells, slice | planned 26,000 | 14,888 at synthesis, 22,929 placed and routed | slice sign-off run |
| Cells, top without slices | planned 17,000 (locked 34,000) | 37,148 at synthesis (flow log), 49,526 placed, 60,069 routed | flow logs, own SLVT check |
| Power | | slice 21.9 mW on the workload at TT; top 126.5 mW at TT | sign-off runs |
| Throughput | >= 1000 beats per kcycle | 1000 | bench run workload |
| Fetch latency | <= 8 cycles | 7 | bench run workload |
| Coverage and mutants | 90% lines and branches | 100% lines and branches at both levels; mutants checks PASS at both levels | sign-off runs |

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
- The top has no post-route ECO in the chain to the GDS. Repair on routed
  parasitics (`make eco-top`) reroutes each new buffer's nets globally and
  does not finish. The hold ECO (`make hold-top`) mends every hold miss in
  timing with delay cells, but its detailed routing stopped on DRT-1231 (a
  scan enable pin without an access point, on a net that it had not
  touched).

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
| `make hold-top` | the top's hold ECO on the routed database: delay cells at each hold miss, with only their nets routed again (outside the chain to the GDS, see Known weaknesses) |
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
