==========================
Release run of release 1.0
==========================

1 Run
=====

The release run is one ``make signoff`` with the release bars from a clean
checkout of the release commit, with an empty build folder. It is given in
the following table.

==================  ===========================================================
item                value
==================  ===========================================================
commit              ``c5aef52``
command             ``make signoff THREADS=8 RELEASE=1``, in a fresh clone of
                    main with ``build/`` a link to a new empty folder
started, ended      14:22 and 18:04 UTC, 24 December 2026
wall time           221 minutes (13,272 s) for the whole run, hand-off included
tile verdict        ``SIGNOFF PASS corr_tile: 27 passed; not applicable: lock,
                    frozen, macros, antenna, rebuilt, levels, faults``
top verdict         ``SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, antenna, faults``
own checks          every one passed (section 3)
hand-off            ``HANDOFF PASS 24 files``
==================  ===========================================================

``RELEASE=1`` passes ``--release`` to both sign-off runs, so nothing could
be open. The lock check reads N/A in the clone, which has no locked folder
beside it; ``signoff lock`` in the project's checkout passed on the same
limits files (``LOCK PASS``).

The commit differs from that of the clean run 18 (``1d7f31f``, record
``runs/clean_run.rst``) in the hand-off read check, which now finds unloaded
input ports and gives the worst slack over all path groups, and in documents
that the build does not read.

2 Wall time
===========

The wall time of each phase, from ``build/signoff/phases.txt``, is given in
the following table, beside run 18.

===================================  ==========  ==========  ==================================
phase                                run 19 (s)  run 18 (s)  longest stages of run 19
===================================  ==========  ==========  ==================================
tile flow to GDS and views           3,573       3,719       detailed routing 3,155 s
tile sign-off beside the top flow    5,769       5,383       top: global route 604, detailed
                                                             route 2,094, ECO 2,139, final 258
own checks, two at a time            2,040       1,714
top sign-off alone                   1,771       1,667
hand-off                             118         75
===================================  ==========  ==========  ==================================

3 Results
=========

The run rebuilt the layouts of run 18 exactly: the final DEF of each level
has the same sha256 as run 18's, and the hold report, the clock reports at
the three corners, the cell report and the flat timing reports of mode
``func`` at SS and FF are the same files byte for byte. The own checks'
result lines are given in the following table.

===========================  ===============================================================
check                        result
===========================  ===============================================================
four-state, RTL              ``XCHECK PASS``
four-state, netlists         ``XCHECK PASS``
tile scan                    chains 0 and 1, length 1,715 each, ``SCAN PASS``
top scan                     chains 0 to 7 of 4,159, 4,157, 4,157, 4,153, 4,157, 4,157,
                             4,157 and 4,157, inverted, and chain 8 of 72 in phase, each
                             ``SCAN PASS``
flat timing                  ``FLAT TIMING PASS`` in both modes at every corner
clock report                 ``CLOCK REPORT PASS`` at every corner
cell report                  ``CELL REPORT PASS``
===========================  ===============================================================

4 Hand-off
==========

``make handoff``, the last phase, collected 24 files, 12 a level, into
``build/handoff/``, with a manifest row for each that names release 1.0 and
commit ``c5aef52``, and read each one back. Every read passed. The timing
sessions' worst slacks are given in the following table, in ps; they equal
sign-off's setup at SS and hold at FF at both levels. The top's rest on the
SRAM's typical-only Liberty.

=========  ==============  ==============  ==============
level      SS max, min     TT max, min     FF max, min
=========  ==============  ==============  ==============
corr_tile  +58.3, +29.3    +255.6, +16.9   +360.8, +10.2
corr_top   +43.6, +8.2     +159.3, +11.3   +221.4, +2.7
=========  ==============  ==============  ==============

5 Layout hashes
===============

Run 19 recorded no sha256 of its final DEF or GDS, and its build folder did
not outlive its machine. Its final DEF was compared with run 18's alone.
The later rebuilds of the same layout, runs 20 and 21 and a rebuild on
another machine, are compared by hash in the record of release 1.0.1,
section 3.
