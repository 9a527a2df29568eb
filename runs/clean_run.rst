==========================================
Clean sign-off run from one checkout
==========================================

1 Run
=====

Runs 9 (tile) and 16 (top) had passed sign-off stage by stage, across
several sessions. This record gives the first single ``make signoff`` from a
clean checkout with an empty build folder. It is given in the following
table.

==================  ===========================================================
item                value
==================  ===========================================================
commit              ``1d7f31f``
command             ``make signoff THREADS=8 RELEASE=1``, in a fresh clone of
                    main with ``build/`` a link to a new empty folder
started, ended      06:00 and 09:30 UTC, 24 December 2026
wall time           209 minutes (12,558 s) for the whole run, hand-off included
tile verdict        ``SIGNOFF PASS corr_tile: 27 passed; not applicable: lock,
                    frozen, macros, antenna, rebuilt, levels, faults``
top verdict         ``SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen,
                    antenna, faults``
own checks          every one passed (section 4)
hand-off            ``HANDOFF FAIL 24 files``: the top's three timing sessions failed on
                    a fault of the read check itself (section 3)
==================  ===========================================================

``RELEASE=1`` passes ``--release`` to both sign-off runs, so the release
bars applied: nothing could be open, and the tile's own extra bench did not
count towards coverage and mutants (tile lines and branches 100% and mutants
96.7% by the top's bench alone). The lock check reads N/A in the clone,
which has no locked folder beside it; ``signoff lock`` in the project's
checkout passed on the same limits files (``LOCK PASS``).

2 Wall time
===========

The wall time of each phase, from ``build/signoff/phases.txt``, is given in
the following table.

===================================  ==========  ===========================================
phase                                seconds     stages
===================================  ==========  ===========================================
tile flow to GDS and views           3,719       detailed routing 3,247 s
tile sign-off beside the top flow    5,383       tile sign-off 639 s; top: floorplan 233,
                                                 placement 153, tree 149, global route 561,
                                                 detailed route 1,997, ECO 1,937, final 218
own checks, two at a time            1,714       flat timing 6 x about 150 s, clock report
                                                 3 x about 80 s, top scan simulation
top sign-off alone                   1,667
hand-off                             75
===================================  ==========  ===========================================

Detailed routing of the tile runs most of its last iterations on one or two
threads (a load average near 1 while 33 violations were worked off), so it
takes as long at 8 threads as it did beside other work.

3 Failure on the way
====================

The first clean run (commit ``48180e7``) stopped its tile sign-off at once:

::

    rm: cannot remove 'build/corr_tile/1_synth.sha256.new': No such file or directory
    make[1]: *** [Makefile:67: build/corr_tile/1_synth.sha256] Error 1

The tile's sign-off was started by a second make beside the top's flow. Its
target named the tile's GDS and views as prerequisites, so both makes tested
the tile's stage hashes at once and raced for the same temporary file. The
run was stopped during the top's detailed routing, since the top's sign-off
reads the tile's sign-off and could no longer pass. Commit ``1d7f31f``
starts the tile's sign-off through a target without prerequisites and gives
each stamp a temporary file of its own. The second run, recorded here,
started again from an empty build folder. Up to the stop, the first run had
built the same tile (its final DEF equal to a reference build's).

In the second run both sign-off verdicts and every own check passed, but
the last phase, ``make handoff``, failed its top timing sessions with
``56 driven nets without parasitics, first reg_wdata[24]``. The 56 are the
48 tag time bits and 8 write data bits that the logic does not read: input
ports on nets without loads, which have nothing to extract. The check
looked each driver up as a pin only. Commits ``5ce0873`` and the one after
it look it up as a port too. ``make handoff`` was then run again on the
same build folder with the fixed script and gave ``HANDOFF PASS 24 files``
(top sessions: max slack +414.8, +538.5 and +611.4 ps, min slack +35.5,
+19.8 and +12.0 ps at SS, TT and FF, estimates on the typical-only SRAM
Liberty). Those slacks were the first path group's of each session (the
reset input's max delay and the register port), not the worst. The read
check now takes the worst slack over all groups from
``report_worst_slack``. Run on the same build again with that script, the
sessions gave the worst slacks of the following table, equal to sign-off's
setup at SS and hold at FF of both levels. The first version of the new
summary parsed no ``max`` word in the line ``worst slack max 43.6`` and
failed all six sessions, as a check that cannot read its input must.

=========  ==============  ==============  ==============
level      SS max, min     TT max, min     FF max, min
=========  ==============  ==============  ==============
corr_tile  +58.3, +29.3    +255.6, +16.9   +360.8, +10.2
corr_top   +43.6, +8.2     +159.3, +11.3   +221.4, +2.7
=========  ==============  ==============  ==============

A full ``make signoff RELEASE=1`` at the fixed commit was not part of this
run.

4 Own checks
============

The own checks' result lines are given in the following table.

===========================  ===============================================================
check                        result
===========================  ===============================================================
four-state, RTL              ``XCHECK PASS``
four-state, netlists         ``XCHECK PASS``
tile scan                    chains 0 and 1, length 1715 each, ``SCAN PASS``
top scan                     ``corr_top holds 33326 scan flops and 0 non-scan flops or
                             latches``; chains 0 to 7 of 4,153 to 4,159 and chain 8 of 72,
                             each ``SCAN PASS``
flat timing                  ``FLAT TIMING PASS`` in both modes at every corner
clock report                 ``CLOCK REPORT PASS`` at every corner
cell report                  ``CELL REPORT PASS``
===========================  ===============================================================

5 Figures against runs 9 and 16
===============================

The run rebuilt the same layouts: the tile's final DEF equals that of a
reference build made the same day with the scripts from before the
clean-up, and the top's flow gave the figures of run 16 at every stage that
both report (global route: setup -9.4 ps on one endpoint and hold +8.7 ps
after repair; ECO: 193 new or resized cells, setup +43.8 ps; 29,726 cells
with 271 SLVT and 52.04% utilization). The figures are given in the
following table.

=================================  ==================  ==================
figure                             runs 9 and 16       clean run
=================================  ==================  ==================
tile setup slack (sign-off)        +58.3 ps            +58.3 ps
tile hold slack (sign-off)         +10.2 ps            +10.2 ps
tile power                         8.40 mW             8.40 mW
tile wire length                   146,519 um          1.4652e5 um
top setup slack (sign-off)         +43.6 ps            +43.6 ps
top hold slack (sign-off)          +2.7 ps             +2.7 ps
top power                          211.4 mW            211.4 mW
top IR drop VDD, VSS               1.40%, 1.38%        passed (ir)
top cell area                      4,612.4 um2         4,612.4 um2
flat setup at SS, hold at FF       +30.3, +2.7 ps      +30.3, +2.7 ps
worst read-port path               +12.1 ps (FF)       +12.1 ps (FF)
insertion max, skew at SS          515.6, 81.2 ps      515.6, 81.2 ps
insertion max, skew at TT          406.3, 65.7 ps      406.3, 65.7 ps
insertion max, skew at FF          345.1, 66.0 ps      345.1, 66.0 ps
cells, top and all                 29,702 and 265,846  29,702 and 265,846
SLVT share over top and tiles      0.42%               0.42%
=================================  ==================  ==================

Sign-off's record check found every figure within 2% of
``runs/signoff.csv`` at both levels, so the record was not rewritten.

6 Hold at the top
=================

``make top-hold-report`` reads the final top at FF in mode ``func`` with
its extracted parasitics. The ten worst hold endpoints over both clocks are
given in the following table.

==================================================================  ================  =======
endpoint                                                            clock             slack
==================================================================  ================  =======
``u_broadcast.column_read_tile[3]`` (D)                             clk               +2.7 ps
``g_tile[4].u_bank.add_2`` (SI)                                     clk               +9.2 ps
``g_tile[3].u_bank.g_half[1].u_sram.u_macro/wdata_in[53]``          clk               +9.3 ps
``g_tile[1].u_bank.g_half[1].u_sram.u_macro/wdata_in[35]``          clk               +9.5 ps
``g_tile[1].u_bank.read_2[0]`` (SI)                                 clk               +9.6 ps
``g_tile[6].u_bank.g_half[0].u_sram.u_macro/wdata_in[50]``          clk               +9.6 ps
``g_tile[1].u_bank.g_half[1].u_sram.u_macro/wdata_in[12]``          clk               +9.8 ps
``g_tile[2].u_bank.g_half[0].sum[29]`` (SI)                         clk               +9.9 ps
``g_tile[3].u_bank.g_half[1].u_sram.u_macro/waddr_in[3]``           clk               +9.9 ps
``g_tile[3].u_bank.g_half[1].u_sram.u_macro/waddr_in[0]``           clk               +9.9 ps
==================================================================  ================  =======

On ``cfg_clk`` the worst is +12.0 ps, at the second stage of the
acknowledge synchroniser. The single endpoint at +2.7 ps sets the thin
margin. Its path starts at ``u_broadcast.central_read_tile[0]``; why its
repair stopped there was not analysed. Every other endpoint has at least
+9.2 ps.

The top holds 4,170 hold buffers (``hold*`` cells from the tree stage, the
scan-mode repair and the ECO). Each is counted once by the pins that its
chain of hold buffers ends on, as given in the following table.

================================  =======  ==================================================
group                             buffers  cause
================================  =======  ==================================================
SRAM inputs                       502      the SRAM needs 50 ps of hold at every corner, and
                                           the SRAM clocks now come later, near the flops'
input ports                       1,178    input budgets count from the mean clock arrival
                                           with a minimum delay of 0, so every capturing
                                           flop whose clock comes after the mean needs the
                                           difference plus its hold time (tag, dma, reg and
                                           scan inputs)
other, flop to flop               2,490    register-to-register paths, the scan paths
                                           among them (repaired in mode shift as well)
tile inputs, output ports         0        -
================================  =======  ==================================================

By the pin type that the chains end on, 1,379 buffers lead to scan inputs
(SI), 1,229 to flip-flop D pins and 1,041 to logic inputs (A), counted by a
scratch trace of the final database; a chain that fans out counts under
each type it reaches. These buffers are most of the top's growth over its estimate of 17,000
cells (design specification, section 1.2). The run met hold, so no change
was made.
