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

![Placed wcu_slice](runs/pictures/wcu_slice_place.png)

The placed slice (148.5 x 74.3 um): value and metadata banks in blue along
the north edge, flops in red, other cells in green, signal pins in orange
along the south edge, which faces the top's spine.

## Status

The design is not signed off. The RTL, the testbench and the flow through
detailed placement of the slice are in place, and the top is synthesized and
floorplanned. Clock trees, routing, GDS and a whole sign-off run are not done
yet. The table gives every target against what has been measured, with the
run that measured it (runs/ has the records).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, OCV 5%, aging derates | 943 ps, slack >= 0 | slice placed: WNS +158.6 ps, TNS 0 (ideal clock) | `runs/2026-12-23-first-placement.rst` |
| Top level at SS | slack >= 0 | synthesized netlist with the slice view: WNS +76.3 ps | same |
| Hold at SS and FF | slack >= 0 | slice placed at SS: +11.3 ps; FF not run | same |
| Ring clock, scan shift | 10 ns | constrained, not yet timed after layout | |
| Throughput | >= 1000 beats per kcycle | 1000 (bench run workload) | bench |
| Fetch latency | <= 8 cycles | 7 (bench run workload) | bench |
| SLVT share | <= 35% of cells | 0% (placed slice) | placement |
| Slice utilization on a 2:1 outline | 56% | 55.4% on 148.5 x 74.3 um | placement |
| Top plain channels | <= 10 um | widest 8.16 um (floorplan only) | top floorplan |
| Cells, slice | planned 26,000 (limit 52,000) | 14,872 at synthesis | synthesis |
| Cells, top without slices | planned 17,000 (limit 34,000) | 36,956 at synthesis | synthesis |
| Routing layers | M1-M6 slice, M1-M7 top | set in the flow settings; not routed yet | |
| Static IR drop | 0.7% slice, 1.8% top, 2.5% added | not run | |
| Clock trunks on M5-M6 / M6-M7 | layer report | not run (no clock tree yet) | |
| DRC, LVS, antennas | clean | not run | |

Figures come from commit named in each run record.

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
