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

![Placed design](runs/place.png)

The placed design above shows the corner-turn banks on the north edge, the
accumulator stack with its channel and the spectrum store on the south-east,
and the logic in the west strip and middle band (run P2).

## Status

The design is not signed off. RTL, model, testbench, constraints and the flow
through detailed placement are in place, and the scan chains are stitched on
the placed design. A first clock tree and global route (run G1) overflowed
and missed timing. Detailed routing, GDS and the full `signoff run` are not
built yet, so the layout, timing-with-parasitics, DRC, LVS and IR-drop checks
have not run.

The targets are compared with measured results in the following table. Every
figure comes from commit `75752ea` unless the run says otherwise; the runs
are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `tile_cycles` | at most 2,048 | 2,048 | bench `test=sustained` |
| Result latency after the last beat | at most 2,400 cycles | 2,212 | bench `test=tail` |
| Testbench, twelve runs | BENCH PASS | 12 of 12 pass, 18 s | `signoff run --only bench` |
| Mutants, all modules | 26 of 30 | 25 of 30 (open) | `signoff run --only mutants` |
| Mutants, control logic | 14 of 20 | 19 of 20 | `signoff run --only mutants` |
| Cells (estimate 33,000; synthesized ceiling 99,000) | nearest 33,000 | 91,062 at N = 32 (92,220 at N = 64) | S1 |
| Setup at 8.70 ns, slow corner, placed | WNS no worse than -0.44 ns | +0.736 ns, TNS 0 ns | P2 |
| Utilization at the floorplan | 54% | 53.86% | P2 |
| Outline | 1.6:1, long axis west-east | die 2677.44 x 1693.44 um, core 2637.12 x 1648.08 um | P2 |
| Idle / sustained standard-cell power | at most 15% | 9.8% | W1 |
| Half / sustained standard-cell power | at most 60% | 54.9% | W1 |
| Flops behind clock gates | at least 90% | 99.4% | W1 |
| Scan | four chains within 10% | 2,568 to 2,569 flops, one lockup latch, shift simulation passes | C1 |
| Global route | no overflow, timing met | 33,606 overflow, setup -0.497 ns, hold -0.518 ns (slow) | G1 |
| Detailed routing, DRC, LVS, IR drop | sign-off | not run | |

Open items stand in `signoff/pending` with their figures.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 kit with
OpenROAD-flow-scripts' ihp-sg13g2 platform (under `$PDK_ROOT` and
`$FLOW_HOME`).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests, `signoff run signoff/kokomo_spp.toml --only lock,design,bench,mutants`,
the flow through placement with its constraint checks, `signoff run --early`
on the placed database and the floorplan check.

| Command | What it does |
|---|---|
| `make place` | synthesis, scan replacement, floorplan, power grid and placement into `build/kokomo_spp` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make stitch` | stitches the four scan chains on the placed design |
| `make scan-shift` | flushes a pattern through every chain of the stitched netlist |
| `make early` | `signoff run --early` on the placed database |
| `make power-placed` | power of the placed netlist from the idle, half-load and sustained runs |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the model |
| `python3 model/gen_tables.py` | regenerates `rtl/spp_tables_pkg.sv` from the model |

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
