# Algieba-CORR

Algieba-CORR is the 8-channel streaming g2 coincidence correlator of the
photon source analyzer. It bins the time tags of eight single-photon detector
channels into one slot word per cycle, correlates every ordered channel pair
over 32 lags, and streams the 64-pair by 32-lag cube of 32-bit counters out
after each frame. It is one ASAP7 hard macro at 1.06 GHz: eight hardened
tiles (`corr_tile`) under a top level (`corr_top`) with sixteen 64 x 64 SRAMs.

<img src="runs/corr_top_map.png" alt="corr_top final: cell area and track usage per 2 um bin" width="600">

The map shows the final top of run 22: cell area and signal track usage per
2 um bin, the eight tiles and sixteen SRAMs as outlines, the channels with
their widths, the top modules where their flip-flops cluster and the pins on
the west and south edges. `make top-image-map` draws it with
`flow/scripts/layout_map.py` from `build/corr_top/final/corr_top.odb`. The
routed layer pictures are `runs/corr_top_routed.png` and
`runs/corr_tile_routed.png`.

The targets are compared with the measured results in the following table.
Run numbers refer to `runs/runs.rst`. The tile's layout is that of tile run
9, rebuilt unchanged in run 22, and the top's is that of run 22. Sign-off
figures are those recorded in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV | 943 ps period | tile +58.3 ps, top +39.5 ps (sign-off, extracted) | run 22 |
| hold at SS, TT, FF | no negative slack | tile +10.2 ps (FF), top +7.6 ps (SS) worst (sign-off) | run 22 |
| flat timing, top and tiles | met | every mode and corner; setup +31.2 ps at SS, hold +8.5 ps at FF | run 22, `make flat-timing` |
| clock insertion, skew | at most 595 ps, 100 ps | 511.5 ps and 83.6 ps at SS (flat, extracted) | run 22, `make clock-report` |
| utilization | tile 54% square, top 52% at 2:1 | tile 55.29%, 87.21 um square; top 52.07%, 522.18 x 261.09 um | run 22, `make cell-report` |
| cells | about 241,000 placed | 266,246 (8 x 29,518 tile cells and 30,102 top cells) | run 22, `make cell-report` |
| SLVT share | at most 28% | 0.44% over top and tiles | run 22, `make cell-report` |
| static IR drop | tile 0.4%, top 1.6% | tile 0.31%, top 1.40% | run 22 (sign-off ir) |
| power, workload at TT | - | 211 mW (sign-off) | run 22 |
| DRC, LVS | clean | clean at both levels (sign-off drc, lvs) | run 22 |
| scan | full scan, one clock domain a chain | 9 chains, 33,328 scan flops; shift simulation passes | run 22, `make top-scan` |
| throughput | 1.0 slot word a cycle | 1.0 (`bench_slots_per_cycle`) | bench, test=workload |
| coverage | 90% lines and branches | top 99.6% and 99.0%, tile 100% and 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | passed at both levels | sign-off mutants |

## Status

Both levels pass sign-off under the release bars on the build of run 22,
and every own check passed on it, but not yet within one `make signoff` run
(below). The register port now closes before the compute domain enters
reset, so no access is acknowledged while that domain is in reset
(interface specification, section 7.1). This changed the top's RTL at
commit `904b8c8`, and the top was laid out again.

Run 22 was one `make signoff THREADS=8 RELEASE=1 RECORD=1` from a clean
clone of commit `3da0f31` with an empty build folder (`runs/release_run_1_0_1.rst`,
section 4). It built both levels to GDS and views and passed every own
check (four-state check on RTL and netlists, scan shift of both levels,
flat timing, clock report, cell report). Its sign-off phases stopped at once,
because signoff writes no record in a release run, and `make` now refuses
that combination before any stage. The sign-off runs were then made on run
22's build from clean clones of later commits, whose build inputs equal
those of `3da0f31`. The top's new figures were recorded in a run of their
own, and the release sign-offs at commit `72c820a` gave:

    SIGNOFF PASS corr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, antenna, faults

`make handoff` on the same build then gave `HANDOFF PASS 30 files`, and
each of its twelve timing sessions on a hand-off SDC alone equalled
sign-off's worst setup and hold to 0.01 ps, at the top for the first time.

The tile's layout is unchanged: its final DEF has the sha256
`ae0848202a9e...a848` in run 22, as in runs 20 and 21 and in a rebuild on
another machine. The top's final DEF has the sha256 `7c4690a862de...31c6`.

Release 1.0 (commit `4789116`, tag `v1.0`) holds the old register port.
Release 1.0.1, with the reset change and the hand-off SDC that reads alone,
is **not yet released**: its release run must be one `make signoff
THREADS=8 RELEASE=1` from a clean checkout of commit `72c820a` or later,
which was not made. The releases are listed by commit in
`doc/release_notes.rst`.

The outline of each level is held as a locked `die_area_um2` goal. Nothing
is listed in `signoff/pending`. CI took 784 s on `f90ca42` (`make ci`,
6 of 6 targets, on an idle machine); the commit after it changes documents
alone.

## Notes

- The locked cell limits (56,000 a tile and 34,000 at the top) are twice
  the specification's estimates of 28,000 and 17,000, so the size bar of 1.5
  times the estimate is looser than meant. The tile synthesizes to 29,540
  cells and the top to 22,064. The design specification, section 1.2, gives
  the counts and their causes.
- Sign-off judges the SRAMs' power at 8.33 mW each: it adds the limits'
  2.5 mW to the 5.83 mW that the platform's SRAM Liberty already gives. The
  specification asks for 2.5 mW in all. The top's IR drop meets 1.6% at
  8.33 mW.
- The SRAM has a typical-only Liberty view, derated by 10% at SS and FF, so
  every top timing figure that includes an SRAM arc is an estimate.
- Surviving mutants are listed in the function record (`runs/function.rst`).
  The release sign-off, which counts the design's main bench alone, leaves
  one at the top and three in the tile (survivors 4, 92 and 107 of run 22).
  The tile's own bench catches the first two. The third changes the reset
  value of the history's write pointer, which cannot be seen.
- The top's hold margin is +7.6 ps at SS and +8.5 ps at FF (run 22).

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
`build/signoff/phases.txt`. `RECORD=1` writes the sign-off figures to
`runs/signoff.csv` after a change that moves them. A release run compares
its figures with that file, so the two flags cannot be combined: record in a
run of its own, commit the file, then make the release run.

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
