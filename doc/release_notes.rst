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
1.0.1    not released    -               -       -
=======  ==============  ==============  ======  ================

Release 1.0.1 is prepared but not released. Run 20 stopped with its
session, and run 22, which built the new top at commit ``3da0f31``, made
its sign-off in separate runs on its build (section 2.2). Its release run
must be one ``make signoff THREADS=8 RELEASE=1`` from a clean checkout of
commit ``72c820a`` or later.

2 Release 1.0.1
===============

2.1 Changes
-----------

Release 1.0.1 mends the register port's behaviour at ``rst_n`` and
corrects the hand-off views and the documents of release 1.0. The tile is
unchanged: run 22 rebuilt its final DEF with the sha256
``ae0848202a9edea44cc9043418c5dfa519e8946d4ad8399ec19d61dba0e9a848``, the
same as runs 20 and 21 and a rebuild on another machine of the same kind.
The top was laid out again, and its final DEF in run 22 has the sha256
``7c4690a862deab71810bc878dc7a7a60bd37697f627a04c5e7173040edc331c6``.

The changes against release 1.0 are the following.

* In release 1.0 an access performed just before ``rst_n`` took effect
  could be acknowledged after the compute domain had entered reset, and the
  reset wiped its START, capture arm, slot adjustment or read value.
  ``rst_n`` is now sampled on ``cfg_clk`` first. The register port closes
  from ``cfg_clk`` edge 3 after the fall, and the compute domain is in reset
  from ``clk`` edge 4 after ``cfg_clk`` edge 2, so no acknowledge rises in
  reset. An access not acknowledged by then is performed after the reset
  and acknowledged once. The port opens at ``cfg_clk`` edge 5 after
  ``rst_n`` rises, against edge 3 or 4 in release 1.0, and ``clk`` edges
  after a release are counted from ``cfg_clk`` edge 2 (interface
  specification, section 7.1). The bench checks these figures exactly, and
  its run ``reset_access`` lets ``rst_n`` fall at 61 offsets around each of
  427 accesses.
* The interface specification and integration notes give the corrected
  words of their sections on ``reg_ack``'s fall, read sampling, the edge
  after the last readout beat, ``TAG_DELTA`` after a new capture, drop
  counting, ``dma_valid`` between beats, the clock periods, ``SLOT_ADJUST``
  at a held start, an access cut by ``cfg_rst_n``, and a time-base
  alignment on the TDC's shortest latency.
* ``make signoff`` refuses ``RELEASE=1`` with ``RECORD=1``, which signoff
  cannot run together.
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
  wire density can be told apart. The README shows the map of run 22's
  final top (``runs/corr_top_map.png``), and ``runs/corr_tile_map.png`` is
  that of the routed tile of run 21, whose DEF has the sha256 of run 22's.
* ``scripts/gds_compare.py`` compares two GDS files by their geometry, since
  the write times in a GDS make its sha256 differ between two builds.

2.2 Runs
--------

Run 20, one ``make signoff THREADS=8 RELEASE=1`` from a clean clone of
commit ``2080893``, signed off the tile with the layout of release 1.0 and
stopped with its session after the top's final database
(``runs/release_run_1_0_1.rst``, sections 1 to 3).

Run 22 is one ``make signoff THREADS=8 RELEASE=1 RECORD=1`` from a clean
clone of commit ``3da0f31`` with an empty build folder, started at 18:58 UTC
on 25 December 2026. It built both levels and passed every own check, but
its sign-off phases stopped at once, since signoff writes no record in a
release run. The sign-off runs were then made on its build from clean clones
of later commits whose build inputs equal ``3da0f31``'s: the top's figures
were recorded in a run of their own (commit ``72c820a``), and the release
sign-offs at that commit gave the results of the following table.

==================  ==============================================================
item                value
==================  ==============================================================
tile flow           3,759 s, detailed routing 3,226 s
top flow            6,582 s beside the tile's first sign-off
own checks          2,277 s, every own check passed
tile verdict        ``SIGNOFF PASS corr_tile: 27 passed; not applicable: lock,
                    frozen, macros, antenna, rebuilt, levels, faults``
top verdict         ``SIGNOFF PASS corr_top: 30 passed; not applicable: lock,
                    frozen, antenna, faults``
hand-off            ``HANDOFF PASS 30 files``, release 1.0.1 at ``72c820a``
record              ``runs/release_run_1_0_1.rst``, section 4
==================  ==============================================================

The hand-off wrote an SDC for each level, mode and corner and read each
one back alone. Each timing session's worst setup and hold slack equalled
sign-off's to 0.01 ps, as given in the following table, in ps. The top's
figures rest on the SRAM's typical-only Liberty and are estimates.

=========  =====  =================  =================  =================
level      mode   SS setup, hold     TT setup, hold     FF setup, hold
=========  =====  =================  =================  =================
corr_tile  func   +58.30, +29.34     +255.60, +16.88    +360.82, +10.23
corr_tile  shift  +4803.61, +29.34   +4855.16, +16.88   +4883.66, +10.23
corr_top   func   +39.48, +7.59      +158.52, +10.68    +206.11, +8.47
corr_top   shift  +448.01, +7.59     +569.58, +10.68    +633.64, +8.47
=========  =====  =================  =================  =================

Since the sign-off and hand-off ran outside the ``make signoff`` run that
built the layout, run 22 is not a release run, and the hand-off manifest
names commit ``72c820a``, at which they ran.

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
* Release 1.0's top hold margin at FF was +2.7 ps at
  ``u_broadcast.column_read_tile[3]``, after the routed repair's rerouting
  and the final extraction. In run 22's top the worst hold slack is +7.6 ps
  at SS and +8.5 ps at FF.
* The locked cell limits are twice the specification's estimates.
* Surviving mutants: one at the top and three in the tile with the main
  bench alone, of which the tile's own bench catches two. The third is the
  reset value of the tile's history write pointer, which cannot be seen.

5 Open items
============

Nothing is listed in ``signoff/pending``. Release 1.0.1 waits for its
release run, one ``make signoff THREADS=8 RELEASE=1`` from a clean checkout
of commit ``72c820a`` or later.
