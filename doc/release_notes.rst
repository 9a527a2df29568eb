==================================
Algieba-CORR release notes, 1.0
==================================

1 Release
=========

Release 1.0 of Algieba-CORR is the ASAP7 hard macro ``corr_top``, 522.18 x
261.09 um, with eight hardened ``corr_tile`` instances and sixteen
``fakeregfile_64x64`` SRAMs, closed at 943 ps on ``clk`` and 10 ns on
``cfg_clk``. The release is the commit tagged ``v1.0``. Its release run was
made at commit ``c5aef52`` (section 1, last paragraphs).

The release run is given in the following table. It is one ``make signoff
THREADS=8 RELEASE=1`` from a clean checkout of the release commit with an
empty build folder, which applies the release bars of ``signoff run
--release`` at both levels, so nothing could be open.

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
record              ``runs/release_run.rst``
==================  ==============================================================

The commits from ``c5aef52`` to the tagged commit change only documents
that the build does not read (these notes, the README and the run records),
so the release run stands for the tagged commit, and its manifest names
``c5aef52``.

The lock check reads N/A in the clean checkout, which has no locked limits
folder beside it. ``signoff lock`` in the project's checkout, on the same
limits files, gave ``LOCK PASS``.

2 Delivered views
=================

``make handoff`` collects the views of both levels from the signed-off
databases into ``build/handoff/``, as given in the following table. Its
``MANIFEST`` lists each file with its sha256, the stage that wrote it, the
commit and the release number, and marks the views whose figures rest on the
SRAM's typical-only Liberty.

==============  =====================================================  ==================
view            files a level                                          corners, modes
==============  =====================================================  ==================
layout          ``gds/LEVEL.gds``                                      -
abstract        ``lef/LEVEL.lef``                                      -
timing models   ``lib/LEVEL_slow.lib``, ``_typical``, ``_fast``        SS, TT, FF
netlist         ``netlist/LEVEL.v`` (final, with fill and taps out)    -
parasitics      ``spef/LEVEL_slow.spef``, ``_typical``, ``_fast``      SS, TT, FF
constraints     ``sdc/LEVEL_func.sdc``, ``_shift``, ``_common``        func, shift
==============  =====================================================  ==================

The manifest of the release run holds 24 files, 12 a level.

Each view was read once in a fresh session in the release run: every
Liberty file in OpenSTA, every LEF in OpenROAD, every GDS in KLayout, and at
each corner a timing session of the collected netlist, SPEF and func SDC
that reports the worst path of each path group and the worst slack over
all groups. The worst slacks are given in the following table, in ps. The
top's rest on the SRAM's typical-only Liberty.

=========  ==============  ==============  ==============
level      SS max, min     TT max, min     FF max, min
=========  ==============  ==============  ==============
corr_tile  +58.3, +29.3    +255.6, +16.9   +360.8, +10.2
corr_top   +43.6, +8.2     +159.3, +11.3   +221.4, +2.7
=========  ==============  ==============  ==============

3 Results
=========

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
* The SDC of both levels source ``/opt/signoff/sdc.tcl`` for the budget
  helpers of the sign-off installation, and set propagated clocks only when
  ``::clock_tree_built`` is 1.
* The three SPEF files of a level are one extraction (the kit has a single
  RC corner), so they are equal.
* The top's hold margin at FF is thin: +2.7 ps at
  ``u_broadcast.column_read_tile[3]``. The ECO's hold repair, with a margin
  of 10 ps, ended with every endpoint at +10 ps or more; the ECO's routing
  and the final extraction then took the margin of this one endpoint down
  to +2.7 ps. Every other endpoint has at least +9.2 ps.
* The locked cell limits are twice the specification's estimates.
* Surviving mutants: one at the top and one in the tile's history write
  pointer (``runs/function.rst``).

5 Open items
============

Nothing is listed in ``signoff/pending``. The interface specification
allows up to 200 cycles of CLEAR after ``rst_n`` (section 4.2) and 12
``cfg_clk`` cycles for the acknowledge (section 5.1), where the RTL takes
128 cycles and 3 edges; the bounds hold but are loose.
