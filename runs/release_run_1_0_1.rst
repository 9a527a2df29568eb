============================
Release run of release 1.0.1
============================

1 Run
=====

Run 20 is the release run of release 1.0.1, one ``make signoff`` with the
release bars from a clean clone of main at commit ``2080893``, with
``build/`` a link to a new empty folder. Its state when this record was last
written is given in the following table.

==================  ===========================================================
item                value
==================  ===========================================================
commit              ``2080893``
command             ``make signoff THREADS=8 RELEASE=1``
started             03:10 UTC, 25 December 2026
tile flow           8,368 s, detailed routing 7,547 s
tile verdict        ``SIGNOFF PASS corr_tile: 27 passed; not applicable: lock,
                    frozen, macros, antenna, rebuilt, levels, faults``
top                 detailed routing 4,960 s in seven iterations (8,260 to 0
                    violations), routed repair from 07:25 UTC (rerouting from
                    8,059 violations to 0), final database at 08:51 UTC,
                    DEF sha256 ``b3e72c7d...eac47``; own checks and sign-off
                    not reached
hand-off            not reached
==================  ===========================================================

The run is slower than run 19 in every stage whose time run 19 recorded.
The phases of run 19 took 221 minutes in all. Run 20's tile flow alone took
139 minutes, and the top's detailed routing 4,960 s against 2,094 s. At
this pace the routed repair, the own checks and the top's sign-off end
after the session that started the run, and the run stops with the
session. Release 1.0.1 is therefore not released. Since the hand-off code
changed after ``2080893`` as well (section 2), its release run must be made
again at a later commit.

2 Hand-off at the tile
======================

The hand-off code of ``2080893`` would have failed every timing session of
its read check. It looked for sign-off's slack figures under the corner's
name (``setup_slack_func_slow_ns``), where sign-off names them by Liberty
tag (``setup_slack_func_SS_ns``). Its session stamp also hashed a file named
after level, mode and corner together. Both failed on run 21's tile, and
commit ``090c330`` fixed them.

The same tile run showed a second difference in mode ``shift``. The session
read the kit's sequential Liberty, whose clock gates carry the condition
``(ENA) + (!ENA * SE)`` on their clock arcs, and with ``scan_en`` held at 1
OpenSTA passed no clock through them::

    # check_setup There are 576 unconstrained endpoints.
    READ FAIL session corr_tile shift fast: hold 12.77 ps, sign-off 10.23 ps, +2.54 ps apart, more than 0.5
    READ FAIL session corr_tile shift slow: setup 4804.24 ps, sign-off 4803.61 ps, +0.63 ps apart, more than 0.5

Sign-off's sessions read a copy of that Liberty without the condition, so
they clock the 576 gated registers and pick another reference register for
the port budgets. With ``090c330`` the hand-off sessions read such a copy
too. On run 20's tile with run 20's tile sign-off report, the hand-off
targets with ``LEVELS=corr_tile``, at commit ``fa3237d`` (whose hand-off code
is that of ``090c330``; the work tree held document changes only), then
wrote the six tile SDC files, collected 15 files and passed every read. The timing sessions gave the
following worst slacks, in ps, each equal to sign-off's to 0.01 ps::

    READ PASS session corr_tile func slow: setup 58.30 ps, sign-off 58.30 ps, hold 29.34 ps, sign-off 29.34 ps
    READ PASS session corr_tile func typical: setup 255.60 ps, sign-off 255.60 ps, hold 16.88 ps, sign-off 16.88 ps
    READ PASS session corr_tile func fast: setup 360.82 ps, sign-off 360.82 ps, hold 10.23 ps, sign-off 10.23 ps
    READ PASS session corr_tile shift slow: setup 4803.61 ps, sign-off 4803.61 ps, hold 29.34 ps, sign-off 29.34 ps
    READ PASS session corr_tile shift typical: setup 4855.16 ps, sign-off 4855.16 ps, hold 16.88 ps, sign-off 16.88 ps
    READ PASS session corr_tile shift fast: setup 4883.66 ps, sign-off 4883.66 ps, hold 10.23 ps, sign-off 10.23 ps

The header of ``corr_tile_func_slow.sdc`` reads::

    # check_setup clean

    # Port budgets on clk count from u_lag_array.g_port[7].g_partner[2].u_group.count[23]$_DFF_P_/CLK, clock arrival 185.2 ps
    # (early 168.7 ps, late 201.8 ps).

which is the reference register of sign-off's own session at SS. The read
check failed on release 1.0's SDC at its first ``source`` line::

    READ FAIL session .../corr_tile/sdc/corr_tile_func_slow.sdc line 12: command source reads outside the file: source [file join [file dirname [info script]] corr_tile_common.sdc]
    READ FAIL session .../corr_top/sdc/corr_top_func_slow.sdc line 23: command source reads outside the file: source [file join [file dirname [info script]] corr_top_common.sdc]
    READ FAIL session .../corr_top/sdc/corr_top_func_slow.sdc line 64: command source reads outside the file: source /opt/signoff/sdc.tcl

where the last line is release 1.0's ``corr_top_common.sdc`` read alone. It
also failed on a ``read_verilog ../corr_tile.v`` line and on a port named
``~/x``.

At the top, only the writing stage of the hand-off ran, for mode ``func`` at
the three corners, on run 20's final database at 08:52 UTC (commit
``fcfad6c``). Its report gave the clock arrivals below, which trace the
clock report's higher ``cfg_clk`` figures to its late arrivals (integration
notes, section 4.2)::

    cfg_clk    72 flip-flops, late 120.2 to 123.8, early 103.1 to 106.0, helper's mean 113.5
    clk      5838 flip-flops, late 333.2 to 515.6, early 285.1 to 443.3, helper's mean 447.9
    cfg_clk  reference u_reg_port.reg_rdata[29]$_SDFFE_PN0P_/CLK, early 104.8, late 122.3, midway 113.5
    clk      reference g_tile[4].u_bank.address_1[1]$_DFF_P_/CLK, early 413.5, late 482.3, midway 447.9

The top's read sessions did not run, because run 20's top sign-off, whose
figures they compare with, had not run.

3 Layout hashes
===============

Run 21, a clean ``make signoff THREADS=8 RELEASE=1`` of release 1.0's
commit ``4789116``, ran on the same machine from 02:30 UTC, at nice 10
beside run 20. It was stopped at 06:07 in the top's detailed routing, whose
24 GB beside run 20's would have exhausted the machine's 47 GB, so it gave
tile results only. The sha256 of the tile's final DEF and GDS is given in
the following table, beside the rebuild of ``4789116`` on another machine
of the same kind. Run 19 recorded no hash, and its build did not outlive
its machine, so it cannot be compared.

=============  ====  ====================================================================
build          file  sha256
=============  ====  ====================================================================
run 20         DEF   ``ae0848202a9edea44cc9043418c5dfa519e8946d4ad8399ec19d61dba0e9a848``
run 20         GDS   ``c40f01eff2205274dda5985dec3d4b95c4a7a74b2368557289693b2ab56232fd``
run 21         DEF   ``ae0848202a9edea44cc9043418c5dfa519e8946d4ad8399ec19d61dba0e9a848``
run 21         GDS   ``720d709868e4adb47067db92fc0e65a5efb21b73c53cf9d84f99201c356328fa``
other machine  DEF   ``ae0848202a9edea44cc9043418c5dfa519e8946d4ad8399ec19d61dba0e9a848``
=============  ====  ====================================================================

Runs 20 and 21 gave the same sha256 for every tile stage output from
synthesis to the final database, the final netlists and the final DEF. The
hashes were taken with the commands of ``make signoff-hashes``, which
neither run reached. The tile DEF also equals the hash reported with the
rebuild on the other machine, so a rebuild on another machine of the same kind is exact in its
layout. The GDS and SPEF differ in sha256 only because each records the time
it was written: the SPEF in its ``*DATE`` line, the GDS in the time stamps
of its library and structure headers (576 bytes in the tile).
``scripts/gds_compare.py``, which compares two GDS files with KLayout's
``LayoutDiff``, found the two tile GDS files the same (``GDS SAME``, 95
cells). It reported ``GDS DIFFERENT`` for a copy of the tile GDS with one
box added on layer 19/0.

Tile detailed routing took the same seven iterations on both machines, with
8,654, 1,348, 991, 70, 33, 33 and 0 violations, in 7,547 s (run 20), 7,710 s
(run 21) and 9,345 s (other machine), against 3,155 s in run 19. The last
iterations work off 33 violations on one thread or two, so the time follows
the speed of one core. Run 19 did not record its iterations.

4 Run 22: the top rebuilt with the register port's reset mend
=============================================================

4.1 Run
-------

Commit ``904b8c8`` changed the top's RTL: ``rst_n`` is sampled on ``cfg_clk``
first, and the register port closes before the compute domain enters reset
(design review, finding S5). The layout of release 1.0 therefore no longer
stands for the RTL, and the top was laid out again. Run 22 is one ``make
signoff THREADS=8 RELEASE=1 RECORD=1`` from a clean clone of commit
``3da0f31``, started at 18:58 UTC on 25 December 2026 on a new machine of the
same kind, with ``build/`` a link to a new empty folder. Its phases are given
in the following table.

=============================  ========  ===================================================
phase                          time (s)  result
=============================  ========  ===================================================
tile flow                      3,759     tile DEF sha256 ``ae0848...a848``, as runs 20 and 21
tile sign-off beside top flow  6,582     top flow complete; both sign-offs stopped at once
own checks                     2,277     every own check passed
top sign-off                   3         stopped at once
hand-off                       107       ``HANDOFF FAIL``: no sign-off report to compare with
=============================  ========  ===================================================

Both sign-off runs stopped with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since a release compares its figures with ``runs/signoff.csv`` and may not
write it. ``RECORD=1`` had been given because the new layout moves the top's
figures. Commit ``8ee930b`` makes ``make`` refuse the two flags together
before any stage. The layout stages and own checks do not read the flags, so
the build stands, and the sign-off runs were made on it afterwards, from a
clean clone of a later commit whose build inputs equal ``3da0f31``'s.

The top's own stages took 30 s (synthesis), 197 s (floorplan), 134 s
(placement), 137 s (clock tree and shift hold), 856 s (global routing),
2,234 s (detailed routing, 0 violations), 2,573 s (routed repair: 216 hold
buffers, then routing again) and 288 s (final). The final top DEF has the
sha256 ``7c4690a862deab71810bc878dc7a7a60bd37697f627a04c5e7173040edc331c6``.

4.2 Tile sign-off and a bench fault at gate level
-------------------------------------------------

The first tile sign-off at the release bars (commit ``3da0f31``'s bench)
passed every check but gatesim, which failed all 20 gate-level runs from a
start of all ones::

    fail synth/test=workload,seed=1: fails from ones: BENCH FAIL 11 mismatches, first: power-up and reset values: dma_valid is 1 at clk edge 5 after rst_n fell

The bench counted the power-up reset from time 0, where the compute domain
now takes ``rst_n`` at ``cfg_clk`` edge 2; RTL simulation starts at zero and
never showed it. Commit ``851b685`` counts from the first sample on
``cfg_clk`` (``runs/function.rst``). The tile sign-off at that commit then
gave::

    SIGNOFF PASS corr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

4.3 Top sign-off
----------------

The top sign-off at the release bars at commit ``851b685`` passed 29 checks
and failed the record alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 280, recorded as 276 (within 0.02)

The four new endpoints under the clock-crossing and raw-reset delay bounds
belong to the new synchroniser. The top's figures were then written to
``runs/signoff.csv`` by a run of their own (``--record`` with the checks that
give them), and the release sign-off was made again on the same build.

The record run gave ``N/A record 14 figures were written to
runs/signoff.csv, not compared``, and commit ``72c820a`` holds the file.
From a clean clone of that commit, on run 22's build, the two release
sign-offs and the hand-off gave::

    SIGNOFF PASS corr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, antenna, faults
    HANDOFF PASS 30 files

Each of the hand-off's twelve timing sessions equalled sign-off's worst
setup and hold to 0.01 ps. At the top this is the first time the sessions
ran. The main figures of the top are given in the following table beside
release 1.0's.

==================================  ====================  ===================
figure                              release 1.0, run 19   run 22
==================================  ====================  ===================
top setup at SS (sign-off)          +43.6 ps              +39.5 ps
top hold, worst (sign-off)          +2.7 ps at FF         +7.6 ps at SS
top power at TT                     211.4 mW              211.3 mW
top IR drop, VDD                    1.40%                 1.40%
flat setup SS, hold FF              +30.3, +2.7 ps        +31.2, +8.5 ps
flat insertion, skew at SS          515.6, 81.2 ps        511.5, 83.6 ps
top cells, all cells                29,702, 265,846       30,102, 266,246
synthesized top cells               21,979                22,064
scan flip-flops, chain 8            33,326, 72            33,328, 74
==================================  ====================  ===================

Scan chains 1 and 3 now leave ``scan_out`` in phase, because the new
placement gave them an even number of flip-flops (4,158 and 4,154), each of
which inverts.
Every own check passed: ``XCHECK PASS`` on RTL and netlists, ``SCAN PASS``
on all nine top chains and both tile chains, the six flat timing sessions,
the three clock reports and the cell report.

This is not a release run, because sign-off and hand-off ran outside the
``make signoff`` run that built the layout. Release 1.0.1 waits for one
``make signoff THREADS=8 RELEASE=1`` from a clean checkout of ``72c820a`` or
later, which takes about 3.7 hours on this machine.
