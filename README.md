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
the TopMetal1 straps of the grid (run R10).

## Status

The design passes sign-off: `signoff run signoff/kokomo_spp.toml --release`
on commit `6984285` reads SIGNOFF PASS, 31 checks passed, with frozen,
levels and faults not applicable (run R10). R10 built every stage from
synthesis to GDS in an empty build folder on a new machine (commit
`88e34a4`, whose flow equals `6774083`'s); its LEF and Liberty views are
committed in `f040209`, and its figures were recorded with `signoff run
--only ... --record` in `6984285` before the release run. The release run
was repeated on commit `d6b5207`, with the views rewritten as below, and
again read SIGNOFF PASS, 31 checks passed. A second build
of the same commit in a fresh clone with an empty build folder gave the
same databases, netlist, SPEF, LEF and Liberty byte for byte (the GDS
differs only in its date fields); the whole sign-off run and the power
runs were not repeated there.
The RTL is frozen (see below). Records: `runs/route_r10.rst` and
`runs/runs.rst`.

Release 1.0 is not tagged. Sign-off's release bars pass, but one of the
project's own checks on R10 fails, and it is open:

- the project's clock report: flop skew 0.833 ns and the latest flop at
  3.209 ns at the slow corner, over its own bounds of 0.5 and 3.0 ns (the
  skew, 0.932 ns against 1.0, and the SRAMs, 0.389 ns ahead of the mean
  against 0.5, now pass). Sign-off's clocks check passes.

Trial R11 balanced R10's clock again on extracted wires with a new stage,
`flow/eco_clock.tcl`, run between the routed eco stages on a copy of R10's
build folder. It took the flop skew to 0.503 ns and the latest flop to
2.982 ns (which passes), and hold at the fast corner to +0.030 ns, but
setup at the slow corner fell to +0.103 ns and its sign-off run had not
finished DRC when the session ended. The stage is therefore committed but
not yet in make's chain, and R10 stays the signed-off build (record
`runs/route_r11.rst`).

The read-back of the hand-off views (`make views-check`) failed on R10's
first views by up to 95 ps at the slow corner, because their clock-to-output
arcs were written with an ideal clock port. The views are now written with
the clock port driven as the SDC drives it, less the driver's own delay, and
the check passes at both corners within 23 ps (every output within 2 ps;
record `runs/views_r10.rst`).

The clock tree rework traded timing margin away, which is also open: setup
fell from +0.382 ns (R9) to +0.205 ns at the slow corner and hold from
+0.037 ns to +0.0004 ns at the fast corner. Both worst paths end on SRAM
data inputs (`u_acc0` A_DIN for setup, `u_acc2` A_DIN for hold), whose
clock pins now sit 0.22 ns before and 0.14 ns after the mean arrival.

Closed in R10 at sign-off: lock, rebuilt (the committed LEF and Liberty
equal the ones just built), design, size, bench, placement, structure,
coverage, grid, antenna, macros, crossings, equiv, mutants (26 of 30, 19
of 20 in control logic), parasitics, electrical, slack, corners, clocks,
exceptions, constrained, sdc, routing, gatesim, power, ir, lvs, drc, rtl,
goals and record. The release run's DRC ran 590 KLayout rules with no
marker; under the release bars for a design over 10,000 cells it left out
the kit's extra rules and density (R9's whole run ran 862 rules, no
marker). The project's scan shift simulation, reset X simulation, power
runs and grid current check pass on R10's final netlist.

The targets are compared with measured results in the following table.
Routed figures come from run R10 (release run on commit `6984285`), the
others from the runs named; the runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `tile_cycles` | at most 2,048 | 2,048 | R10 sign-off, bench |
| Result latency after the last beat | at most 2,400 cycles | 2,212 | R10 sign-off, bench |
| Testbench | BENCH PASS | 16 of 16 items pass | R10 sign-off |
| Coverage | 90% of lines and branches | 98.5% of lines, 96.5% of branches | R10 sign-off |
| Mutants, all modules | 26 of 30 | 26 of 30 | R10 sign-off |
| Mutants, control logic | 14 of 20 | 19 of 20 | R10 sign-off |
| Cells (estimate 33,000) | nearest 33,000 | 91,064 synthesized at N = 32 | R10 sign-off |
| Outline | 1.6:1, long axis west-east | die 2677.44 x 1693.44 um (4.534 mm2), core 2637.12 x 1648.08 um | R10 |
| Utilization | 54% at the floorplan | 53.89% at the floorplan, 58.6% routed | R10 |
| Setup, 8.70 ns | no negative slack | +0.205 ns slow, +2.420 ns typical, +2.883 ns fast (func); shift +17.933, +19.436, +19.574 ns; TNS 0 | R10 sign-off |
| Hold | no negative slack | func +0.144 ns slow, +0.063 ns typical, +0.0004 ns fast; shift +0.144, +0.063, +0.0005 ns; TNS 0 | R10 sign-off |
| Port registers near the mean arrival | within 0.5 ns | 0.280 ns at the slow corner | R10 sign-off |
| Clock slew at the typical corner | at most 150 ps | 108.4 ps | R10 sign-off |
| SRAM input slew, slow corner | at most 0.5952 ns | 0.541 ns (54 ps of room) | R10 sign-off |
| Global route | no overflow | 0 overflow | R10 |
| Detailed route | no violation | 0 violations, 4.94 m | R10 sign-off |
| DRC | no marker | 0 markers, 590 rules | R10 sign-off |
| LVS | pass | 11 of 11 items | R10 sign-off |
| IR drop | at most 3% | 0.166% VDD, 0.130% VSS | R10 sign-off |
| Idle / sustained standard-cell power | at most 15% | 13.8% (12.62 / 91.38 mW) | R10, `make views` |
| Half / sustained standard-cell power | at most 60% | 56.2% (51.38 / 91.38 mW) | R10, `make views` |
| Flops behind clock gates | at least 90% | 99.4% (10,216 of 10,273) | R10, `make views` |
| Grid current density | within the LEF's DC limits | Metal1 33.6%, Via1 8.2% of their limits (VDD) | R10, `make grid-current` |
| Scan | four chains within 10% | 2,568 to 2,569 flops, one lockup latch, shift simulation passes | R10, `make scan-shift-final` |
| Clock tree (own bounds) | flop skew 0.5 ns, insertion 3.0 ns | flop skew 0.833 ns, latest flop 3.209 ns (open; trial R11: 0.503 and 2.982 ns) | R10, `make clock-report` |
| View read-back | within 50 ps of flat timing | 22.9 ps slow, 17.4 ps fast | R10, `make views-check` on `7b0ea20` |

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
