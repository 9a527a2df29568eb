==========================
Algieba-CORR release notes
==========================

1 Releases
==========

Each release of Algieba-CORR is the ASAP7 hard macro ``corr_top``, 522.18 x
261.09 um, with eight hardened ``corr_tile`` instances and sixteen
``fakeregfile_64x64`` SRAMs, closed at 943 ps on ``clk`` and 10 ns on
``cfg_clk``. A release is named by its commit on main. The tag ``v1.0``
marks release 1.0's commit as well, but a tag does not travel with the
branch.

Each release run is one ``make signoff THREADS=8 RELEASE=1`` from a clean
checkout with an empty build folder, which applies the release bars of
``signoff run --release`` at both levels, so nothing could be open. It is
made at the commit given in the following table. The commits from there to
the release commit change only documents that the build does not read, so
the run stands for the release, and the manifest of its hand-off names the
commit that the run was made at.

=======  ==============  ==============  ======  ================
release  commit          release run at  run     date
=======  ==============  ==============  ======  ================
1.0      ``4789116``     ``c5aef52``     run 19  24 December 2026
1.0.1    not released    ``2080893``     run 20  -
=======  ==============  ==============  ======  ================

Release 1.0.1 is prepared but not released. Its release run, run 20, had
signed off the tile and routed the top when these notes were last written
(section 2.2). The hand-off code changed after ``2080893``, so release
1.0.1 needs a release run at a later commit.

2 Release 1.0.1
===============

2.1 Changes
-----------

Release 1.0.1 corrects the hand-off views and the documents of release 1.0.
Its layout is to be that of release 1.0, since no RTL, floorplan or flow
stage changed. Run 20 rebuilt the tile's final DEF with the sha256
``ae0848202a9edea44cc9043418c5dfa519e8946d4ad8399ec19d61dba0e9a848``, the
same as a rebuild of release 1.0's commit on this machine (run 21) and on
another machine of the same kind. Its top's final DEF has the sha256
``b3e72c7d29385464772786b23447c26ace74bde2407398f05607bfc9f85eac47``, which
no other build can be compared with, since run 21 stopped before the top
and release 1.0's run recorded no hash.

The changes against release 1.0 are the following.

* The hand-off SDC of each level is written for each mode and corner by
  OpenROAD's ``write_sdc``, from the final database with that corner's SPEF
  and the clock tree built. Each port budget names its reference register's
  clock pin, the clocks are propagated, and no other file is read. The
  files of release 1.0 sourced the sign-off installation's helper and set
  propagated clocks only when a Tcl variable was set, so they did not read
  outside the build machine. Each file's header gives the level, mode,
  corner, release, commit and the command that wrote it.
* The hand-off read check fails on any ``source`` line or path in a hand-off
  SDC, and its timing sessions load the hand-off SDC alone, in both modes at
  every corner. Their worst setup and hold slacks must equal sign-off's
  within 0.5 ps.
* The manifest has a ``use`` column, which says which SDC is for which mode
  and corner.
* The interface specification gives the exact CLEAR length (128 clk cycles,
  section 4.2) and acknowledge time (the third ``cfg_clk`` edge after the
  edge that took the request, section 5.1). The bench checks both exactly.
* The integration notes give one clock figure for each use, and say why the
  clock report's ``cfg_clk`` figures lie above the port budgets' reference.
* ``make signoff`` ends by listing the sha256 of every stage's output in
  ``build/signoff/stage_hashes.txt``.
* ``make tile-image-map`` and ``make top-image-map`` draw a map of a routed
  level, in which the macros, the channels, the logic, the pins and the
  wire density can be told apart. The README shows the map of run 20's top
  after detailed routing (``runs/corr_top_map.png``), and
  ``runs/corr_tile_map.png`` is that of the routed tile of run 21, whose
  database has the sha256 of run 20's.
* ``scripts/gds_compare.py`` compares two GDS files by their geometry, since
  the write times in a GDS make its sha256 differ between two builds.

2.2 Release run
---------------

Run 20 is one ``make signoff THREADS=8 RELEASE=1`` from a clean clone of
commit ``2080893`` with an empty build folder, started at 03:10 UTC on 25
December 2026. Its state when these notes were written is given in the
following table.

==================  ==============================================================
item                value
==================  ==============================================================
tile flow           8,368 s, detailed routing 7,547 s in seven iterations
tile verdict        ``SIGNOFF PASS corr_tile: 27 passed; not applicable: lock,
                    frozen, macros, antenna, rebuilt, levels, faults``
top                 detailed routing 4,960 s in seven iterations (8,260 to 0
                    violations), routed repair from 07:25 UTC (rerouting from
                    8,059 violations to 0), final database at 08:51 UTC,
                    DEF sha256 ``b3e72c7d...eac47``; own checks and sign-off
                    not reached
hand-off            not reached
record              ``runs/release_run_1_0_1.rst``
==================  ==============================================================

The hand-off code of ``2080893`` would have failed its read check, because
it looked for sign-off's slack figures under the corner's name (``slow``)
where sign-off names them by Liberty tag (``SS``). Commit ``090c330`` fixed
that and made the sessions read the kit's clock gates as sign-off does
(integration notes, section 9). On run 20's tile with run 20's tile
sign-off, ``make handoff`` at the later code wrote the six tile SDC files and
read them back. Each session's worst setup and hold slack equalled
sign-off's to 0.01 ps, as given in the following table, in ps.

=====  =================  =================  =================
mode   SS setup, hold     TT setup, hold     FF setup, hold
=====  =================  =================  =================
func   +58.30, +29.34     +255.60, +16.88    +360.82, +10.23
shift  +4803.61, +29.34   +4855.16, +16.88   +4883.66, +10.23
=====  =================  =================  =================

3 Release 1.0
=============

3.1 Release run
---------------

Release 1.0 is commit ``4789116``. Its release run was made at commit
``c5aef52`` and is given in the following table.

==================  ==============================================================
item                value
==================  ==============================================================
commit              ``c5aef52``
command             ``make signoff THREADS=8 RELEASE=1``
run                 run 19, 14:22 to 18:04 UTC, 24 December 2026
wall time           221 minutes, hand-off included
tile verdict        ``SIGNOFF PASS corr_tile: 27 passed; not applicable: lock,
                    frozen, macros, antenna, rebuilt, levels, faults``
top verdict         ``SIGNOFF PASS corr_top: 30 passed; not applicable: lock,
                    frozen, antenna, faults``
own checks          every own check passed
hand-off            ``HANDOFF PASS 24 files``
record              ``runs/release_run.rst``, section 1
==================  ==============================================================

The lock check reads N/A in the clean checkout, which has no locked limits
folder beside it. ``signoff lock`` in the project's checkout, on the same
limits files, gave ``LOCK PASS``. The run recorded no hash of its final DEF
or GDS, and its build is no longer at hand.

3.2 Delivered views
-------------------

Release 1.0's hand-off held 24 files, 12 a level: the GDS, the abstract LEF,
the Liberty views and SPEF at SS, TT and FF, the final netlist, and the
flow's SDC of modes ``func`` and ``shift`` with their common file. Each view
was read once in a fresh session. The timing sessions read the func SDC at
each corner, and their worst slacks are given in the following table, in ps.
The top's rest on the SRAM's typical-only Liberty.

=========  ==============  ==============  ==============
level      SS max, min     TT max, min     FF max, min
=========  ==============  ==============  ==============
corr_tile  +58.3, +29.3    +255.6, +16.9   +360.8, +10.2
corr_top   +43.6, +8.2     +159.3, +11.3   +221.4, +2.7
=========  ==============  ==============  ==============

3.3 Results
-----------

The main results of the release run are given in the following table,
beside the stage-by-stage runs that first passed (tile run 9, top run 16)
and the clean run 18.

=================================  ==================  ==================  ==================
figure                             runs 9 and 16       run 18              run 19
=================================  ==================  ==================  ==================
tile setup, hold (sign-off)        +58.3, +10.2 ps     +58.3, +10.2 ps     +58.3, +10.2 ps
top setup, hold (sign-off)         +43.6, +2.7 ps      +43.6, +2.7 ps      +43.6, +2.7 ps
top power at TT                    211.4 mW            211.4 mW            211.4 mW
flat insertion, skew at SS         515.6, 81.2 ps      515.6, 81.2 ps      515.6, 81.2 ps
cells, top and all                 29,702, 265,846     29,702, 265,846     29,702, 265,846
=================================  ==================  ==================  ==================

4 Known limits
==============

* The SRAM has a typical-only Liberty view, derated by 10% at SS and FF.
  Every top timing figure that includes an SRAM arc, and the top's Liberty
  views, are estimates.
* The SRAM has no layout in the platform. It is an empty cell in the top's
  GDS, and the chip must provide its layout.
* Sign-off judges each SRAM's power at 8.33 mW, the limits' 2.5 mW added to
  the 5.83 mW of the SRAM Liberty, where the specification gives 2.5 mW in
  all. The IR drop meets its limit at the higher figure.
* Mode ``shift`` of the hand-off SDC holds ``scan_en`` at 1. A timer that
  reads the kit's clock gates with the condition on their clock arcs then
  clocks no register behind a gate (integration notes, section 9).
* The three SPEF files of a level are one extraction (the kit has a single
  RC corner), so they are equal.
* The top's hold margin at FF is thin: +2.7 ps at
  ``u_broadcast.column_read_tile[3]``. The ECO's hold repair, with a margin
  of 10 ps, ended with every endpoint at +10 ps or more. The ECO's routing
  and the final extraction then took the margin of this one endpoint down
  to +2.7 ps. Every other endpoint has at least +9.2 ps.
* The locked cell limits are twice the specification's estimates.
* Surviving mutants: one at the top and three in the tile with the main
  bench alone, of which the tile's own bench catches two. The third is the
  reset value of the tile's history write pointer, which cannot be seen.

5 Open items
============

Nothing is listed in ``signoff/pending``. Release 1.0.1 waits for a release
run that finishes: run 20 signed off the tile, and the top's flow, own
checks, sign-off and hand-off remain. The top's hand-off SDC has not yet
been written or read.
