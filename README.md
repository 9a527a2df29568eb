# Algieba-CORR

Algieba-CORR is the 8-channel streaming g2 coincidence correlator of the
photon source analyzer. It bins the time tags of eight single-photon detector
channels into one slot word per cycle, correlates every ordered channel pair
over 32 lags, and streams the 64-pair by 32-lag cube of 32-bit counters out
after each frame. It is one ASAP7 hard macro at 1.06 GHz: eight hardened
tiles (`corr_tile`) under a top level (`corr_top`) with sixteen 64 x 64 SRAMs.

<img src="runs/corr_top_map.png" alt="corr_top after detailed routing: cell area and track usage per 2 um bin" width="600">

The map shows the top of run 20 after detailed routing, before the routed
repair: cell area and signal track usage per 2 um bin, the eight tiles and
sixteen SRAMs as outlines, the channels with their widths, the top modules
where their flip-flops cluster and the pins on the west and south edges.
`flow/scripts/layout_map.py` drew it from `build/corr_top/5_2_droute.odb`
(`make top-image-map` draws the final database). The routed layer pictures
are `runs/corr_top_routed.png` and `runs/corr_tile_routed.png`.

The targets are compared with the measured results in the following table.
Run numbers refer to `runs/runs.rst`; sign-off figures are those recorded in
`runs/signoff.csv`.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV | 943 ps period | tile +58.3 ps, top +43.6 ps (sign-off, extracted) | runs 9, 16; release run 19 `c5aef52` |
| hold at SS, TT, FF | no negative slack | tile +10.2 ps, top +2.7 ps worst (FF, sign-off) | runs 9, 16 |
| flat timing, top and tiles | met | every mode and corner; setup +30.3 ps at SS, hold +2.7 ps at FF | run 16, `make flat-timing` |
| clock insertion, skew | at most 595 ps, 100 ps | 515.6 ps and 81.2 ps at SS (flat, extracted) | run 16, `make clock-report` |
| utilization | tile 54% square, top 52% at 2:1 | tile 55.29%, 87.21 um square; top 52.04%, 522.18 x 261.09 um | runs 9, 16 |
| cells | about 241,000 placed | 265,846 (8 x 29,518 tile cells and 29,702 top cells) | runs 9, 16, `make cell-report` |
| SLVT share | at most 28% | 0.42% over top and tiles | runs 9, 16, `make cell-report` |
| static IR drop | tile 0.4%, top 1.6% | tile 0.31%, top 1.40% VDD and 1.38% VSS | runs 9, 16 (sign-off ir) |
| power, workload at TT | - | 211 mW (sign-off) | run 16 |
| DRC, LVS | clean | clean at both levels (sign-off drc, lvs) | runs 9, 16 |
| scan | full scan, one clock domain a chain | 9 chains, 33,326 scan flops; shift simulation passes | run 16, `make top-scan` |
| throughput | 1.0 slot word a cycle | 1.0 (`bench_slots_per_cycle`) | bench, test=workload |
| coverage | 90% lines and branches | top 99.6% and 99.0%, tile 100% and 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | passed at both levels | sign-off mutants |

## Status

The design is **signed off** and released as **1.0**, which is commit
`4789116` on main, which the tag `v1.0` marks. Its release run, run 19, was one
`make signoff THREADS=8 RELEASE=1` from a clean checkout of commit `c5aef52`
with an empty build folder (the commits after it change only documents that
the build does not read). It gave `SIGNOFF PASS corr_tile: 27 passed` and
`SIGNOFF PASS corr_top: 30 passed` under the release bars, every own check
passed, and `make handoff` gave `HANDOFF PASS 24 files`
(`runs/release_run.rst`, 221 minutes). The releases are listed by commit at
the head of `doc/release_notes.rst`.

Release 1.0.1 is prepared but **not released**. It writes the hand-off SDC
of each level for each mode and corner, which a timer reads without any
other file, and it corrects the documents. The layout stays that of 1.0.
Its release run, run 20 from a clean checkout of `2080893`, signed off the
tile (`SIGNOFF PASS corr_tile: 27 passed`) and built the final top, but its
remaining phases take longer than the session that started them on this
machine, whose tile detailed routing took 7,547 s against 3,155 s in run 19
(`runs/release_run_1_0_1.rst`). The hand-off code also changed after
`2080893`, so the next release run must be made at a later commit. On run 20's tile, the hand-off's six timing
sessions on the hand-off SDC alone equalled sign-off's worst setup and hold
in both modes at every corner. At the top only the SDC writing ran, since
run 20's top sign-off was not reached.

A rebuild on another machine of the same kind is exact in its layout. Run
20, run 21 (a clean rebuild of `4789116` here) and a rebuild of `4789116` on
another machine, as reported with that rebuild, all gave the tile DEF
sha256 `ae0848202a9e...a848`, and
every tile stage output of runs 20 and 21 has the same sha256. The GDS and
SPEF files differ in sha256 only by the times written into them, and
`scripts/gds_compare.py` finds the two GDS files the same. Run 19 recorded
no hash, and the top has not been rebuilt on this machine.

The RTL is frozen at commit `e5015a5`. The outline of each level is held
as a locked `die_area_um2` goal. Nothing is listed in `signoff/pending`.
CI took 1,466 s on `2080893`, at nice 10 beside two full builds (`runs/runs.rst`).

## Notes

- The locked cell limits (56,000 a tile and 34,000 at the top) are twice
  the specification's estimates of 28,000 and 17,000, so the size bar of 1.5
  times the estimate is looser than meant. The tile synthesizes to 29,540
  cells and the top to 21,979. The design specification, section 1.2, gives
  the counts and their causes.
- Sign-off judges the SRAMs' power at 8.33 mW each: it adds the limits'
  2.5 mW to the 5.83 mW that the platform's SRAM Liberty already gives. The
  specification asks for 2.5 mW in all. The top's IR drop meets 1.6% at
  8.33 mW.
- The SRAM has a typical-only Liberty view, derated by 10% at SS and FF, so
  every top timing figure that includes an SRAM arc is an estimate.
- Surviving mutants are listed in the function record (`runs/function.rst`).
  The release sign-off, which counts the design's main bench alone, leaves
  one at the top and three in the tile (survivors 4, 92 and 107 of run 20).
  The tile's own bench catches the first two. The third changes the reset
  value of the history's write pointer, which cannot be seen.
- The top's hold margin is thin: +2.7 ps at FF.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Only `signoff run` giving SIGNOFF PASS signs the design off.

## Commands

The test command, which CI runs, is:

    make ci THREADS=8

It runs, at both levels, `signoff run --only lock,design,bench,coverage,mutants`
and `signoff run --early`, the four-state reset simulation, the tile flow
through placement with its floorplan and scan check, the scan shift
simulation of the placed tile, and the top's synthesis against the placed
tile's views. It prints how many of its six targets passed.

The full build and sign-off is:

    make signoff THREADS=8            # RELEASE=1 applies the release bars

It builds the tile to GDS and views, runs the tile's sign-off beside the
top's flow, then the own checks (four-state reset simulation on RTL and
netlists, scan shift simulation of both levels, flat timing, flat clock
report, cell report), then the top's sign-off alone, collects the
hand-off views into `build/handoff/` with `make handoff`, and lists the
layout hashes with `make signoff-hashes`. Reports are under
`build/signoff/`, and the wall time of each phase in
`build/signoff/phases.txt`.

Other targets are given in the following table.

| target | does |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan with power grid, placement and scan stitching |
| `make tile-cts`, `make top-cts` | clock tree, setup and hold repair at SS and FF, hold repair in mode shift |
| `make tile-route`, `make top-route` | global and detailed routing |
| `make top-eco` | repair of the routed top on extracted parasitics, then routing again |
| `make tile-final`, `make top-final` | fill, final database, netlists, SPEF per corner and timing reports |
| `make tile-gds`, `make top-gds` | GDS |
| `make tile-views`, `make top-views` | abstract LEF and Liberty per corner, one corner a session |
| `make tile-check`, `make top-check` | floorplan and scan checks of the placed level |
| `make xcheck`, `make xcheck-netlist` | four-state reset simulation on RTL and on the synthesized netlists |
| `make tile-scan`, `make top-scan` | scan shift simulation through every chain |
| `make flat-timing` | setup and hold of top and tiles flat, per mode and corner |
| `make clock-report` | flat clock insertion delay and skew per corner |
| `make cell-report` | utilization and SLVT share of each level |
| `make top-hold-report` | the ten worst hold endpoints at FF and the hold buffers by load |
| `make handoff` | hand-off views and an SDC per level, mode and corner, with a manifest, each read back in OpenSTA, OpenROAD or KLayout; the timing sessions must equal sign-off's slacks |
| `make signoff-hashes` | sha256 of every stage's output and of both final DEF and GDS, in `build/signoff/stage_hashes.txt` |
| `make tile-image-map`, `make top-image-map` | map of the routed level: cell density, wire density, macros, channels and pins |

A stage reruns when the content of one of its inputs changes. `build/` may be
a link to a cache folder outside the checkout. The detail is in `doc/`
(specification, interface specification, integration notes) and `runs/`
(run table, run records, own checks, sign-off record).
