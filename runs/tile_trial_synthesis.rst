======================================
Tile trial: synthesis script and ports
======================================

1 Synthesis script
==================

The first full synthesis of ``corr_tile`` (D = 24) was placed with seven
synthesis variants, each judged by setup slack after detailed placement at SS
with scan flip-flops, clock gates, 5% OCV and 28 ps of uncertainty (ideal
clocks). The results are given in the following table.

==================================================  ===========  ==========
variant                                             placed WNS   cell area
==================================================  ===========  ==========
flat, ABC delay script                              +76 ps       3,967 um2
flat, ABC area script                               +58 ps       3,704 um2
flat, stock adder map                               +72 ps       3,486 um2
flat, Yosys default script                          +38 ps       3,386 um2
hierarchical, stock adder map                       +68 ps       3,577 um2
hierarchical, ABC area script                       +40 ps       4,106 um2
hierarchical, ABC delay script, no adder map        +122 ps      4,027 um2
==================================================  ===========  ==========

The hierarchical build with the ABC delay script and no adder map was kept.
Every variant met the 943 ps period at placement, so the choice buys margin
for the clock tree and routing at 1.5% more area than the flat delay build.
Global placement without timing-driven mode gave +0.4 ps in place of +120 ps,
so timing-driven placement stays on. ABC segfaulted when given the ASAP7
Liberty files separately; the flow merges them into one file first.

2 The tile number port
======================

With ``tile_id`` timed as a broadcast input (450 ps input delay) and no
exception, repair at placement started from these lines::

    [INFO RSZ-0094] Found 1626 endpoints with setup violations.
       0* | ... | -126.555 | -760.7 | -131434.9 | 1626 | u_lag_array.g_port\[0\].g_partner\[4\].u_group.count\[29\]$_DFF_P_/D

The path runs from the port through the reference bin select to every
counter. The earlier constraints cut it with a false path, which the early
sign-off run reported as an input cut in every mode. ``tile_id`` is now
registered at the tile input like every other broadcast input, and timed
without an exception. At D = 18 the register's output leads the worst paths,
with +90.6 ps:

    in_tile_id[0]$_DFF_P_/QN ... u_lag_array.g_port[6].g_partner[6].u_group.count[31]$_DFF_P_/D   90.63

The register costs three flip-flops.
