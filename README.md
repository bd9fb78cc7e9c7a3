# Kokomo-SPP

Kokomo-SPP is the long-dwell spectral polarimetric processor of a research
weather radar's signal processor, as one block in IHP SG13G2 at 115 MHz. It
takes dwell data from the DMA block as tiles of 1,024 H/V pairs, removes each
pulse's random transmit phase, windows and transforms every range gate into a
Doppler spectrum, accumulates |H|², |V|² and HV* per bin over 1 to 16 blocks,
and emits spectral ZDR, correlation and H power as one 32-bit word per bin. It
also carries the receiver's raw 128-bit bus from west to east in exactly two
cycles. The block holds seven SRAM macros, about 91,000 standard cells at
FFT_POINTS = 32, and 120 groups of spare cells for metal-only changes.

![Routed design](runs/run_f10.png)

Metal3 to TopMetal1 of run F10: the corner-turn banks on the
north edge, the accumulator stack and the spectrum store on the south-east,
the logic in the west strip and middle band, and the TopMetal1 straps.

## Status

The repository holds the design of run F10, signed off as an ECO on
release 1.2: `signoff run signoff/kokomo_spp_reset_eco.toml --release` on
commit `b18539b` with F10's build read SIGNOFF PASS (32 checks passed;
`levels` and `faults` not applicable; 27 December, signoff 1.6d; excerpt in
`runs/reset_eco_f10/release_run.txt`). That configuration is the block's
(`signoff/kokomo_spp.toml`, included whole) with a `[frozen]` table that
compares F10's final database with release 1.2's as `make base` rebuilds
it, keeping placement, clock tree, pins and outline, and the ECO's targets
as goals: 2 cells added, none removed, resized or moved (the run: 2, 0, 0,
0, with 5 nets rerouted). F10 is release 1.2's layout (run F5, rebuilt
from commit `3d5918d`) with the reset mend of the RTL made on it by
`flow/reset_eco.tcl`: each reset synchronizer is cleared by its pin ORed
with `scan_mode`, through one new OR gate, so the scan chains shift
whatever `rst_n` and `ring_rst_n` do. Its views are committed in `1c4e3b7`
and its figures recorded in `b18539b`; record `runs/reset_eco_f10.rst`. It
has not been rebuilt in a fresh clone here. The figures below come from
that release run and from the project's scripts in `make signoff` on
`9ff0f58` with F10's build.

| Target | Limit | Run F10 |
|---|---|---|
| Throughput `tile_cycles` | at most 2,048 | 2,048 |
| Result latency after the last beat | at most 2,400 cycles | 2,214, the worst of `make latency` (RTL, run LT1); 2,212 in the bench |
| Testbench, coverage | BENCH PASS, 90% | 16 of 16 runs; 98.5% of lines, 96.5% of branches |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30, 19 of 20 |
| Cells | nearest 33,000; aim of 80,000 synthesized | 91,066 synthesized at N = 32 (aim missed, `signoff/pending`) |
| Outline, pins, LEF | 1.6:1, long axis west-east; as release 1.0 | die 2677.44 x 1693.44 um, core 2637.12 x 1648.08 um; pins and LEF byte-equal to release 1.0's |
| Setup, 8.70 ns, slow corner | at least +0.38 ns, TNS 0 | +0.539 ns func, +18.362 ns shift |
| Hold, fast corner | at least +0.05 ns, TNS 0 | +0.0605 ns func and shift |
| Port registers near the mean arrival | 0.5 ns (clk), 1.5 ns (ring_clk) | 0.159 ns, 0.325 ns |
| Clock slew, typical corner | at most 150 ps | 108.2 ps |
| SRAM input slew, slow corner | 50 ps of room under 0.5952 ns | 148 ps (0.4468 ns) |
| Route, DRC, LVS | clean | 0 violations, 4.82 m; 0 markers (590 rules); 11 of 11 |
| IR drop, grid current | 3%; LEF limits | 0.094% VDD, 0.090% VSS; Metal1 20.0%, vias 4.6% at most |
| Sustained standard-cell power | at most 84.0 mW | 81.418 mW |
| Idle / half of sustained | at most 14.0% / 58.0% | 12.1% / 55.5% |
| Flops behind clock gates | at least 90% | 99.4% |
| Clock group, sustained / idle | at most 17.0 / 4.0 mW | 13.528 / 3.021 mW |
| clk tree buffers and delay cells | at most 2,200 | 2,146 (`make cell-bounds`) |
| Routed eco and eco_setup hold cells | at most 100 | 78 (`make cell-bounds`: hold cells of the final database that the detailed route stage's lacks) |
| Routed eco slew repairs | at most 100 | 16 buffers in 14 nets |
| Clock tree (own bounds) | flop skew 0.5 ns, latest flop 3.0 ns, SRAMs 0.5 ns | 0.479 ns, 2.464 ns, -0.399 to -0.130 ns |
| Scan | four chains within 10%, shifting with either reset pin low | 2,568 to 2,569 flops; shift simulation passes with both reset pins high, with `rst_n` low and with `ring_rst_n` low |
| View read-back | within 50 ps | 0.6 ps slow, 0.1 ps fast |
| Spare groups and area | fixed mix, 1.5 to 2% of cell area | 120 groups of 16 cells, 29,829 um², 1.89%; census passes |
| Spare distance | 200 um to a group; focus registers two within 100 um | 178.0 um; two for every focus register |
| Spare reach of a change | six groups within 400 um of every logic cell | 88.6% of logic cells, worst 561.2 um (missed, `signoff/pending`) |

Met by F10: every target above but the synthesized-cell aim and the spare
reach, which `signoff/pending` lists and the release run does not judge.

Open:

- Spare reach: six groups within 400 um of every logic cell needs about
  160 groups against the area cap's 120; 88.6% of logic cells have them in
  F10, as in release 1.2, the worst at 561.2 um (`signoff/pending`, row
  `spare_reach`), so `make signoff` ends on its failed step `spare_reach`.
- Synthesized cells stay at 91,066 against the aim of 80,000 (row
  `logic_cells`).
- A new layout of the RTL (`LAYOUT=rtl`, as run F7) still misses the clk
  tree and routed hold cell bounds (F7: 2,301 and 190, `make cell-bounds`
  fails on it). The cause is found (runs F8 and F9, `runs/clock_f8.rst`):
  the tree step moved a late clock gate onto a net 1,018 um away without
  timing the move, and the balance padded the rest up to its registers;
  undoing the move (F8) cut the tree cells to 2,232, but the second balance
  pass then padded the pass-through and tile input registers past the
  registers' mean, and 436 (F8) and 328 (F9) hold buffers went in after
  routing. Leaving the port registers out of the balance pads is the next
  step, not run. F10 does not depend on it.
- F10 was built in the project's checkout, not in a fresh clone; its
  release 1.2 base was rebuilt from `3d5918d` and gave F5's recorded
  figures. A change of the base commit or of the ECO script reruns only
  the stages after it.
- Metal-only changes were rehearsed on release 1.2 (runs E1 and E2: a
  new state bit, and a spare flop put into a scan chain; routed, timed,
  census and sign-off's `frozen` passing), but neither had sign-off's
  whole run or `equiv`. Their edit files (`flow/spare_rehearsal_edits.txt`,
  `flow/spare_chain_edits.txt` and their `_used.tsv` lists) name release
  1.2's cells, which F10 keeps, and ran at commit `bf00cb9` on release
  1.2's build; they were not run on F10, and neither the build nor CI
  reads them.
- Global route's hold repair took 40 to 45 minutes for 2 buffers in
  release 1.2's build (F5, and again in F10's base); the cause is not
  found.
- Density: the block carries no fill, and sign-off's density rules, run
  on F10's GDS (run DN2, as DN1 on F7's), fail on Activ (32.3%), Metal1 to
  Metal5 (9.8 to 26.5%), TopMetal1 (5.6%) and TopMetal2 (none). The
  integration notes leave the fill to the chip; the whole sign-off run
  does not check density.

## Releases

- Run F10 (`runs/reset_eco_f10.rst`), signed off with
  `signoff/kokomo_spp_reset_eco.toml --release` on commit `b18539b`:
  release 1.2's layout with the reset mend, so that the chains shift with
  either reset pin low. Its views are in the tree.
- 1.2: run F5 (`runs/release_f5.rst`), signed off on commit `be15a2b` and
  released as `f25f8b7`; its views are in the tree at that commit. Spare
  cells, slew repair before routing, clock balance on extracted wires, and
  views timed with their clock port loads.
- 1.1: commit `49b1e8c`, run F2 (`runs/release_f2.rst`). Clock and hold
  power recovered.
- 1.0: commit `9dec3e3`, run R12 (`runs/route_r12.rst`), rebuilt byte for
  byte by R13 and R15.

The integration notes (`doc/integration.rst`) give the pins, clocks,
budgets, power, views and spare cells; `runs/runs.rst` lists every run and
its record.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit
with OpenROAD-flow-scripts' ihp-sg13g2 platform (under `$PDK_ROOT` and
`$FLOW_HOME`; `.ci/run` sets them to `/opt/pdk` and `/opt/orfs/flow` when
they are not set).

## Use

The test command is `make ci`, which `.ci/run` calls: the model's tests, the
table check, `signoff validate` of the three sign-off configurations,
`signoff run signoff/kokomo_spp.toml --only
lock,design,bench,coverage,mutants`, the spare census test, the reset X
simulation, the latency sweep (`make latency`), the flow through placement with its constraint checks,
`signoff run --early` on the placed database and the floorplan check.
`make signoff` builds everything to GDS in `build/kokomo_spp`, with
release 1.2's layout rebuilt in `build/base` from commit `3d5918d` (which
needs the repository's history) and the reset mend made on it (OpenROAD at 8
threads; a stage runs again only when its inputs' content changes), runs
the whole `signoff run` of `signoff/kokomo_spp_reset_eco.toml`
(`signoff/kokomo_spp.toml` with `LAYOUT=rtl`) and the project's scripts; `make views` writes the
hand-off views. The RTL is that of commit `98dc625` (`design.json` of
`f302d37`).

| Command | What it does |
|---|---|
| `make place`, `make stitch`, `make spares` | synthesis, scan, floorplan, grid and placement; the four scan chains; the spare cell groups |
| `make cts`, `make groute`, `make route` | clock tree with repair; global route with slew, timing and hold repair and antenna diodes; detailed route and fill |
| `make eco`, `make final`, `make gds` | routed eco stages (leaf buffers, clock balance, repair, setup pass); final database, netlist and SPEF; GDS and picture |
| `make base`, `make reset-eco` | release 1.2's layout rebuilt from commit `3d5918d` in `build/base`; the reset mend made on it (`flow/reset_eco.tcl`), the input of `make final` while `LAYOUT` is `release_eco` (the default; `LAYOUT=rtl` takes this tree's own route and eco stages) |
| `make cell-bounds` | clk tree cells (at most 2,200) and hold cells added after detailed routing (at most 100) of the final database |
| `make signoff`, `make views` | all of the above with sign-off and the project's checks; every hand-off view |
| `make check-floorplan`, `make early` | floorplan targets; `signoff run --early` on the placed database |
| `make spare-census`, `make spare-reach` | the final database's spares against their stage; the reach of a change |
| `make spare-change SPARE_CHANGE=NAME` | a metal-only change on the final database: connect by `flow/NAME_edits.txt`, reroute, census, timing |
| `make scan-shift-final`, `make reset-x`, `make latency` | shift simulation of every chain; four-state simulation after reset; result latency with a tile ending in the empty slots after another |
| `make clock-report`, `make clock-cells` | clock skew, insertion and SRAM offsets; tree and hold cells by master, place and origin |
| `make power-final`, `make grid-current` | power of the three runs on the final netlist and SPEF; grid current against the LEF limits |
| `make views-install`, `make views-check`, `make views-fault` | copy LEF and Liberty into `views/`; read-back of the views against flat timing; the read-back on damaged views |
| `make pin-table` | pin tables of the final database |

| Folder | Contents |
|---|---|
| `doc/` | specification, interface datasheet, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and table generator (`python3 model/gen_tables.py`) |
| `tb/`, `tests/` | testbench, vectors (`python3 tests/gen_cases.py`), unit and model tests |
| `flow/` | Yosys and OpenROAD scripts by stage, SDC by mode, checks, power |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `views/` | LEF abstract and slow and fast Liberty of the routed block |
| `runs/` | table of runs and a record of each run that decided something |
