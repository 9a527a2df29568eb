====================================
Algieba-CORR design specification
====================================

1 Design
========

Algieba-CORR is the g2 coincidence correlator of the photon source analyzer.
It bins the time tags of eight detector channels into one 32-bit slot word per
``clk`` cycle and correlates every ordered channel pair, self pairs included,
over 32 lags a pair. It is one ASAP7 hard macro clocked at 1.06 GHz (943 ps),
built from eight identical hardened tiles (``corr_tile``), one per reference
channel, under a top level (``corr_top``) that holds the binner, the broadcast
pipeline, the frame sequencer, sixteen SRAM cube banks, the readout and the
register block.

What is seen at the ports and registers is given in the interface
specification. This document gives the structure, the pipeline, the clocks,
the floorplan and the budgets that the implementation follows.

1.1 Sizing
----------

The sizing parameter is the history depth ``HISTORY_DEPTH`` (D), accepted
from 16 to 32. It was set once, from trial syntheses and placements of the
full tile at five depths, to bring the tile nearest its estimate of 28,000
placed cells. D is 18, which places 27,947 cells, so read ports reach lags 0
to 71.

The main sizes are given in the following table.

=========================  =====================================
item                       size
=========================  =====================================
channels, bins a slot      8, 4
read ports a tile          8, with offsets 0 to D - 1
lag units a tile           256 (8 ports x 8 partners x 4 sub-lags)
tile counters              256 x 9 bits
cube                       8 tiles x 64 groups x 4 sub-lags x 32 bits
SRAM macros                16 x ``fakeregfile_64x64`` (64 x 64, 1R1W)
readout                    1,024 beats of 64 bits a frame
=========================  =====================================

1.2 Cell counts
---------------

The plan estimated 28,000 placed cells a tile, 17,000 at the top and about
241,000 in all. With D set, the tile meets its estimate, but the top does
not, and the design is neither padded nor cut to reach it. The counts are
given in the following table, without taps and fill, and with each tile and
SRAM counted as one cell at the top.

==============================  ==========  ===========  =================
count                           estimate    measured     source
==============================  ==========  ===========  =================
tile, placed                    28,000      27,947       D = 18 trial
tile, routed                    28,000      29,518       tile run 9
top, synthesized                17,000      22,064       run 22
top, routed                     17,000      30,102       run 22
unique cells (tile and top)     45,000      59,620       runs 9 and 22
all cells (8 tiles and top)     241,000     266,246      runs 9 and 22
==============================  ==========  ===========  =================

The top's synthesized count is over the estimate mainly because of the cube
banks, whose read-modify-write adders and bypass multiplexers the estimate
did not count. From synthesis to routing the top grows by 8,038 cells. Of
these, 3,895 are hold buffers inserted after the clock tree and 216 more
were inserted in the repair of the routed top (run 22). The SRAM
inputs need 50 ps of hold at every corner. The clock tree, the SRAM clock
delay buffers, timing repair and the port buffers make up the rest.

2 Data flow
===========

The data path runs from the tag pins on the west edge, through the binner,
along the broadcast pipeline to the eight tiles, and outwards to the cube
banks in the north and south strips. One slot word enters the tiles every
cycle of a frame, with no stall.

2.1 Binner
----------

The eight tag lanes are registered at the pins. Each tag is compared with the
slot counter and, if it is accepted, sets one bit in a four-entry circular
window of slot words. A slot word is emitted when its slot leaves the window,
so a tag may arrive up to three slots late. Per-channel drop counters, the
tag capture used for time base alignment and the slot counter adjustment sit
beside the window. The rules are those of the interface specification,
section 3.

2.2 Broadcast
-------------

The emitted slot word, its valid bit, the frame's lag offsets and the dump
controls travel to all eight tiles through a register pipeline of equal depth.
The pipeline fans out as a tree: one stage near the binner, one at the centre
of the central channel and one for each column of two tiles, so that each
stage can be placed near its loads and every tile sees the same cycle.

2.3 Tile
--------

Each tile writes every slot word into its history register file, a circular
buffer of D x 32 flip-flops with one write port and eight read ports. The
write pointer advances every cycle, and words outside a frame are written as
zeros, so entries from before the frame read as zero. Read port g returns the
word written o_g cycles earlier; an offset of zero returns the word being
written in the same cycle (bypass). The read words are registered.

Each of the 256 AND-popcount units compares the four bins of one partner
channel in one read word with an eight-bin window of the tile's reference
channel, made of the bins of slots t and t + 1. Sub-lag s shifts the window by
s bins. The unit adds its count (0 to 4) to its own 9-bit counter in one
cycle. Four counters, one group of four sub-lags, are dumped and cleared every
cycle, so each counter reaches the cube every 64 cycles and never holds more
than 256.

The tile delays the dump controls by its own count pipeline, so that a dump
includes every count of the slot words before it. The tile latencies are given
in the following table, counted from the edge at which the tile's input
registers capture the broadcast.

=====================================  ===============================
event                                  edge
=====================================  ===============================
slot word captured                     T
history write, read register loaded    T + 1
counts of the word as partner          T + 2
counts of the word as slot t + 1       T + 1
dump control captured                  T
dump on the tile outputs               after T + 2
=====================================  ===============================

The tile's history and counters have no reset. After every compute reset the
sequencer runs a clearing pass of 128 cycles of empty slot words with dumps of
every group, whose results the banks discard.

2.4 Cube banks
--------------

Each tile owns two SRAMs of 64 words. Dump index i (group i = 8g + p) selects
the word at address i. SRAM A holds sub-lags 0 and 1, SRAM B sub-lags 2 and 3,
two saturating 32-bit counters a word. The read-add-write runs over five clock
edges after the dump leaves the tile: bank input register, SRAM read,
read-data register, add and saturate, SRAM write. This is inside the six-cycle
window that the frame close counts on and keeps the 32-bit add off the SRAM's
output. The same address is read again only 64 cycles later, so no forwarding
is needed. During the first 64 dumps of a frame the bank writes the dump
instead of adding it, so no clearing pass over the cube is needed.

2.5 Readout
-----------

After the last slot of a frame, counting stops and the tiles flush all 256
counters with 64 more dumps. The readout starts on a matched-delay flag that
marks the last cube write. The 1,024 beats are read through the SRAM read
ports, collected through a pipelined multiplexer tree and passed through a
skid buffer with credit-based issue to the ``dma_`` port.

2.6 Register block
------------------

The register port runs on ``cfg_clk``. Every access is passed to the compute
domain through a request and acknowledge toggle handshake and performed there,
because the configuration and status registers are held in the compute domain
only. There is no second copy that could disagree with them after a reset of
one domain. The frame sequencer copies the configuration at each start, so a
write during a frame acts on the next frame.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are given in the following table.

=========  ==========================  ===========  ==========
clock      source                      func         shift
=========  ==========================  ===========  ==========
clk        pin, south-west corner      943 ps       10 ns
cfg_clk    pin, south edge             10 ns        10 ns
=========  ==========================  ===========  ==========

``clk`` and ``cfg_clk`` are asynchronous. Every crossing uses a two-flop
synchroniser (``corr_sync``) on a request or acknowledge toggle, with its data
held stable until acknowledged. Each crossing is bounded by a
``set_max_delay -ignore_clock_latency`` of one ``clk`` period, with a hold
false path.

3.2 Resets
----------

``cfg_rst_n`` enters a reset synchroniser (``corr_reset_sync``) in the
register domain. ``rst_n`` enters one on ``cfg_clk`` as well, and the compute
domain takes its reset from that synchroniser through a second one on
``clk``. The register port closes as soon as the first sees ``rst_n`` low, so
it stops acknowledging before the compute domain enters reset, and an access
that was not acknowledged is sent again once the port opens. Each domain's
synchronised reset is also carried into the other domain through a second
reset synchroniser, where it clears that domain's end of the handshake, so
both ends always leave reset together. The port opens only once it has seen
the compute domain leave reset. All other flip-flops use
synchronous resets, because ASAP7 has no scan flip-flop with an asynchronous
reset. The reset lengths and latencies are those of the interface
specification, section 7.

3.3 Modes
---------

Mode ``func`` times ``clk`` at 943 ps and ``cfg_clk`` at 10 ns with
``scan_en`` held at 0. Mode ``shift`` times both clocks at 10 ns with
``scan_en`` held at 1. Scan is full: every flip-flop is a scan flip-flop, the
chains are kept within one clock domain, and each clock gate takes ``scan_en``
on its test enable.

4 Levels
========

``corr_tile`` is hardened once and placed eight times. It is registered on
every input and every output, so the top sees only register-to-pin paths and
each level closes on its own budgets. ``corr_top`` holds everything else,
including the sixteen SRAMs. Flat timing across both levels is checked by the
project's own script.

5 Floorplan
===========

5.1 Tile
--------

The tile is square. Its side follows from its placed cell area at 54%
utilization. The broadcast, clock, reset and scan pins lie on its south edge,
centred. The dump pins lie on its north edge, centred under its two SRAMs.
The history register file sits at the centre, because all 256 units read it,
with the read-port multiplexers around it and the counters outside them.
Signals use M1 to M6 and the supply pins are on M6.

5.2 Top
-------

The top is twice as wide as it is high. The tiles form two rows of four,
with channels of at most 12 um. The north row is placed R0 and the south row
MX, so both rows face the central channel with their broadcast and clock pins
and face outwards with their dump pins. The sixteen SRAMs stand upright in a
north strip and a south strip, two over each tile, flush with the core edge,
and are mirrored in pairs (R0 and MY) so that both pin edges face the bank
logic between them. The binner is in the west strip beside the tag pins. The
sequencer, register block and readout are at the south-west, beside the
``dma_`` and ``reg_`` pins. ``clk`` enters at the south-west corner.

The top's utilization is the instance area (tiles, SRAMs and standard cells)
over the core area. The height is the stack of two tile rows, the central
channel, two SRAM strips and the core margins; the width is twice the
height. The strips hold the SRAM's 28 um and its halo, and are widened until
the utilization lands nearest 52%. The derivation is given in the following
table.

==========================  ==============================================
item                        value
==========================  ==============================================
tile side T                 87.21 um (3,908 um2 of cells, 54.03% of the core)
central channel             7.83 um
SRAM strips                 2 x 37.26 um
core margins                2 x 2.16 um
die height                  2T + 7.83 + 74.52 + 4.32 = 261.09 um
die width                   2 x 261.09 = 522.18 um
die area                    522.18 x 261.09 = 136,336 um2
utilization                 51.53% after placement (instance area over core)
==========================  ==============================================

The tile came out larger than the plan's estimate of 72 um, so the strips are
wider than the plan's 29 um; the central channel stays under 8 um and the
channels between tiles are 6.10 um. The routed tile keeps the placed tile's
87.21 um square, so the outline stands at RTL freeze, and the die area is
held as a sign-off goal.

6 Clock tree
============

From the south-west pin a buffered trunk runs to the centre of the central
channel and branches as an H to the four tile columns, ending at each tile's
``clk`` pin, so all eight tile pins see equal wire and buffer delay. The top's
own registers and the SRAM clock pins are clocked by a conventional tree from
the same root, whose latency target is the tile pin arrival plus the tile's
internal insertion delay. Insertion delay is at most 595 ps to any flip-flop
and skew at most 100 ps across all tiles and the top.

7 Power
=======

The tile grid uses M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top grid adds an M8 and M9 mesh over the whole die, joined to the
tile straps through M7, and is fed at bump positions on M9. Static IR drop is
at most 2% per rail in total, shared as 0.4% in the tile and 1.6% at the top,
with 2.5 mW for each SRAM macro.

8 Timing budgets
================

The interface budgets are given in the following table.

========================  ========  ==========================================
interface                 clock     budget
========================  ========  ==========================================
``tag_`` inputs           clk       380 ps input delay
``dma_`` inputs, outputs  clk       425 ps input and output delay
``reg_`` inputs, outputs  cfg_clk   5 ns input and output delay
crossings, raw resets     both      ``set_max_delay`` of 943 ps
tile inputs, outputs      clk       450 ps input and output delay
========================  ========  ==========================================

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 28 ps of uncertainty,
and hold at SS and FF with 8 ps. The SRAM has only a typical view, so it
carries a 10% derate, and every figure that rests on it is an estimate.
