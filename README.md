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
the TopMetal1 straps of the grid (run R12).

## Status

The design passes sign-off and the project's own checks. `signoff run
signoff/kokomo_spp.toml --release` on commit `9dec3e3` reads SIGNOFF PASS,
31 checks passed, with frozen, levels and faults not applicable (run
R12), and every project script passes on R12's final database: scan shift,
reset X, the clock report, the three power runs with their ratios, the grid
current check and the read-back of the views. Nothing is listed in
`signoff/pending`. Release 1.0 is that commit, tagged `v1.0` (see
below).

R12 is R10's layout with the clock balanced again after routing. The
stage `flow/eco_clock.tcl` runs twice between the routed eco stages, each
pass on the extracted wires of the stage before it (commit `2c83430`), and
took the clock report's flop skew from 0.833 ns (R10) to 0.404 ns and the
latest flop from 3.209 to 2.916 ns at the slow corner (records
`runs/route_r11.rst` for the stage and `runs/route_r12.rst` for the run).
R12's views are committed in `12a78ea` and its figures were recorded with
`signoff run --only ... --record` in `309f4ff`.

How R12 was built: `make gds` on commit `2c83430` in a build folder whose
stages up to the first routed eco stage (eco_edit) are R10's. R10 built
every stage from synthesis in an empty build folder on a new machine (commit
`88e34a4`), and no input of those stages has changed since; a second build
of that commit in a fresh clone gave the same databases byte for byte. The
two clock passes and every later stage ran in R12; pass 1 wrote a database
equal byte for byte to the one of trial R11. R12 itself has not been rebuilt
in a fresh clone with an empty build folder. The whole sign-off run without
the release bars, as `make signoff` runs it, was made on R12 as well
(`signoff run signoff/kokomo_spp.toml` on commit `d136c90`, whose flow and
views equal `9dec3e3`'s): SIGNOFF PASS, 31 checks passed, its DRC running
862 KLayout rules, the kit's extra rules and density included, with no
marker (106 minutes). The RTL is frozen (see below).

What stays open, as weaknesses rather than failed checks:

- Timing margin. Setup at the slow corner is +0.142 ns (R9 +0.382, R10
  +0.205) and hold at the fast corner +0.0206 ns (R9 +0.037, R10
  +0.0004). Both worst paths end on SRAM data inputs (setup on `u_acc0`
  A_DIN[31] from `u_accumulator.write_select[1]`, hold on `u_acc2`
  A_DIN[14]); the SRAM clock pins sit 0.39 ns before to 0.13 ns after the
  mean arrival. The margins of R9 have not been won back.
- The routed eco still does the bulk of hold repair after detailed routing:
  415 hold buffers and 2,850 rerouted nets in R12.
- R12 has not been built from a clean checkout with an empty build folder
  (about four hours to GDS on this machine), which the closure and release
  steps ask for before the release.

Closed in R12 at sign-off (release run): lock, rebuilt (the committed LEF
and Liberty equal the ones just built), design, size, bench, placement,
structure, antenna, grid, coverage, crossings, equiv, macros, parasitics,
electrical, slack, corners, exceptions, constrained, clocks, sdc, power,
routing, ir, gatesim, drc, mutants (26 of 30, 19 of 20 in control logic),
lvs, rtl, goals and record. The release run's DRC ran 590 KLayout rules with
no marker; under the release bars for a design over 10,000 cells it leaves
out the kit's extra rules and density (R12's whole run, above, ran 862 rules
with no marker).

The targets are compared with measured results in the following table.
Routed figures come from run R12 (release run on commit `9dec3e3`), the
others from the runs named; the runs are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `tile_cycles` | at most 2,048 | 2,048 | R12 sign-off, bench |
| Result latency after the last beat | at most 2,400 cycles | 2,212 | R12 sign-off, bench |
| Testbench | BENCH PASS | 16 of 16 items pass | R12 sign-off |
| Coverage | 90% of lines and branches | 98.5% of lines, 96.5% of branches | R12 sign-off |
| Mutants, all modules | 26 of 30 | 26 of 30 | R12 sign-off |
| Mutants, control logic | 14 of 20 | 19 of 20 | R12 sign-off |
| Cells (estimate 33,000) | nearest 33,000 | 91,064 synthesized at N = 32 | R12 sign-off |
| Outline | 1.6:1, long axis west-east | die 2677.44 x 1693.44 um (4.534 mm2), core 2637.12 x 1648.08 um | R12 |
| Utilization | 54% at the floorplan | 53.89% at the floorplan (R10), 58.6% routed | R12 sign-off |
| Setup, 8.70 ns | no negative slack | +0.142 ns slow, +2.424 ns typical, +2.885 ns fast (func); shift +17.933, +19.436, +19.574 ns; TNS 0 | R12 sign-off |
| Hold | no negative slack | func +0.147 ns slow, +0.072 ns typical, +0.0206 ns fast; shift +0.146, +0.072, +0.0206 ns; TNS 0 | R12 sign-off |
| Port registers near the mean arrival | within 0.5 ns | 0.167 ns at the slow corner | R12 sign-off |
| Clock slew at the typical corner | at most 150 ps | 104.0 ps | R12 sign-off |
| SRAM input slew, slow corner | at most 0.5952 ns | 0.520 ns (75 ps of room) | R12 sign-off |
| Global route | no overflow | 0 overflow | R10 (R12 keeps R10's global route) |
| Detailed route | no violation | 0 violations, 4.94 m | R12 sign-off |
| DRC | no marker | 0 markers, 590 rules | R12 sign-off |
| LVS | pass | 11 of 11 items | R12 sign-off |
| IR drop | at most 3% | 0.167% VDD, 0.128% VSS | R12 sign-off |
| Idle / sustained standard-cell power | at most 15% | 13.7% (12.59 / 91.70 mW) | R12, `make views` |
| Half / sustained standard-cell power | at most 60% | 56.2% (51.53 / 91.70 mW) | R12, `make views` |
| Flops behind clock gates | at least 90% | 99.4% (10,216 of 10,273) | R12, `make views` |
| Grid current density | within the LEF's DC limits | Metal1 23.3%, Via1 7.3% of their limits (VDD) | R12, `make grid-current` |
| Scan | four chains within 10% | 2,568 to 2,569 flops, one lockup latch, shift simulation passes | R12, `make scan-shift-final` |
| Clock tree (own bounds) | flop skew 0.5 ns, insertion 3.0 ns | flop skew 0.404 ns, latest flop 2.916 ns, skew 0.642 ns, SRAMs -0.393 to +0.131 ns from the mean | R12, `make clock-report` |
| View read-back | within 50 ps of flat timing | 22.9 ps slow, 16.8 ps fast | R12, `make views-check` |

## Release 1.0

Release 1.0 is commit `9dec3e3`, tagged `v1.0`. `signoff run
signoff/kokomo_spp.toml --release` on it read SIGNOFF PASS, 31 checks
passed, with frozen, levels and faults not applicable (run R12, record
`runs/route_r12.rst`), and every project script passed on R12's final
database. Its hand-off views are:

- committed, in `views/`: the LEF abstract and the slow and fast Liberty
  views, written by `make views` from R12's final database (commit
  `12a78ea`; the LEF equals R10's);
- built by `make views` into `build/kokomo_spp/views`: the GDS that
  sign-off reads, the final netlist with and without physical-only cells,
  the SPEF, the SDC of the `func` and `shift` modes and the power reports
  of the idle, half-load and sustained runs (excerpts in
  `runs/power_final.rst`).

The integration notes are `doc/integration.rst`. The release was not
rebuilt in a fresh clone with an empty build folder: R12's stages up to
eco_edit are those of R10, whose fresh-clone build of commit `88e34a4` gave
the same databases byte for byte, and its later stages ran once in the
project's build folder.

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
| `make eco` | leaf and SRAM output buffers (eco_edit), two passes of clock balancing on extracted wires (eco_clock, eco_clock2), then extraction, repair on the extracted design and rerouting of the changed nets, then a last pass that turns hold delay cells on setup misses into buffers where hold allows it |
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
