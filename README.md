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
the TopMetal1 straps of the grid (run R14).

## Status

Figures in this README are from commit `ba48b7a` (run R14) unless another
run is named. Two layouts stand (R12 and R14), each rebuilt from a clean
checkout:

- R12, release 1.0 (commit `9dec3e3`, tagged `v1.0`): `signoff run
  signoff/kokomo_spp.toml --release` read SIGNOFF PASS, 31 checks passed,
  and every project script passed. R13 rebuilt it with `make signoff` in a
  fresh clone of commit `69a01da` (R12's flow and views; it differs from
  `9dec3e3` in records and documents only) with no build folder and an
  empty `HOME`: every database from synthesis to the final one, the
  netlists, the LEF, both Liberty views and both SDCs came out equal byte
  for byte to R12's, every SPEF equal but its date line, and the GDS equal
  to KLayout's `strmcmp` (record `runs/route_r13.rst`). Its sign-off run
  read SIGNOFF PASS, 29 checks passed (lock, frozen, levels, faults and
  record not applicable; drc 862 rules, no marker), and every project
  script passed: `make signoff` ended "every step passed" after 6 h 20 min.
- R14, the current design (commits `198140c` to `ba48b7a`): R12 with the
  last eco stage, `flow/eco_setup.tcl`, sizing the slow select and operand
  chains of the worst setup paths with every hold delay cell held, and
  giving each data pin under 0.08 ns of hold its own delay cell (record
  `runs/route_r14.rst`). It wins back R9's margins: setup +0.416 ns at the
  slow corner (R12 +0.142, R9 +0.382) and hold +0.0651 ns at the fast
  corner (R12 +0.0206, R9 +0.037). Every project script passes on it.
- R15 rebuilt R14 with `make signoff` in a fresh clone of commit `65124e2`
  (R14's flow and views) with no build folder and an empty `HOME`: every
  database, the netlists, the LEF, both Liberty views and both SDCs came
  out equal byte for byte to R14's, every SPEF equal but its date line,
  and the GDS equal to `strmcmp` (record `runs/route_r15.rst`). Its
  sign-off run read SIGNOFF PASS, 29 checks passed (lock, frozen, levels,
  faults and record not applicable; drc 862 rules, no marker), and every
  project script passed: `make signoff` ended "every step passed" after
  6 h 46 min.

R14 is signed off: a second `signoff run signoff/kokomo_spp.toml
--release` on `ba48b7a` (20:15 to 21:10 UTC) read SIGNOFF PASS, 31 checks
passed, with frozen, levels and faults not applicable. The first release
run on the same commit had read SIGNOFF FAIL, 30 checks passed and the rtl
check failed: it found no partner for 406 renamed registers of the final
netlist that R12's run had matched. The same check run alone on the same
commit and database then passed, 7 of 7 items, and so it did in the
second release run. The check gave two verdicts on one input and the cause
was not found; this is listed below. `signoff/pending` holds one row of
the project's own, `logic_cells`, the synthesized cell count against
release 1.1's aim.

Release 1.1, which recovers clock and hold power without touching
function, outline or pins, is under way and not reached. Run K4 (record
`runs/clock_k4.rst`) took the new clock tree of commit `a871b71` through
detailed routing and the eco stages of commit `296d96a` into a whole
sign-off run, in a copy whose build folder began from R14's placement. The
following table compares it with the release 1.1 targets. Figures come
from K4's final database with its SPEF, read with sign-off's corner
parasitics; sign-off's own run on it read SIGNOFF FAIL only on `rebuilt`,
since release 1.0's Liberty views are still the committed ones.

| Target | Limit | R14 | K4 |
|---|---|---|---|
| Sustained standard-cell power | at most 84.0 mW | 91.708 mW | 80.965 mW |
| Idle / sustained | at most 14.0% | 13.7% | 12.1% (9.826 mW) |
| Half / sustained | at most 58.0% | 56.2% | 55.5% (44.902 mW) |
| Clock group, sustained / idle | at most 17.0 / 4.0 mW | 23.745 / 5.841 mW | 13.429 / 3.088 mW |
| Clock network, sustained / half / idle | none | 42.745 / 24.724 / 7.063 mW | 32.272 / 18.241 / 4.306 mW |
| clk tree buffers and delay cells | at most 2,200 | 3,454 | 2,116 |
| Routed eco and eco_setup hold cells | at most 100 | 457 | 134 (129 and 5) |
| Delay cells ahead of SRAM pins | fewer | 34 | 33 |
| Flop skew, slow corner | at most 0.5 ns | 0.445 ns | 0.649 ns (fails) |
| Latest flop, slow corner | at most 3.0 ns | 3.053 ns (fails) | 2.607 ns |
| Setup, slow corner (sign-off) | at least +0.38 ns | +0.416 ns | +0.5288 ns |
| Hold, fast corner (sign-off) | at least +0.05 ns | +0.0651 ns | +0.0609 ns |
| Synthesized cells | aim of 80,000 | 91,064 | 91,064 |

R14's clock figures in this table are its final database read with
sign-off's corner scale, which the clock report uses from `296d96a` on; on
the nominal reading it used before, R14's latest flop was 2.920 ns.

Two changes have landed since K4's tree. Every routed stage now reads
each corner's parasitics with sign-off's capacitance scale (1.12 slow,
0.88 fast, from `flow/corner_spef.tcl`), which reads R14's final database
at exactly sign-off's +0.416 ns setup and +0.0651 ns hold, where the
nominal reading gave +0.729 and +0.080 ns; the eco margins that stood in
for the scale came down to the goals and a guard. The eco_clock stage
sizes up the drivers of late clock branches (`80c21df`), which took K4's
latest flop from 2.713 to 2.453 ns on extracted wires in trial L1 (flop
skew 0.494 ns). K4 found the cause of the skew in the platform's layer
values: long Metal5 nets extract at 0.176 fF/um against the platform's
0.086, so the trunk's root nets came out at 2.7 times their global-route
estimate. Run F2, `make signoff` on commit `80c21df` in a fresh clone
with an empty build folder and an empty `HOME`, reproduced K4's databases
byte for byte through the eco_edit stage (its SPEFs equal but the date
line) and was stopped at the end of the session in eco_clock, the first
stage that differs; make resumes it from its last finished stage, and none
of its final figures is recorded yet.

What stays open:

- Release 1.1 is not built: run F2 stopped in its eco_clock stage, and the
  Liberty views of release 1.0 are still committed.
- Flop skew: K4 read 0.649 ns at the slow corner against 0.5. The sizing
  of `80c21df` was timed, not yet routed, on K4's database.
- Routed eco hold cells: 134 in K4 against at most 100 (R14 457). The
  balance pass after routing moves clock arrivals after global route's
  hold repair. Global-route parasitics with the extracted layer values
  (trial L2) cut the hold slack's error against extraction from 0.024 to
  0.015 ns (sd), but sizing the late branches at global route (L4)
  stopped in the next repair with EST-0104, and L2 is not in the flow.
- Logic power: synthesized cells stay at 91,064 against the aim of
  80,000 after three trials at synthesis and placement (record
  `runs/clock_k3.rst`, section 5, and `signoff/pending`).
- The slow hold repair at global route of trials K3a and L3 (50 minutes
  and more in its first iteration) is not explained.
- The rtl check of sign-off failed once on R14 and passed twice on the
  same input (record `runs/route_r14.rst`); it passed in K4's run.

Closed in R14's second release run (on `ba48b7a`): lock, rebuilt, design,
size, bench, placement, structure, antenna, grid, coverage, crossings,
equiv, macros, parasitics, electrical, slack, corners, exceptions,
constrained, clocks, sdc, power, routing, ir, gatesim, drc (590 rules, no
marker), mutants (26 of 30, 19 of 20 in control logic), lvs, rtl, goals
and record. Under the
release bars for a design over 10,000 cells, drc leaves out the kit's extra
rules; R12's whole run without those bars, R13's and R15's (on R14's
layout) ran 862 rules with no marker (106, 113 and 115 minutes). A drc
check alone on R14's GDS with two cores (`--only drc -j 2`) ended in
ERROR, its one job of extra rules unfinished at the check's 180-minute
time-out (record `runs/route_r15.rst`). Density was checked in none of these runs
(sign-off's note: "density was not checked").

The targets are compared with measured results in the following table.
Routed figures come from run R14 (release runs and scripts on commits
`f952c20` and `ba48b7a`; the two release runs gave the same figures), the others from the runs named; the runs
are listed in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `tile_cycles` | at most 2,048 | 2,048 | R14 sign-off, bench |
| Result latency after the last beat | at most 2,400 cycles | 2,212 | R14 sign-off, bench |
| Testbench | BENCH PASS | 16 of 16 items pass | R14 sign-off |
| Coverage | 90% of lines and branches | 98.5% of lines, 96.5% of branches | R14 sign-off |
| Mutants, all modules | 26 of 30 | 26 of 30 | R14 sign-off |
| Mutants, control logic | 14 of 20 | 19 of 20 | R14 sign-off |
| Cells (estimate 33,000) | nearest 33,000 | 91,064 synthesized at N = 32 | R14 sign-off |
| Outline | 1.6:1, long axis west-east | die 2677.44 x 1693.44 um (4.534 mm2), core 2637.12 x 1648.08 um | R14 |
| Utilization | 54% at the floorplan | 53.89% at the floorplan (R10), 58.6% routed | R14, `make clock-report` |
| Setup, 8.70 ns | no negative slack | +0.416 ns slow, +2.424 ns typical, +2.885 ns fast (func); shift +17.933, +19.436, +19.574 ns; TNS 0 | R14 sign-off |
| Hold | no negative slack | func +0.163 ns slow, +0.133 ns typical, +0.0651 ns fast; shift +0.163, +0.133, +0.0652 ns; TNS 0 | R14 sign-off |
| Port registers near the mean arrival | within 0.5 ns | 0.167 ns at the slow corner | R14 sign-off |
| Clock slew at the typical corner | at most 150 ps | 101.8 ps | R14 sign-off |
| SRAM input slew, slow corner | at most 0.5952 ns | 0.524 ns (71 ps of room) | R14 sign-off |
| Global route | no overflow | 0 overflow | R10 (R14 keeps R10's global route) |
| Detailed route | no violation | 0 violations, 4.94 m | R14 sign-off |
| DRC | no marker | 0 markers, 590 rules | R14 sign-off |
| LVS | pass | 11 of 11 items | R14 sign-off |
| IR drop | at most 3% | 0.167% VDD, 0.127% VSS | R14 sign-off |
| Idle / sustained standard-cell power | at most 15% | 13.7% (12.59 / 91.71 mW) | R14, `make views` |
| Half / sustained standard-cell power | at most 60% | 56.2% (51.53 / 91.71 mW) | R14, `make views` |
| Flops behind clock gates | at least 90% | 99.4% (10,216 of 10,273) | R14, `make views` |
| Grid current density | within the LEF's DC limits | Metal1 23.3%, Via1 7.3% of their limits (VDD) | R14, `make grid-current` |
| Scan | four chains within 10% | 2,568 to 2,569 flops, one lockup latch, shift simulation passes | R14, `make scan-shift-final` |
| Clock tree (own bounds) | flop skew 0.5 ns, insertion 3.0 ns | flop skew 0.407 ns, latest flop 2.920 ns, skew 0.646 ns, SRAMs -0.393 to +0.135 ns from the mean | R14, `make clock-report` |
| View read-back | within 50 ps of flat timing | 22.9 ps slow, 16.8 ps fast | R14, `make views-check` |

## Release 1.0

Release 1.0 is commit `9dec3e3`, tagged `v1.0`. `signoff run
signoff/kokomo_spp.toml --release` on it read SIGNOFF PASS, 31 checks
passed, with frozen, levels and faults not applicable (run R12, record
`runs/route_r12.rst`), and every project script passed on R12's final
database. Its hand-off views are:

- committed, in `views/` at the tag: the LEF abstract and the slow and
  fast Liberty views, written by `make views` from R12's final database
  (commit `12a78ea`; the LEF equals R10's);
- built by `make views` into `build/kokomo_spp/views`: the GDS that
  sign-off reads, the final netlist with and without physical-only cells,
  the SPEF, the SDC of the `func` and `shift` modes and the power reports
  of the idle, half-load and sustained runs (R12's excerpts in
  `runs/power_final.rst` at the tag).

The integration notes are `doc/integration.rst`; since R14 they and the
committed views are R14's (commit `f952c20`), and the release's own views
are those of the tag. The release was rebuilt after the tag, in run R13:
`make signoff` in a fresh clone of `69a01da`, whose flow and views equal
the tag's, with no build folder, gave R12's databases and views byte for
byte (see Status).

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
