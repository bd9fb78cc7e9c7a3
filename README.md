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
the TopMetal1 straps of the grid (run R9).

## Status

The design is not signed off: sign-off reads SIGNOFF OPEN, with 27 checks
passed and mutants open. The last whole run is R9, `make signoff` from a
clean checkout on commit `053147b`: every stage from synthesis to GDS
was built in an empty build folder (R8, on commit `d185711`), and R9 reran
the stages from the eco on, with the last eco pass added, then the whole
`signoff run` and the project's own scripts. The RTL is frozen (see below).
Records: `runs/route_r8.rst` and `runs/runs.rst`.

Closed in R9 at sign-off: design, size, bench, placement, structure,
antenna, coverage, grid, equiv, crossings, macros, parasitics, electrical,
slack (setup and hold in both modes at every corner), corners, clocks,
constrained, exceptions, sdc, power, routing, gatesim, ir, lvs, rtl, drc
(862 rules, no marker, 2,862 s) and goals. The project's scan shift
simulation, reset X simulation, power runs and grid current check pass on
the final netlist.

Open, each in `signoff/pending` with its figure:

- mutants: 25 of 30 caught, against 26;
- the project's clock report: flop skew 1.46 ns, SRAMs 1.13 ns ahead of
  the mean and the latest flop at 4.21 ns, over its own bounds of 0.5, 0.5
  and 3.0 ns (sign-off's clocks check passes).

Weaknesses found and not yet acted on: the worst SRAM input slew has 4 ps
of room (0.5909 ns against 0.5952, slow), and the last eco pass has acted
on one design only.

The targets are compared with measured results in the following table.
Routed figures come from run R9 (commit `053147b`), the others from the
runs named; the runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `tile_cycles` | at most 2,048 | 2,048 | R9 sign-off, bench |
| Result latency after the last beat | at most 2,400 cycles | 2,212 | R9 sign-off, bench |
| Testbench | BENCH PASS | 16 of 16 items pass | R9 sign-off |
| Coverage | 90% of lines and branches | 98.5% of lines, 96.5% of branches | R9 sign-off |
| Mutants, all modules | 26 of 30 | 25 of 30 (open) | R9 sign-off |
| Mutants, control logic | 14 of 20 | 19 of 20 | R9 sign-off |
| Cells (estimate 33,000) | nearest 33,000 | 91,064 synthesized at N = 32 | R9 sign-off |
| Outline | 1.6:1, long axis west-east | die 2677.44 x 1693.44 um (4.534 mm2), core 2637.12 x 1648.08 um | R9 |
| Utilization | 54% at the floorplan | 53.89% at the floorplan, 58.6% routed | R9 |
| Setup, 8.70 ns | no negative slack | +0.382 ns slow, +2.386 ns typical, +2.881 ns fast (func); shift +18.769, +19.475, +19.566 ns; TNS 0 | R9 sign-off |
| Hold | no negative slack | func +0.168 ns slow, +0.100 ns typical, +0.037 ns fast; shift +0.179, +0.100, +0.037 ns; TNS 0 | R9 sign-off |
| Port registers near the mean arrival | within 0.5 ns | 0.257 ns at the slow corner | R9 sign-off |
| Clock slew at the typical corner | at most 150 ps | 116.4 ps | R9 sign-off |
| Global route | no overflow | 0 overflow, 6.65 m | R8 (R9 reuses it) |
| Detailed route | no violation | 0 violations, 0 antenna nets, 4.94 m | R9 sign-off |
| DRC | no marker | 0 markers, 862 rules | R9 sign-off |
| LVS | pass | 11 of 11 items | R9 sign-off |
| IR drop | at most 3% | 0.110% VDD, 0.102% VSS | R9 sign-off |
| Idle / sustained standard-cell power | at most 15% | 14.1% (13.05 / 92.82 mW) | R9, `make power-final` |
| Half / sustained standard-cell power | at most 60% | 56.3% (52.30 / 92.82 mW) | R9, `make power-final` |
| Flops behind clock gates | at least 90% | 99.4% (10,216 of 10,273) | R9, `make power-final` |
| Grid current density | within the LEF's DC limits | Metal1 24.2%, Via1 5.9% of their limits | R9, `make grid-current` |
| Scan | four chains within 10% | 2,568 to 2,569 flops, one lockup latch, shift simulation passes | R9, `make scan-shift-final` |
| Clock tree (own bounds) | flop skew 0.5 ns, insertion 3.0 ns | flop skew 1.46 ns, latest flop 4.21 ns (open) | R9, `make clock-report` |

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
`$FLOW_HOME`).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, the table check, `signoff run signoff/kokomo_spp.toml --only
lock,design,bench,coverage,mutants`, the reset X simulation of the RTL, the
flow through placement with its constraint checks, `signoff run --early` on
the placed database and the floorplan check.

| Command | What it does |
|---|---|
| `make place` | synthesis, scan replacement, floorplan, power grid and placement into `build/kokomo_spp` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make stitch` | stitches the four scan chains on the placed design |
| `make cts`, `make groute` | clock tree with timing repair, global route with repair and antenna diodes |
| `make route` | detailed route, fill and antenna rounds |
| `make eco` | extraction, repair on the extracted design and rerouting of the changed nets, then a last pass that turns hold delay cells on setup misses into buffers where hold allows it |
| `make final`, `make gds` | final database, netlist and SPEF, then the GDS and its picture |
| `make signoff` | everything to GDS, the whole `signoff run` (recorded in `runs/signoff.csv`) and the scripts below |
| `make scan-shift-final` | flushes a pattern through every chain of the final netlist |
| `make reset-x` | four-state simulation of the RTL and the final netlist after reset |
| `make clock-report` | clock skew, insertion delay, SRAM offsets and utilization of the final design |
| `make power-final` | power of the final netlist with its SPEF, from the idle, half-load and sustained runs |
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
| `runs/` | table of runs and a record of each run that decided something |
