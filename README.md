# Kokomo-SPP

Kokomo-SPP is the long-dwell spectral polarimetric processor of a research
weather radar's signal processor, as one block in IHP SG13G2 at 115 MHz. It
takes dwell data from the DMA block as tiles of 1,024 H/V pairs, removes each
pulse's random transmit phase, windows and transforms every range gate into a
Doppler spectrum, accumulates |H|², |V|² and HV* per bin over 1 to 16 blocks,
and emits spectral ZDR, correlation and H power as one 32-bit word per bin. It
also carries the receiver's raw 128-bit bus from west to east in exactly two
cycles. The block holds seven SRAM macros and, at FFT_POINTS = 32, about
91,000 standard cells.

![Routed design](runs/final.png)

The routed design above shows Metal3 to TopMetal1: the corner-turn banks
on the north edge, the accumulator stack with its channel and the spectrum
store on the south-east, the logic in the west strip and middle band, and
the TopMetal1 straps of the grid (run F2, release 1.1).

## Status

The current release is 1.1 (commit `49b1e8c`, tag `v1.1`, run F2); its
figures below come from F2's release run and the project's scripts in F2's
`make signoff` (record `runs/release_f2.rst`). Release 1.2, which adds
spare cells for metal-only changes, is being built as run F3 (record
`runs/release_f3.rst`) and is not signed off yet. The requirements' and the
power recovery's targets are compared with release 1.1 in the following
table.

| Target | Limit | Release 1.1 (F2) |
|---|---|---|
| Throughput `tile_cycles` | at most 2,048 | 2,048 |
| Result latency after the last beat | at most 2,400 cycles | 2,212 |
| Testbench, coverage | BENCH PASS, 90% | 16 of 16 items; 98.5% of lines, 96.5% of branches |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 |
| Cells | nearest 33,000; aim of 80,000 synthesized | 91,064 synthesized at N = 32 (aim missed, `signoff/pending`) |
| Outline | 1.6:1, long axis west-east | die 2677.44 x 1693.44 um, core 2637.12 x 1648.08 um |
| Setup, 8.70 ns, slow corner | at least +0.38 ns, TNS 0 | +0.5294 ns func, +18.414 ns shift |
| Hold, fast corner | at least +0.05 ns, TNS 0 | +0.0604 ns func and shift |
| Port registers near the mean arrival | 0.5 ns (clk), 1.5 ns (ring_clk) | 0.189 ns, 0.315 ns |
| Clock slew, typical corner | at most 150 ps | 107.5 ps |
| SRAM input slew, slow corner | 50 ps of room under 0.5952 ns | 121 ps (0.4746 ns) |
| Route, DRC, LVS | clean | 0 overflow; 0 violations, 4.79 m; 0 markers (590 rules); 11 of 11 |
| IR drop, grid current | 3%; LEF limits | 0.098% VDD, 0.089% VSS; Metal1 19.6%, Via1 4.5% |
| Sustained standard-cell power | at most 84.0 mW | 81.072 mW |
| Idle / half of sustained | at most 14.0% / 58.0% | 12.1% / 55.4% |
| Flops behind clock gates | at least 90% | 99.4% |
| Clock group, sustained / idle | at most 17.0 / 4.0 mW | 13.604 / 3.085 mW |
| clk tree buffers and delay cells | at most 2,200 | 2,186 |
| Routed eco and eco_setup hold cells | at most 100 | 86 |
| Clock tree (own bounds) | flop skew 0.5 ns, latest flop 3.0 ns, SRAMs 0.5 ns | 0.479 ns, 2.465 ns, -0.352 to -0.147 ns |
| Scan | four chains within 10% | 2,568 to 2,569 flops, shift simulation passes |
| View read-back | within 50 ps | 44.8 ps slow, 30.4 ps fast |
| Spare cells | section 13.1 of the specification | none (release 1.2) |
| Routed eco slew repairs | at most 100 (release 1.2) | 302 |

Closed in release 1.1: every target above but the synthesized-cell aim.

Open:

- Release 1.2 (spare cells, slew repair before routing, views timed with
  their clock port loads): run F3 reached GDS with the spares intact (census
  SPARES PASS, 120 groups, 1.89% of the cell area, every logic cell within
  178 um of a group), 17 slew repairs in the routed eco (F2: 302), 95
  routed hold cells, 2,132 clk tree cells, 81.471 mW sustained (POWER
  PASS), and a release run that passed every check but `record` (setup
  +0.542 ns, hold +0.061 ns, LVS, DRC, equiv), but its `clk` flop skew at the slow corner is
  0.603 ns against the project's bound of 0.5 ns (late branch under one
  accumulator clock gate), so it is not a release. On F2's final database
  the new views read back within 0.5 ps.
- Spare reach: six groups within 400 um of every logic cell needs about
  160 groups against the area cap's 120; 88.6% of logic cells have them on
  F3's final database, the worst at 561 um (`signoff/pending`, row
  `spare_reach`). `make signoff` fails its step `spare_reach` until then.
- A metal-only change has been rehearsed as a netlist edit only (three
  edits on F3's tree database); many clock leaves are full at the fanout
  limit (design review, SP-4).
- Synthesized cells stay at 91,064 against the aim of 80,000 (row
  `logic_cells`).
- Global route's hold repair is slow with hundreds of endpoints (F3: 69
  minutes for 2 buffers); the cause is not found.
- Density is checked in no sign-off run (sign-off's note).

## Releases

- 1.1: commit `49b1e8c`, tag `v1.1`, run F2 (`runs/release_f2.rst`).
  Clock and hold power recovered; new Liberty views (clk insertion 1.782
  to 1.970 ns slow), GDS, netlists and SPEF; LEF, pins and outline as 1.0.
- 1.0: commit `9dec3e3`, tag `v1.0`, run R12 (`runs/route_r12.rst`),
  rebuilt byte for byte by R13 and, as R14's flow, by R15.

Hand-off views are built by `make views` into `build/kokomo_spp/views`;
the LEF and both Liberty views are committed in `views/`. The integration
notes (`doc/integration.rst`) give the pins, clocks, budgets, power and
spare cells. The tags are local to this repository.

## RTL freeze

The RTL is frozen at commit `046cf59` (with `design.json` of `f302d37`),
with the outline above; no RTL file has changed since. After freeze, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog (the reset X simulation), KLayout,
Python 3 and the IHP SG13G2 kit with
OpenROAD-flow-scripts' ihp-sg13g2 platform (under `$PDK_ROOT` and
`$FLOW_HOME`, which must be set; `.ci/run` sets them to `/opt/pdk` and
`/opt/orfs/flow` when they are not).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the table check, `signoff run signoff/kokomo_spp.toml --only
lock,design,bench,coverage,mutants`, the spare census test, the reset X simulation of the RTL, the
flow through placement with its constraint checks, `signoff run --early` on
the placed database and the floorplan check.

| Command | What it does |
|---|---|
| `make place` | synthesis, scan replacement, floorplan, power grid and placement into `build/kokomo_spp` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make stitch` | stitches the four scan chains on the placed design |
| `make spares` | places the spare cell groups on the stitched design |
| `make spare-census`, `make spare-reach` | the spares of the final database against their stage, and the reach of a change |
| `make cts`, `make groute` | clock tree with timing repair, global route with repair and antenna diodes |
| `make route` | detailed route, fill and antenna rounds |
| `make eco` | leaf and SRAM output buffers (eco_edit), two passes of clock balancing on extracted wires (eco_clock, eco_clock2), then extraction, repair on the extracted design and rerouting of the changed nets, then a last pass that turns hold delay cells on setup misses into buffers where hold allows it |
| `make final`, `make gds` | final database, netlist and SPEF, then the GDS and its picture |
| `make signoff` | everything to GDS, the whole `signoff run` (recorded in `runs/signoff.csv`) and the scripts below |
| `make scan-shift-final` | flushes a pattern through every chain of the final netlist |
| `make reset-x` | four-state simulation of the RTL and the final netlist after reset |
| `make clock-report` | clock skew, insertion delay, SRAM offsets and utilization of the final design |
| `make clock-cells` | clock tree cells by master, place and origin, and hold cells, of `CENSUS_ODB` (the final database by default) |
| `make power-final` | power of the final netlist with its SPEF, from the idle, half-load and sustained runs |
| `make views` | every hand-off view into `build/kokomo_spp/views`: GDS, netlists with and without physical-only cells, SPEF, SDC by mode, LEF abstract, slow and fast Liberty, and the three power reports |
| `make views-timing` | the same without the power runs |
| `make views-install` | copies the built LEF and Liberty into `views/`, which sign-off compares with the rebuilt ones |
| `make views-check` | reads the LEF and Liberty back in a small top, times it at both corners against the block's flat timing (50 ps) and compares the LEF's pins with the RTL top's ports |
| `make views-fault` | runs the read-back check on damaged copies of the views, each of which must fail |
| `make pin-table` | pin tables of the final database, as used in the integration notes |
| `make grid-current` | the grid's current density against the technology LEF's limits |
| `make early` | `signoff run --early` on the placed database |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the model |
| `python3 model/gen_tables.py` | regenerates `rtl/spp_tables_pkg.sv` from the model |

Each stage saves a database and runs again only when the content of its
inputs changes. OpenROAD runs with 8 threads.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface datasheet, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and table generator |
| `tb/`, `tests/` | top-level testbench, vectors, unit tests, model tests |
| `flow/` | Yosys and OpenROAD scripts by stage, SDC by mode, checks, power |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | LEF abstract and slow and fast Liberty of the routed block, written by `make views` |
| `runs/` | table of runs and a record of each run that decided something |
