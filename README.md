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

Figures in this README are from run F2 (release 1.1, commits `80c21df` to
`f6822e6`) unless another run is named. Two releases stand:

- Release 1.1 (commit `49b1e8c`, tag `v1.1`), run F2, record
  `runs/release_f2.rst`: `make signoff` in a fresh clone with no build
  folder and an empty `HOME`, begun on commit `80c21df` and advanced at
  stage boundaries to `f6822e6`; make's stamps hash each stage's inputs,
  and no finished stage was redone. Its Liberty views are committed in
  `f6822e6`, and its figures recorded in `runs/signoff.csv` by `signoff run
  --only bench,size,placement,routing,power,slack,exceptions --record`.
  `signoff run signoff/kokomo_spp.toml --release` on `f6822e6`, from the
  project's own checkout with its build folder linked to F2's (so that the
  lock was compared too), passed 30 checks (frozen, levels and faults not
  applicable) and failed one, `record`, because `runs/signoff.csv` still
  held R14's figures (power 94.872 mW and wire length 4.940 m recorded,
  85.533 mW and 4.789 m measured). The commit tagged `v1.1` differs from
  `f6822e6` in records and documents only: it records F2's figures. The
  release run on it, `49b1e8c`, read SIGNOFF PASS, 31 checks passed
  (frozen, levels and faults not applicable; drc 590 rules, no marker;
  record 17 of 17). `make signoff`'s own sign-off run in F2's clone (the
  whole run, with the kit's extra DRC rules) read SIGNOFF PASS, 29 checks
  passed (lock, frozen, levels, faults and record not applicable; drc 862
  rules in 5,831 s, no marker, density not checked), and make signoff ended
  "every step passed"; its whole run recorded all 15 figures, and the one
  that the partial run had left at R14's value, timed_endpoints (44,209),
  is 44,211 in the commit after the tag.
- Release 1.0 (commit `9dec3e3`, tag `v1.0`), run R12: `signoff run
  --release` read SIGNOFF PASS, 31 checks passed. R13 rebuilt it byte for
  byte from a fresh clone (record `runs/route_r13.rst`). R14 (commits
  `198140c` to `ba48b7a`) is its successor with setup and hold repaired
  again in the last eco stage (record `runs/route_r14.rst`), signed off by
  a second release run on `ba48b7a`, and rebuilt byte for byte as R15.

Release 1.1 recovers clock and hold power without touching function,
outline or pins. The following table compares it with its targets. Power
figures come from the project's power script on F2's final netlist with its
SPEF (`runs/power_final.rst`), timing from the release run, clock figures
from `make clock-report` (read with sign-off's corner scale) and cell
counts from `flow/clock_cells.tcl` and `flow/hold_cells.tcl` on the final
database.

| Target | Limit | R14 | Release 1.1 (F2) |
|---|---|---|---|
| Sustained standard-cell power | at most 84.0 mW | 91.708 mW | 81.072 mW |
| Idle / sustained | at most 14.0% | 13.7% | 12.1% (9.781 mW) |
| Half / sustained | at most 58.0% | 56.2% | 55.4% (44.944 mW) |
| Flops behind clock gates | at least 90% | 99.4% | 99.4% |
| Clock group, sustained / idle | at most 17.0 / 4.0 mW | 23.745 / 5.841 mW | 13.604 / 3.085 mW |
| Clock network, sustained / half / idle | none | 42.745 / 24.724 / 7.063 mW | 32.447 / 18.337 / 4.303 mW |
| clk tree buffers and delay cells | at most 2,200 | 3,454 | 2,186 |
| Routed eco and eco_setup hold cells | at most 100 | 457 (415 and 42) | 86 (86 and 0) |
| Hold cells in the final database | none | 1,387 | 712 |
| Delay cells ahead of SRAM pins | fewer | 34 | 33 |
| Flop skew, slow corner | at most 0.5 ns | 0.445 ns | 0.479 ns |
| Latest flop, slow corner | at most 3.0 ns | 3.053 ns (fails) | 2.465 ns |
| SRAM clock pins from the mean, slow | within 0.5 ns | -0.396 to +0.156 ns | -0.352 to -0.147 ns |
| Setup, slow corner (sign-off) | at least +0.38 ns | +0.416 ns | +0.5294 ns func, +18.414 ns shift |
| Hold, fast corner (sign-off) | at least +0.05 ns | +0.0651 ns | +0.0604 ns func, +0.0604 ns shift |
| SRAM input slew room, slow | at least 50 ps | 71 ps | 121 ps (0.4746 of 0.5952 ns) |
| Outline, pins and LEF | unchanged from 1.0 | unchanged | LEF equal byte for byte |
| Synthesized cells | aim of 80,000 | 91,064 | 91,064 (missed, `signoff/pending`) |

R14's clock figures are its final database read with sign-off's corner
scale, which the clock report uses from `296d96a` on; on the nominal
reading it used before, R14's latest flop was 2.920 ns. The release 1.1
flow differs from R14's in the clock tree step, which builds its own
clustered trees below the clock gates, with clock wires at 0.4 of the
platform's resistance and pads below the gates (commit `a871b71`; 82
trunk buffers against R14's 292),
in reading each corner's parasitics with sign-off's capacitance scale at
every routed stage and in the views (`296d96a`, `0e5e23e`), and in sizing
up the drivers of late clock branches after routing (`80c21df`). Runs K1 to
K4, L1 to L6 and F2 are listed in `runs/runs.rst`.

What stays open:

- Logic power: synthesized cells stay at 91,064 against the aim of
  80,000. Three trials at synthesis and placement (record
  `runs/clock_k3.rst`, section 5) either kept too many cells or missed
  setup (by 0.132 and 0.324 ns); the row `logic_cells` in
  `signoff/pending` gives the figures.
- The hold repair at global route slows to a few cells per legalization
  round when it has hundreds of endpoints (trials K3a, L3 and L5: 50
  minutes and more); the cause is not found. Release 1.1 keeps global
  route's margin of 0.08 ns, where K3b's repair ended in 10 rounds.
- The eco's slew and capacitance margins (20% and 30%) still carry the
  allowance of the nominal reading, on top of the slow corner's scale: the
  eco repairs 302 slew violations and adds 124 buffers for them.
- The view read-back's worst difference, 44.8 ps at the slow corner on
  `scan_in[0]`, is 5.2 ps inside its 50 ps bound (R14: 22.9 ps on the
  nominal reading). K4's views read on the nominal SPEF gave 43.3 ps, so
  the growth came with the new layout, not with the scaled parasitics; its
  cause in `scan_in[0]`'s path is not read yet.
- The rtl check of sign-off failed once on R14 and passed twice on the
  same input (record `runs/route_r14.rst`); it passed in K4's and F2's
  runs.
- Density is checked in no sign-off run (sign-off's note: "density was not
  checked"). Under the release bars, drc leaves out the kit's extra rules
  for a design over 10,000 cells; F2's release run ran 590 rules with no
  marker.
- The tags `v1.0` and `v1.1` are local to this repository's history; the
  commits they name are given above.

The requirements' targets are compared with measured results in the
following table. Figures come from F2's release run on `f6822e6` and from
the project's scripts within F2's `make signoff`, unless another run is
named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput `tile_cycles` | at most 2,048 | 2,048 | F2 release run, bench |
| Result latency after the last beat | at most 2,400 cycles | 2,212 | F2 release run, bench |
| Testbench | BENCH PASS | 16 of 16 items pass | F2 release run |
| Coverage | 90% of lines and branches | 98.5% of lines, 96.5% of branches | F2 release run |
| Mutants, all modules | 26 of 30 | 26 of 30 | F2 release run |
| Mutants, control logic | 14 of 20 | 19 of 20 | F2 release run |
| Cells (estimate 33,000) | nearest 33,000 | 91,064 synthesized at N = 32 | F2 release run |
| Outline | 1.6:1, long axis west-east | die 2677.44 x 1693.44 um (4.534 mm2), core 2637.12 x 1648.08 um | F2 |
| Utilization | 54% at the floorplan | 53.89% at the floorplan (R10), 57.5% routed | F2, `make clock-report` |
| Setup, 8.70 ns | no negative slack | +0.5294 ns slow, +2.4817 ns typical, +2.9231 ns fast (func); shift +18.414, +19.355, +19.497 ns; TNS 0 | F2 release run |
| Hold | no negative slack | func +0.1887 ns slow, +0.1125 ns typical, +0.0604 ns fast; shift +0.1887, +0.1124, +0.0604 ns; TNS 0 | F2 release run |
| Port registers near the mean arrival | within 0.5 ns (clk), 1.5 ns (ring_clk) | clk 0.189 ns, ring_clk 0.315 ns at the slow corner | F2 release run |
| Clock slew at the typical corner | at most 150 ps | 107.5 ps | F2 release run |
| SRAM input slew, slow corner | at most 0.5952 ns | 0.4746 ns (121 ps of room) | F2 release run |
| Global route | no overflow | 0 overflow (25.0% of resources) | F2 (K3b's global route) |
| Detailed route | no violation | 0 violations, 4.79 m, 695,815 vias | F2 release run |
| DRC | no marker | 0 markers, 590 rules | F2 release run |
| LVS | pass | 11 of 11 items | F2 release run |
| IR drop | at most 3% | 0.098% VDD, 0.089% VSS | F2 release run |
| Idle / sustained standard-cell power | at most 15% | 12.1% (9.78 / 81.07 mW) | F2, `make views` |
| Half / sustained standard-cell power | at most 60% | 55.4% (44.94 / 81.07 mW) | F2, `make views` |
| Flops behind clock gates | at least 90% | 99.4% (10,216 of 10,273) | F2, `make views` |
| Grid current density | within the LEF's DC limits | Metal1 19.6%, Via1 4.5% of their limits (VDD) | F2, `make grid-current` |
| Scan | four chains within 10% | 2,568 to 2,569 flops, one lockup latch, shift simulation passes | F2, `make scan-shift-final` |
| Clock tree (own bounds) | flop skew 0.5 ns, insertion 3.0 ns | flop skew 0.479 ns, latest flop 2.465 ns, skew 0.665 ns, SRAMs -0.352 to -0.147 ns from the mean | F2, `make clock-report` |
| View read-back | within 50 ps of flat timing | 44.8 ps slow, 30.4 ps fast (worst setup difference, `scan_in[0]`) | F2, `make views-check` |

## Releases

Release 1.1 is commit `49b1e8c`, tagged `v1.1`; release 1.0 is commit
`9dec3e3`, tagged `v1.0`. Their hand-off views are:

- committed, in `views/`: the LEF abstract and the slow and fast Liberty
  views, written by `make views` from the final database (release 1.1:
  F2's, commit `f6822e6`; release 1.0: R12's, commit `12a78ea`);
- built by `make views` into `build/kokomo_spp/views`: the GDS that
  sign-off reads, the final netlist with and without physical-only cells,
  the SPEF, the SDC of the `func` and `shift` modes and the power reports
  of the idle, half-load and sustained runs (excerpts in
  `runs/power_final.rst`).

For integration, release 1.1 changes:

- the Liberty views: new timing throughout, and a clock insertion at the
  port registers of 1.782 to 1.970 ns for `clk` at the slow corner and
  0.709 to 0.784 ns at the fast one (release 1.0: 2.339 to 2.585 and
  1.027 to 1.135 ns). From 1.1 the views are timed with each corner's
  parasitics as sign-off scales them (capacitance times 1.12 slow and 0.88
  fast), where 1.0's read the nominal SPEF at both;
- the power: 81.07 mW of standard cells at the sustained load (1.0: 91.70
  mW), 44.94 mW at half load and 9.78 mW at idle; the SRAM estimate is
  unchanged;
- the GDS, netlists and SPEF, which are a new layout inside the same
  outline.

It does not change the LEF abstract (equal byte for byte to release
1.0's), the pins, the outline, the supply straps or the function: the RTL
is that of the freeze, and the bench and its vectors are the locked ones.
The integration notes, `doc/integration.rst`, give release 1.1's figures.
R13 rebuilt release 1.0 from a fresh clone of `69a01da` (its flow and
views equal the tag's) byte for byte, and F2 built release 1.1 from a fresh
clone as described in Status.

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
