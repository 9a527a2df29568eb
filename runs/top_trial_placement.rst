================================
Top trial: outline and placement
================================

The top was synthesised with the eight tiles and sixteen SRAMs as black boxes
and placed against the tile's abstract and timing views from its own placed
database (D = 18, before its clock tree), with ``make top-place THREADS=8``.

1 Outline
=========

The floorplan script derives the outline from the abstracts. The tile is
87.21 um square, not the 72 um of the plan's first estimate, because its cell
area at synthesis is 3,658 um2 against the estimated 2,800. The height is the
stack of two tile rows, a central channel of 7.83 um, two SRAM strips and the
core margins, and the width is twice the height. The strips are widened from
the plan's 29 um to 37.26 um, the width at which the utilization lands nearest
52% at 2:1. The figures are given in the following table
(``reports/floorplan.txt`` and ``reports/place.txt``).

==========================  ==========================
item                        value
==========================  ==========================
die                         522.18 x 261.09 um
core                        517.86 x 256.77 um
tile pitch channels         6.10 um
central channel             7.83 um
SRAM strips                 37.26 um
macro area                  64,590 um2
utilization at floorplan    51.29%
utilization after placing   51.53%
==========================  ==========================

The placed top passes ``scripts/check_floorplan_top.py`` (2:1 outline,
utilization 52% within 1.5 points, rows and orientations, SRAM pairs flush
with the core edges, pin sides, layers).

2 Timing
========

Setup at SS with 5% OCV and 28 ps of uncertainty, ideal clocks, read::

    == after detailed placement
    worst setup slack                  55.6 ps
    total negative slack                0.0 ps

The worst paths are the AND of the eight banks' last-write flags, which
spans the die, and ``dma_ready`` into the readout's credit logic.

A second run (run 7) gave the scan ports a budget of 425 ps in mode func,
after the early sign-off run had rejected ports with no outside delay. Its
worst paths are the scan ports themselves, which run across the die from the
south edge to the tiles' scan pins with no register between, because the
top's own chains are not stitched yet::

    8.62  scan_in[7] -> g_tile[7].u_tile
    10.21 g_tile[3].u_tile -> scan_out[3]
    10.76 scan_in[3] -> g_tile[3].u_tile

The report lists the five worst paths of each group only, so the margin of
the functional paths in this run was not read. Stitching the top's own
flip-flops into chains 0 to 7 will put a register near each tile's scan
pins. The figure
rests on the SRAM's typical-only view (10% derate) and on a tile view
without a clock tree, so it is an estimate.

3 Cells
=======

Synthesis gave 21,979 cells (5,886 flip-flops, 64 clock gates); 22,222
standard cells were placed, against the plan's estimate of 17,000. With eight
tiles of 27,947 the block has 245,798 placed cells, against about 241,000.
No SLVT cell was needed at either level.

4 Not done
==========

Top scan chains are not stitched yet (each top flip-flop's scan input is tied
to its own output), no clock tree is built, and hold, routing and IR drop are
not analysed.
