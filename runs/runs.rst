==========
Run table
==========

Each row is one run that decided something. WNS and TNS are setup slack at
SS with 5% OCV and 28 ps of uncertainty; clocks are ideal until a tree is
built. Hold is the worst hold slack over SS and FF. Hold, overflow and DRC
are given once a run reaches the stage that measures them, and routed runs
give the flow's figures from the extracted database.

====  ====================================  ==========  =======  =======  ======  ========  ===  ===========  ==============================
no.   run                                   stage       WNS      TNS      hold    overflow  DRC  cell area    record
====  ====================================  ==========  =======  =======  ======  ========  ===  ===========  ==============================
1     tile D=24, seven synthesis variants   placement   +38 to   0        -       -         -    3,386 to     tile_trial_synthesis.rst
                                                        +122 ps                                  4,106 um2
2     tile D=24, tile_id cut by false path  placement   +121.7   0        -       -         -    4,027 um2    tile_trial_synthesis.rst
3     tile D=24, tile_id timed at the port  repair      -126.6   -131 ns  -       -         -    -            tile_trial_synthesis.rst
4     tile D=16, 18, 21, 22                 placement   +92 to   0        -       -         -    -            tile_history_depth.rst
                                                        +151 ps
5     tile D=18, tile_id registered         placement   +90.6    0        -       -         -    3,778 um2    tile_trial_synthesis.rst
6     top, tile views of run 5              placement   +55.6    0        -       -         -    3,929 um2    top_trial_placement.rst
7     top, scan ports budgeted in func      placement   +8.6     0        -       -         -    3,931 um2    top_trial_placement.rst
8     tile, clock tree to GDS               GDS         +68.1    0        +10.4   0         0    3,999 um2    tile_routing.rst
9     tile, buffered scan outputs           GDS         +58.3    0        +10.2   0         0    4,000 um2    tile_routing.rst
10    top, trunk and H on run 9 views       groute      +1.2     0        +1.9    0         -    -            top_routing.rst
11    top, detailed routing                 droute      -        -        -       -         123  -            top_routing.rst
12    top, spacing-only trunk rule, routed  GDS         +44.8    0        +8.9    0         0    4,295 um2    top_routing.rst
      repair
13    top, port buffers and slew in the     final       +39.1    0        +8.3    0         0    4,334 um2    top_routing.rst
      routed repair
14    top, long wires split at global       GDS         +43.9    0        +7.0    0         0    4,509 um2    top_routing.rst
      route
15    top, wide M8 and M9, SRAM grid of     droute      -        -        -       0         166  -            top_routing.rst
      pairs every 1.08 um, SRAM clock lead
16    top, SRAM grid of pairs every         GDS         +43.6    0        +2.7    0         0    4,612 um2    top_routing.rst
      2.16 um
17    clean make signoff, commit 48180e7    droute      -        -        -       0         -    -            clean_run.rst
      (stopped: tile sign-off raced the
      top flow's make)
18    clean make signoff RELEASE=1,         sign-off    +43.6    0        +2.7    0         0    4,612 um2    clean_run.rst
      commit 1d7f31f, both levels
19    release run, make signoff RELEASE=1,  sign-off    +43.6    0        +2.7    0         0    4,612 um2    release_run.rst
      commit c5aef52, both levels
20    release run of 1.0.1, make signoff    tile        +58.3    0        +10.2   0         0    4,000 um2    release_run_1_0_1.rst
      RELEASE=1, commit 2080893 (top not    sign-off
      finished within the session)
21    make signoff RELEASE=1 of 4789116     tile        +58.3    0        +10.2   0         0    4,000 um2    release_run_1_0_1.rst
      beside run 20, stopped in the top's   sign-off
      detailed routing
22    make signoff RELEASE=1 RECORD=1 of    sign-off    +39.5    0        +7.6    0         0    4,652 um2    release_run_1_0_1.rst
      3da0f31, top rebuilt for the reset
      change; sign-off in runs of its own
====  ====================================  ==========  =======  =======  ======  ========  ===  ===========  ==============================

RTL freeze
==========

The RTL was frozen at commit ``e5015a5`` (D = 18). After release 1.0 the
top's reset synchronisers changed at commit ``904b8c8`` (design review,
finding S5), and run 22 laid the top out again; the tile's RTL is that of
the freeze. The routed runs 8 and 9
called for no RTL change: the tile's findings were in the scan stitch and the
sign-off configuration. With the freeze, the top outline is the one derived
from the placed tile and the row stack at 2:1 (522.18 x 261.09 um, design
specification section 5.2), and it is held as a ``die_area_um2`` goal of at
most 136,336 um2 in ``signoff/corr_top.toml``. A later RTL change needs a
reason from a report, a review finding or a failing test. The locked limits
now carry each level's outline as a ``die_area_um2`` goal (7,606 um2 for the
tile, 136,337 um2 for the top), and the top's own copy of the goal was
dropped.

Continuous integration
======================

CI runs ``make ci THREADS=8`` from ``.ci/run``. Since commit ``d733709`` it
takes the tile only through placement, with the top synthesized against the
placed tile's views. The timed run is given in the following table.

==============  ==========================================================
item            value
==============  ==========================================================
commit          ``f90ca42``
command         ``.ci/run`` on a fresh clone, empty build folder, empty HOME
result          ``ci: 6 of 6 targets passed``, exit 0
wall time       784 s on an idle machine; 1,025 s on ``3da0f31`` at nice 10
                beside the tile flow of run 22, and 1,466 s on ``2080893``
                beside two tile routings
before          60 to 95 minutes, with the tile routed to its views
==============  ==========================================================

The bench, coverage and mutants at both levels took about 10 minutes of it
(top mutants 354 s, tile mutants 107 s).
