==================================
Algieba-CORR release notes, 1.0
==================================

1 Release
=========

Release 1.0 of Algieba-CORR is the ASAP7 hard macro ``corr_top``, 522.18 x
261.09 um, with eight hardened ``corr_tile`` instances and sixteen
``fakeregfile_64x64`` SRAMs, closed at 943 ps on ``clk`` and 10 ns on
``cfg_clk``. It was built and signed off from commit ``1d7f31f``. The
release run at the final commit and the ``v1.0`` tag are still to come
(section 5).

The sign-off run is given in the following table. It is one ``make signoff
THREADS=8 RELEASE=1`` from a clean checkout of that commit with an empty build
folder, which applies the release bars of ``signoff run --release`` at both
levels.

==================  ==============================================================
item                value
==================  ==============================================================
commit              ``1d7f31f``
command             ``make signoff THREADS=8 RELEASE=1``
wall time           209 minutes (run 18, ``runs/clean_run.rst``)
tile verdict        ``SIGNOFF PASS corr_tile: 27 passed``
top verdict         ``SIGNOFF PASS corr_top: 30 passed``
own checks          every own check passed
hand-off            ``HANDOFF PASS 24 files`` after the read check's fix (section 5)
record              ``runs/clean_run.rst``
==================  ==============================================================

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

The manifest of the hand-off holds 24 files, 12 a level.

Each view was read once in a fresh session before release: every Liberty
file in OpenSTA, every LEF in OpenROAD, every GDS in KLayout, and at each
corner a timing session of the collected netlist, SPEF and func SDC with one
max and one min path. The results are given in the following table.

=========  =========================================================
level      reads
=========  =========================================================
corr_tile  GDS, LEF, three Liberty files and three timing sessions
           passed (max slack +58.3 ps at SS, min +10.2 ps at FF)
corr_top   GDS, LEF, three Liberty files and three timing sessions
           passed (max slack +414.8 ps at SS, min +12.0 ps at FF,
           estimates on the typical-only SRAM Liberty)
=========  =========================================================

3 Results
=========

The main results of the sign-off run are given in the following table,
beside the stage-by-stage runs that first passed (tile run 9, top run 16).

=================================  ==================  ==================
figure                             runs 9 and 16       run 18
=================================  ==================  ==================
tile setup, hold (sign-off)        +58.3, +10.2 ps     +58.3, +10.2 ps
top setup, hold (sign-off)         +43.6, +2.7 ps      +43.6, +2.7 ps
top power at TT                    211.4 mW            211.4 mW
flat insertion, skew at SS         515.6, 81.2 ps      515.6, 81.2 ps
cells, top and all                 29,702, 265,846     29,702, 265,846
=================================  ==================  ==================

4 Known limits
==============

* The SRAM has a typical-only Liberty view, derated by 10% at SS and FF.
  Every top timing figure that includes an SRAM arc, and the top's Liberty
  views, are estimates.
* The SRAM has no layout in the platform. It is an empty cell in the top's
  GDS.
* Sign-off judges each SRAM's power at 8.33 mW, the limits' 2.5 mW added to
  the 5.83 mW of the SRAM Liberty, where the specification gives 2.5 mW in
  all. The IR drop meets its limit at the higher figure.
* The SDC of both levels source ``/opt/signoff/sdc.tcl`` for the budget
  helpers of the sign-off installation, and set propagated clocks only when
  ``::clock_tree_built`` is 1.
* The three SPEF files of a level are one extraction (the kit has a single
  RC corner), so they are equal.
* The top's hold margin at FF is thin (see the record).
* The locked cell limits are twice the specification's estimates.

5 Open items
============

Nothing is listed in ``signoff/pending``. Run 18's hand-off phase failed on
a fault of its own read check (unloaded input ports taken for missing
parasitics), which was fixed after the run; ``make handoff`` then passed on
the same build. A full ``make signoff RELEASE=1`` at the fixed commit,
which would make the release run, has not been made, so ``v1.0`` is not
tagged yet.
