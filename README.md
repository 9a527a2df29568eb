# Algieba-CORR

Algieba-CORR is the 8-channel streaming g2 coincidence correlator of the
photon source analyzer. It bins the time tags of eight single-photon detector
channels into one slot word per cycle, correlates every ordered channel pair
over 32 lags, and streams the 64-pair by 32-lag cube of 32-bit counters out
after each frame. It is one ASAP7 hard macro at 1.06 GHz: eight hardened
tiles (`corr_tile`) under a top level (`corr_top`) with sixteen 64 x 64 SRAMs.

![corr_top after placement](runs/corr_top_placed.png)

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete and pass; both levels are synthesised and placed at
943 ps with scan flip-flops and clock gates. Clock trees, routing, GDS,
hand-off views and the full sign-off run are not done yet; every open item is
listed in `signoff/pending`.

The targets are compared with the measured results in the following table.
Every figure comes from the run named beside it (run numbers refer to
`runs/runs.rst`), made on the RTL of commit `e5015a5`; run 7 adds the scan port budgets of
commit `78f55aa`.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS with 5% OCV | 943 ps | tile +90.6 ps, top +8.6 ps slack at placement, ideal clocks (estimate) | runs 5 and 7 |
| hold at SS and FF | no negative slack | not measured | - |
| tile cells | about 28,000 | 27,947 placed (D = 18) | run 5 |
| top cells | about 17,000 | 22,225 placed | run 7 |
| all placed cells | about 241,000 | 245,801 | runs 5 and 7 |
| history depth | 16 to 32, nearest 28,000 cells | 18 | run 4 |
| tile utilization, square | 54% | 54.03% at floorplan, 87.21 um square | run 5 |
| top utilization, 2:1 | 52% | 51.53% after placement, 522.18 x 261.09 um | run 7 |
| tile channels | at most 12 um | 6.10 um, central channel 7.83 um | run 7 |
| throughput | 1.0 slot word a cycle | 1.0 (`bench_slots_per_cycle`) | bench, test=workload |
| scan | full scan, chains within one clock domain | tile: 3,430 scan flops in two chains of 1,715, shift simulation passes; top: flops swapped, chains not stitched | run 5, `make tile-scan` |
| register file | no SRAM or latch arrays | flip-flops and 18 clock gates only | run 5 |
| SLVT share | at most 28% a level | 0% at both levels | runs 5 and 7 |
| clock insertion, skew | at most 595 ps, 100 ps | no clock tree yet | - |
| static IR drop | 0.4% tile, 1.6% top | not measured | - |
| per-port timing of the eight read ports | met in every tile | not measured | - |
| DRC, LVS | clean | no layout yet | - |
| coverage | 90% lines and branches | 99.6% lines, 99.0% branches (top) | signoff coverage |
| mutants | 26 of 30, 14 of 20 | passed at both levels; survivors listed in runs/function.rst | signoff mutants |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `corr_pkg.sv`, wrappers in `lib/`, the tile in `tile/`, the top in `top/`, the SRAM's simulation model in `macros/` |
| `model/` | reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench |
| `tests/` | the project's own checks (`xcheck/`: four-state reset simulation in Icarus) |
| `constraints/` | SDC by level and mode (`func`, `shift`), in ps and fF |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage; `corr_tile/` and `corr_top/` hold each level's settings, floorplan, pins and power grid |
| `scripts/` | floorplan and scan checks of the placed levels |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, the specification's limits and the pending list |
| `doc/` | design specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Only `signoff run` giving SIGNOFF PASS signs the design off.

## Commands

The test command, which CI runs, is:

    make ci THREADS=8

It runs the specification lock, the design description, the ten bench runs,
coverage and mutants on both levels, the four-state reset simulation, the
tile flow through placement with its floorplan and scan check, the scan
shift simulation of the placed tile, the tile's abstract and timing views, the top's synthesis, and `signoff run --early` on
both levels.

Other targets:

| target | does |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan with power grid, placement of one level |
| `make tile-check`, `make top-check` | floorplan and scan checks of the placed level |
| `make tile-views` | the tile's abstract LEF and Liberty per corner for the top |
| `make xcheck` | four-state reset simulation |
| `make tile-scan` | scan shift simulation through both chains of the placed tile |
| `make all` | every level through placement, with the checks |

A stage reruns when the content of one of its inputs changes. `build/` may be
a link to a cache folder outside the checkout.
