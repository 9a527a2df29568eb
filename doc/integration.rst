==============================
Algieba-CORR integration notes
==============================

``corr_top`` is one ASAP7 hard macro of 522.18 x 261.09 um. It holds eight
``corr_tile`` instances in two rows of four and sixteen ``fakeregfile_64x64``
SRAMs, and it runs at 943 ps on ``clk``, with the register port on
``cfg_clk`` at 10 ns. These notes give what the chip needs to place, power,
clock and time the block. Run numbers are those of the run table. Run 22 is
a clean build of both levels at commit 3da0f31, signed off at both levels
on that build. Its tile layout is identical to that of tile run 9, whose
figures are given for the tile, and the top figures are those of run 22.

1 Outline and pins
==================

1.1 Outline
-----------

The outline is given in the following table. Coordinates are in um from the
south-west corner of the die, with the macro placed R0.

===========  ================================================================
item         value
===========  ================================================================
die          522.18 x 261.09 um, 136,336 um2
core         x from 2.16 to 520.02 um, y from 2.16 to 258.93 um
tiles        8 x ``corr_tile``, 87.21 um square, north row R0, south row MX
SRAMs        16 x ``fakeregfile_64x64``, two over each tile, in a north and a
             south strip
utilization  52.07% after routing (run 22)
cells        30,102 at the top, 266,246 with the tiles (runs 9 and 22)
===========  ================================================================

1.2 Pin map
-----------

The signal pins are on the west and south edges only. Each pin is 0.024 um wide
and reaches 0.24 um into the die from its edge. The positions below are pin
centres computed from ``flow/corr_top/pins.tcl`` and the kit's M4 and M5
track grids. The abstract LEF of the release gives the drawn shapes. The
edges are given in the following table.

===========  =====  ========  ====  =======================
edge         layer  pitch     pins  centres
===========  =====  ========  ====  =======================
west         M4     0.576 um  264   y from 54.780 to 206.268
south        M5     0.48 um   163   x from 2.412 to 80.172
north, east  -      -         0     -
===========  =====  ========  ====  =======================

On the west edge each lane's valid bit comes first and its 32 time bits
follow in bit order, lane 0 at the south. Lane i starts at
y = 54.780 + 19.008 i um, as the following table gives.

====  =============  =====================================
lane  ``tag_valid``  ``tag_time[32i]`` to ``[32i+31]``
====  =============  =====================================
0     54.780         55.356 to 73.212
1     73.788         74.364 to 92.220
2     92.796         93.372 to 111.228
3     111.804        112.380 to 130.236
4     130.812        131.388 to 149.244
5     149.820        150.396 to 168.252
6     168.828        169.404 to 187.260
7     187.836        188.412 to 206.268
====  =============  =====================================

The south edge holds the groups of the following table from west to east,
each bus in bit order from bit 0.

===============  ====  =================
group            bits  x (um)
===============  ====  =================
``clk``          1     2.412
``rst_n``        1     2.892
``scan_en``      1     3.372
``scan_in``      9     3.852 to 7.692
``scan_out``     9     8.172 to 12.012
``dma_ready``    1     12.492
``dma_valid``    1     12.972
``dma_last``     1     13.452
``dma_data``     64    13.932 to 44.172
``reg_req``      1     44.652
``reg_we``       1     45.132
``reg_addr``     6     45.612 to 48.012
``reg_wdata``    32    48.492 to 63.372
``reg_ack``      1     63.852
``reg_rdata``    32    64.332 to 79.212
``cfg_rst_n``    1     79.692
``cfg_clk``      1     80.172
===============  ====  =================

2 Layers
========

Sign-off holds the signal and clock nets of the top to M7 and below and the
supply to M9, and its routing check passed in the top sign-off of run 22.
The layers are used
as given in the following table.

======  ==============================================  ==================
layer   use in the block                                use by the chip
======  ==============================================  ==================
M1      cell rails, cell-internal wiring                none over the core
M2      cell rails every 0.54 um, signals               none over the core
M3      signals                                         none over the core
M4      signals, west pins                              pins only
M5      signals, south pins, supply straps              pins only
M6      signals, clock trunk, supply straps             none over the core
M7      signals, clock trunk, supply straps             none over the core
M8      supply mesh, horizontal                         none
M9      supply mesh, vertical, supply pins              supply only
======  ==============================================  ==================

The tiles use M1 to M6 alone. The abstract LEF blocks M1 to M7 over the
whole core, so the chip's router reaches the pins from outside the die edge.
M8 and M9 carry no signals in the block and leave gaps of only 1 um between
straps, so the chip routes nothing over the outline.

3 Power
=======

3.1 Supply mesh
---------------

Each M8 and M9 strap is 2.0 um wide. A VSS strap and a VDD strap 1.0 um
apart form a pair, and the pairs repeat every 6.0 um from the core edge. The
strap centres computed from ``flow/corr_top/pdn.tcl`` are given in the
following table, with k = 0, 1, 2 and so on.

=====  ==========  ============================  ============================
layer  direction   VSS centres                   VDD centres
=====  ==========  ============================  ============================
M9     vertical    x = 5.16 + 6k, to 515.16      x = 8.16 + 6k, to 518.16
M8     horizontal  y = 5.16 + 6k                 y = 8.16 + 6k
=====  ==========  ============================  ============================

The M9 centres agree with the feed points that the floorplan of run 22
wrote. In the final DEF of run 22, M8 holds 43 VSS straps from y = 5.16 to
257.16 um and 42 VDD straps from y = 8.16 to 254.16 um, so the northmost
strap is VSS at y = 257.16 um.

3.2 Feed points
---------------

The block is fed from a checkerboard of bumps on M9, centred on the die. Each
bump connects to the three M9 straps of its net under its pad, at four points
4 um apart on each strap. The array is given in the following table.

=====================  ===================================================
item                   value
=====================  ===================================================
bump array             7 rows x 13 columns, 40 um pitch, 16 um pads
bump centres           x = 21.09 + 40c (c = 0 to 12),
                       y = 10.545 + 40r (r = 0 to 6)
net of a bump          VDD where r + c is even, VSS where it is odd
bumps                  46 VDD, 45 VSS, the south-west bump VDD
feed points            552 VDD, 540 VSS, 12 a bump
points of one bump     each strap centre at y - 6, y - 2, y + 2 and y + 6
=====================  ===================================================

Sign-off's IR analysis fed the grid at these points, which
``signoff/corr_top.power.toml`` lists. The chip must supply each net at these
bumps, because the drop figures below hold for this feeding. The drop in the
bumps, the package and the chip's grid is not part of them.

3.3 IR drop
-----------

The static drop is at most 2% per rail in total, shared as 0.4% in the tile
and 1.6% at the top (design specification, section 7). The drops of the two
levels add, so the block's figure is their sum. The figures of sign-off's ir
check are given in the following table.

=====  =====  =====  =====  ============
level  limit  VDD    VSS    run
=====  =====  =====  =====  ============
tile   0.4%   0.31%  0.29%  tile run 9
top    1.6%   1.40%  1.38%  run 22
block  2.0%   1.71%  1.67%  runs 9 and 22
=====  =====  =====  =====  ============

The top's figure was judged with each SRAM at 8.33 mW (section 10). In run
22 the tile's check gave 0.306% on VDD and 0.293% on VSS, the same as tile
run 9, and the top's gave 1.400% and 1.383%.

3.4 Power
---------

Sign-off's power check of the testbench's workload at TT gave the figures of
the following table.

================================  =======  ==========
level                             power    run
================================  =======  ==========
tile                              8.40 mW  tile run 9
top, with tiles and SRAMs         211 mW   run 22
================================  =======  ==========

The top's figure takes each tile at 8.39 mW, the figure of the tile's own
sign-off in run 22, and each SRAM at 8.33 mW.

4 Clocks
========

``clk`` enters at the south-west corner, at x = 2.412 um on M5, which faces
the chip's clock generator and TDCs. ``cfg_clk`` is the last south pin, at
x = 80.172 um. The two clocks are asynchronous and need no phase relation.
The clock pins were timed with a ``BUFx2_ASAP7_75t_L`` driving each, as
the other inputs were.

4.1 Arrival for the chip
------------------------

The chip needs one arrival for each clock, at each corner. It is the point
to which the chip's clock tree balances the block's clock pin, and it is
also the reference of the port budgets of section 5. It is the clock
arrival at the reference register that the hand-off SDC of that corner
names with ``-reference_pin``, midway between the register's early and late
arrival under the 5% derates. The sign-off helper picks the register
nearest the mean arrival of all registers of the clock, so the figure is
that mean to within a fraction of a picosecond. The writing session's
report, ``build/LEVEL/reports/handoff_sdc_MODE_CORNER.txt``, gives it with
the early and late arrivals.

The figures of ``corr_top`` are given in the following table, from the
hand-off SDC files of mode ``func`` that ``make handoff`` wrote on run 22's
final top database. They equal sign-off's mean arrivals in the top sign-off
of run 22 to 0.1 ps.

===========  ==========  ==========  ==========  ==========  ==========
clock        SS          TT          FF          SS early    SS late
===========  ==========  ==========  ==========  ==========  ==========
``clk``      445.4 ps    342.9 ps    284.6 ps    408.8 ps    482.0 ps
``cfg_clk``  114.3 ps    83.5 ps     66.3 ps     105.5 ps    123.2 ps
===========  ==========  ==========  ==========  ==========  ==========

The reference registers at SS are
``g_tile[0].u_bank.g_half[1].stored_data[41]`` for ``clk`` and
``u_reg_port.reg_rdata[21]`` for ``cfg_clk``. At TT and FF they
are other flip-flops, which the header of each file names. The tile's
figures, from its hand-off SDC on the tile of run 22, are 185.2 ps at SS,
135.7 ps at TT and 108.2 ps at FF for ``clk``, equal to sign-off's mean of
the same run to 0.1 ps.

The tile's reference register at SS is
``u_lag_array.g_port[7].g_partner[2].u_group.count[23]$_DFF_P_``. At TT and
FF it is another flip-flop, which the header of each file names.

4.2 Insertion delay and skew
----------------------------

The flat clock report (``make clock-report``) holds the clock trees to the
specification's limits of 595 ps insertion delay and 100 ps skew. It gives
the late arrival at every flip-flop of the top and the tiles and at the SRAM
clock pins, counted from the clock edge at the driving buffer, as in the
following table (run 22). The
earliest arrival is the latest less the spread. At SS it is that of the SRAM
clock pins.

=========  ==========  ==========  ==========  ==========
figure     SS          TT          FF          limit
=========  ==========  ==========  ==========  ==========
latest     511.5 ps    398.9 ps    343.5 ps    595 ps
earliest   427.9 ps    330.5 ps    270.7 ps    -
spread     83.6 ps     68.4 ps     72.9 ps     100 ps
=========  ==========  ==========  ==========  ==========

``cfg_clk`` reaches only the 74 flip-flops of scan chain 8 (section 8), and
the report gives its late arrivals as 121.3 to 125.3 ps at SS, 87.9 to
91.7 ps at TT and 69.2 to 73.3 ps at FF (run 22).

These late arrivals carry the late derate and the late slews on every cell
and net of the tree, so they lie above the midway arrivals of section 4.1 by
half the difference between late and early. The ``cfg_clk`` arrivals of
run 22 over its 74 flip-flops are given in the following table. The late
range is the clock report's, and the early range is that of the hand-off's
writing session on run 22's top. The mean of the midway arrivals is
sign-off's mean, 3 to 11 ps below the late range.

=======  ================  ================  ==================
corner   late              early             mean of midway
=======  ================  ================  ==================
SS       121.3 to 125.3    104.0 to 107.4    114.3
TT       87.9 to 91.7      75.8 to 78.9      83.6
FF       69.2 to 73.3      59.9 to 63.2      66.3
=======  ================  ================  ==================

The clock report's
figures serve the limits only. The chip's tree and the port budgets use the
figures of section 4.1.

5 Port timing
=============

The port budgets count from the clock arrival at the reference register of
section 4.1, not from the clock pin. Each hand-off SDC names that register
with ``-reference_pin``. Sign-off's clocks check held each register on a
port path within 5% of its clock's period of the mean arrival, at all three
corners (top sign-off of run 22). The budgets therefore hold as stated when the chip's
registers on these paths are clocked with the arrival of section 4.1.

Each input was timed with a ``BUFx2_ASAP7_75t_L`` driving it and each output
with a load of 4 fF. The chip's drivers must be at least as strong and its
loads no larger. The budgets of mode ``func`` are given in the following
table as delays outside the block.

======================================================  =======  ============  ============
ports                                                   clock    input delay   output delay
======================================================  =======  ============  ============
``tag_valid``, ``tag_time``                             clk      0 to 380 ps   -
``dma_ready``                                           clk      0 to 425 ps   -
``dma_valid``, ``dma_data``, ``dma_last``               clk      -             0 to 425 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``    cfg_clk  0 to 5 ns     -
``reg_ack``, ``reg_rdata``                              cfg_clk  -             0 to 5 ns
``scan_in[7:0]``, ``scan_out[7:0]``                     clk      0 to 425 ps   0 to 425 ps
``scan_in[8]``, ``scan_out[8]``                         cfg_clk  0 to 5 ns     0 to 5 ns
``rst_n``, ``cfg_rst_n``                                none     asynchronous  -
``scan_en``                                             none     held at 0     -
======================================================  =======  ============  ============

An input delay of 0 to 380 ps means that the chip's data must change no
earlier than the reference edge and be stable 380 ps after it. An output
delay of 0 to 425 ps leaves the chip 425 ps of the period for its path to its
capturing register, setup included, and asks for no hold margin beyond 0.
The scan ports carry no traffic in mode ``func`` and keep the budget of
their chain's clock.

Mode ``shift`` runs both clocks at 10 ns and holds ``scan_en`` at 1. The
tag, readout and register ports keep the budgets of mode ``func``, and each
scan port takes 0 to 5 ns on its chain's clock.

Run 22 met these budgets. In mode ``func`` its top sign-off gave a worst
setup slack of +39.5 ps at SS and worst hold slacks of +7.6 ps at SS and
+8.5 ps at FF, and the slack check passed in both modes at SS and FF.

6 Resets
========

The resets are specified in the interface specification, section 7. The
figures that the chip's reset logic needs are given in the following table.

===================  ===============================  ===============================
item                 ``rst_n``                        ``cfg_rst_n``
===================  ===============================  ===============================
domain               compute, ``clk``, sampled on     register port, ``cfg_clk``
                     ``cfg_clk`` first
assertion            asynchronous, active low         asynchronous, active low
minimum low time     40 ns, four ``cfg_clk`` cycles   40 ns, four ``cfg_clk`` cycles
in reset from        the 4th rising ``clk`` edge      the 3rd rising ``cfg_clk``
                     after ``cfg_clk`` edge 2 after   edge after the fall
                     the fall; the register port is
                     closed from ``cfg_clk`` edge 3
after release        CLEAR phase of 128 cycles,       requests are accepted from
                     then IDLE from ``clk`` edge 132  ``cfg_clk`` edge 3
                     after ``cfg_clk`` edge 2;
                     requests are accepted from
                     ``cfg_clk`` edge 5
clears               the frame, status, drop          configuration registers, a
                     counters, a held start, an       held start, an armed capture
                     armed capture
keeps                configuration registers, a       status, drop counters, slot
                     waiting register access          counter, a frame in progress
===================  ===============================  ===============================

Both clocks must run while a reset is held, because each reset acts through
synchronisers in both domains and the flip-flops reset synchronously (design
specification, section 3.2). No order is required. Either reset can be
asserted alone at any time, and both together return every register to its
reset value. After ``rst_n`` the slot counter restarts and must be aligned
again, and after ``cfg_rst_n`` the configuration must be written again
(section 7).

7 Software sequence
===================

A frame is run as follows.

1. After reset, wait until ``STATUS.PHASE`` reads IDLE.
2. Arm ``CTRL.CAPTURE`` and read ``TAG_DELTA`` once bit 31 is set. Repeat
   over enough tags to include one of the TDC's shortest latency, and write
   to ``SLOT_ADJUST`` the captured bits 23:0 that lie furthest ahead modulo
   2^24. Tags of that latency then arrive with lateness 0, and tags up to
   three slots later are kept.
3. Write ``ENABLE``, ``FRAME_LEN`` and ``OFFSET_0`` to ``OFFSET_7``.
4. Write ``CTRL.START``.
5. Read the 1,024 beats from the ``dma_`` port. ``FRAME_S0`` gives the frame's
   first slot on the TDC time base, and ``DROP_0`` to ``DROP_7`` the tags that
   were not counted.

``SLOT_ADJUST`` acts only in the IDLE and CLEAR phases, so step 2 comes
before the start.

8 Scan
======

Scan is full. Every flip-flop of the block is on one of nine chains, and each
chain stays within one clock domain. The chains are given in the following
table, with the lengths that the scan shift simulation of run 22
reported.

======  =================  =========  ==================================  ==============
chain   ports              clock      contents                            length
======  =================  =========  ==================================  ==============
0 to 7  ``scan_in[r]``,    clk        about 725 top flip-flops, then the  4,154 to 4,158
        ``scan_out[r]``               two chains of tile ``g_tile[r]``
8       ``scan_in[8]``,    cfg_clk    the 74 ``cfg_clk`` flip-flops       74
        ``scan_out[8]``
all     -                  -          scan flip-flops, with no other      33,328
                                      flip-flop or latch
======  =================  =========  ==================================  ==============

Each tile holds two chains of 1,715 flip-flops (tile run 9). The scan shift
simulation of run 22 measured each chain's length and the polarity at its
``scan_out``, as the following table gives. A chain is inverted when the
bit shifted out is the complement of the bit shifted in, since ASAP7's scan
flip-flop has only an inverted output. The tester must expect the values
so.

=====  ======  =========
chain  length  scan_out
=====  ======  =========
0      4,157   inverted
1      4,158   in phase
2      4,157   inverted
3      4,154   in phase
4      4,157   inverted
5      4,157   inverted
6      4,157   inverted
7      4,157   inverted
8      74      in phase
=====  ======  =========

``scan_en`` is one pin for all chains and drives the test enable of each
clock gate. Mode ``shift`` holds it at 1 and shifts both clocks at 100 MHz.
No path from ``scan_en`` is timed in either mode, so it should change only
while both clocks are stopped. The shift simulation flushed a pattern
through all nine chains of the final top netlist with the routed tile
netlist and passed (run 22).

9 Hand-off views
================

``make handoff`` writes the hand-off SDC files, copies them with the built
views of both levels into ``build/handoff/`` and reads each one back. It
collects only what the flow has built and starts no flow stage. The folder
holds the files of the following table for each level (``LEVEL`` is
``corr_tile`` or ``corr_top``), 15 a level and 30 in all.

==================  =================================================  ===================
folder              files                                              stage
==================  =================================================  ===================
``LEVEL/gds``       ``LEVEL.gds``                                      6_gds
``LEVEL/lef``       ``LEVEL.lef``, abstract                            abstract
``LEVEL/lib``       ``LEVEL_slow.lib``, ``_typical``, ``_fast``        timing_model_CORNER
``LEVEL/netlist``   ``LEVEL.v``, final netlist                         6_final
``LEVEL/spef``      ``LEVEL_slow.spef``, ``_typical``, ``_fast``       6_final
``LEVEL/sdc``       ``LEVEL_MODE_CORNER.sdc``, 2 modes at 3 corners    write_sdc
==================  =================================================  ===================

Each SDC serves one mode at one corner, as its name says, and is read with
that corner's Liberty and SPEF. The chip times mode ``func`` with the
``func`` files and the scan shift with the ``shift`` files. Each file was
written by OpenROAD's ``write_sdc`` from the final database with its
corner's SPEF and the clock tree built, after the flow's SDC of the mode had
been read as sign-off reads it. It therefore holds every constraint as
resolved values: propagated clocks, the uncertainty, derates, drivers and
loads, the crossing bounds and the port budgets, each budget with the
clock pin of its reference register (``-reference_pin``). It reads no other
file. The reference register is chosen at each corner, which is why the
files are per corner. Its header gives the level, mode, corner, release,
commit and the command that wrote it, the reference register of each clock
with its arrival, and the summary of ``check_setup`` in the writing session.

In mode ``shift`` the SDC holds ``scan_en`` at 1. The kit's clock gates
(``ICGx*``) carry the condition ``(ENA) + (!ENA * SE)`` on their clock arcs,
and with ``SE`` held by case analysis OpenSTA then passes no clock through
them, so the registers behind the gates (576 in each tile) would have no
clock. The writing and reading sessions of the hand-off, like sign-off's,
therefore read a copy of the kit's sequential Liberty without that
condition, written at run time by ``flow/scripts/clock_gate_liberty.tcl``.
A chip that times mode ``shift`` with the kit's Liberty must do the same.

``MANIFEST`` has one CSV row a file with its path, stage, sha256, release
number, commit, SRAM flag and use. The commit is the one the files were
built at, with ``-dirty`` when the checkout had changes. The SRAM column
reads ``typical-only`` for each Liberty view of a level that places the
SRAM. The use column says what the chip reads the file for, for an SDC its
mode and corner with the SPEF and Liberty to read it with.

The read checks open each GDS in KLayout, each LEF in OpenROAD and each
Liberty view in OpenSTA. For each mode and corner, a timing session in
OpenSTA then reads the collected netlist, SPEF, Liberty and the hand-off SDC
alone. It fails on a ``source`` line or a path in the SDC, and on a
``check_setup`` summary other than the header's. Its worst setup and hold
slacks over all path groups must equal sign-off's of the same mode and
corner within 0.5 ps. The target ends with ``HANDOFF PASS`` and the file
count, or with ``HANDOFF FAIL`` and the reads that failed.

Each Liberty view is written in mode ``func`` from the final database with
its corner's SPEF and without port drivers. The corners are given in the
following table.

=======  ===========  ===============  ===================================
corner   Liberty tag  operating point  use
=======  ===========  ===============  ===================================
slow     SS           0.63 V, 100 C    setup and hold
typical  TT           0.70 V, 25 C     power figures
fast     FF           0.77 V, 0 C      hold
=======  ===========  ===============  ===================================

10 Caveats
==========

The SRAM has a typical Liberty view only (0.70 V, 25 C), which serves all
corners. Its delays carry a 10% derate in place of the 5% of the other cells.
Each top timing figure that includes SRAM arcs is therefore an estimate, and
so are all three Liberty views of ``corr_top``. Flat timing of run 22
gave setup +31.2 ps at SS and hold +8.5 ps at FF in mode ``func`` on that
basis.

The platform has no layout for the SRAM. The top GDS holds each SRAM as an
empty cell named ``fakeregfile_64x64``, with the tile's layout merged in. The
chip must provide the SRAM's layout. The DRC and LVS checks of the top
sign-off of run 22 passed with the empty cells, and its DRC covered 287 of the die's 1,431
windows, as sign-off draws them.

Sign-off judges the IR drop with each SRAM at 8.33 mW. It adds the 2.5 mW of
the specification's limits to the 5.83 mW that the SRAM Liberty already gives
from its clock-pin energy and leakage. The specification asks for 2.5 mW in
all, so the top's 1.40% rests on a higher SRAM power than specified. The
211 mW of section 3.4 uses the same 8.33 mW an SRAM. The drop at 2.5 mW an
SRAM has not been measured.

The flow's SDC of each level, in ``constraints/``, sources the sign-off
command's clock-arrival script from ``/opt/signoff/sdc.tcl`` and serves the
flow and sign-off only. The chip reads the hand-off SDC of section 9, which
needs neither that script nor the checkout.

Bits 5:0 of each tag time and bits 31:24 of ``reg_wdata`` are not read
(interface specification, sections 3.2 and 5.2), so the chip may tie them.
