========================
Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately bad input,
made in a scratch copy under the build folder and not kept. The results are
given in the following table.

=================================  ===============================================  ==============================================
check                              bad input                                        outcome
=================================  ===============================================  ==============================================
scripts/check_floorplan.tcl        tile settings with ``dump_valid`` on the south   exit 1, two failures reported
                                   edge and the top layer set to M7
scripts/check_floorplan.tcl        placed tile with one pin moved to another edge   exit 1
scripts/check_floorplan_top.py     placed top with tile 4 turned R0 and one MY      exit 1, both faults reported
                                   SRAM turned R0
scripts/check_floorplan_top.py     a tag pin moved south; M9 removed from the       exit 1 each
                                   grid; ``clk`` moved from the corner
tests/xcheck/run.sh                RTL copy without the reset of ``dma_valid``      ``XCHECK FAIL dma_valid is x at 6601 ps``
tests/xcheck/run.sh                ``iverilog`` missing from PATH                   ``XCHECK FAIL iverilog not found``, exit 1
tests/scan/run.sh                  tile netlist with one scan input tied to 0       ``chain 0  SCAN FAIL input pattern not seen at
                                                                                    the output in 3730 cycles``, exit 1
tests/scan/run.sh                  tile netlist with one flop skipped by the chain  ``SCAN FAIL chains hold 3429 of 3430 scan
                                                                                    flops``, exit 1
tile flow, constraint guard        an SDC naming a port that does not exist         the placement stage stopped
tests/scan/run.sh (top-scan)       placed top netlist with tile 3's second chain    ``chain 3  SCAN FAIL input pattern not seen at
                                   input tied low (``top_chain_broken.sed``)        the output in 33626 cycles``, ``SCAN FAIL 1
                                                                                    errors``, exit 1
scripts/check_floorplan.tcl        placed tile with one flop's SE moved from the    ``FAIL: scan flop in_dump_index\[0\]$_DFF_P_
                                   buffered scan enable to its D net                has SE off scan_en``, exit 1
=================================  ===============================================  ==============================================

With the reset of ``reg_ack`` removed, the four-state simulation of the RTL
still passes, because Icarus takes the else branch of an ``if`` on an unknown
condition, and that branch clears ``reg_ack`` while ``reg_req`` is low. The
same testbench therefore also runs on the synthesized top and tile netlists
with the platform's cell models (``tests/xcheck/run.sh --netlist``, ``make
xcheck-netlist``, about 70 s), which carry the unknown through. It was seen
failing on the bad inputs of the following table, made in a scratch folder;
the first is kept as ``tests/cases/xcheck/reg_ack_no_reset.sed`` with its
generator ``make_case.sh``.

=================================  ===============================================  ==============================================
check                              bad input                                        outcome
=================================  ===============================================  ==============================================
tests/xcheck/run.sh --netlist      top netlist synthesized from an RTL copy         ``XCHECK FAIL reg_ack is x at 30000 ps``,
                                   without the reset of ``reg_ack``                 exit 1
tests/xcheck/run.sh --netlist      tile netlist cut off at line 40000               ``XCHECK FAIL compile``, exit 1
tests/xcheck/run.sh --netlist      tile netlist naming a cell that has no model     ``XCHECK FAIL compile``, exit 1
tests/xcheck/run.sh --netlist      top netlist that calls ``$finish`` at time 0     ``XCHECK FAIL simulation ended without a
                                                                                    verdict``, exit 1
tests/xcheck/run.sh --netlist      tile netlist given in place of the top           ``XCHECK FAIL no module corr_top in ...``,
                                                                                    exit 1
tests/xcheck/run.sh --netlist      ``FLOW_HOME`` unset                              ``XCHECK FAIL FLOW_HOME not set``, exit 1
make handoff                       tile Liberty, SPEF, LEF and GDS each cut in      each read fails, for example ``READ FAIL
                                   half (``tests/cases/handoff/make_cases.sh``)     session read_spef ...: Error: 1670 ...
                                                                                    syntax error``, ``READ FAIL gds ...:
                                                                                    Unexpected end-of-file``
make handoff                       tile SPEF cut at a net boundary                  ``9394 driven nets without parasitics``
make handoff                       one tile Liberty view removed                    ``HANDOFF FAIL missing:
                                                                                    build/corr_tile/views/corr_tile_fast.lib``
make ci                            a target list with one target that does not      ``ci: 1 of 2 targets passed``, ``ci: failed:
                                   exist (``CI_TARGETS="xcheck no-such-target"``)   no-such-target``, exit 2
=================================  ===============================================  ==============================================

The netlist run fails on the missing ``reg_ack`` reset by one cycle of
margin: at the third ``cfg_clk`` edge the flop samples ``finish_access``
while ``busy`` and the synchronised compute reset are still unknown. One
edge later they are known, and the gates clear ``reg_ack`` too, so a change
of the reset latency could hide the case again. Either run still misses a
missing reset whose flop is overwritten before the check arms, or that
reaches no checked output, since the testbench watches ports only, and it
asserts both resets together from power-up only. The SRAM model stays
behavioural, so an ``if`` on an unknown inside it is still taken as false.
The unconnected-supply guard of the flow has not been seen to fail.

Flat timing, clock and cell checks
==================================

``make flat-timing``, ``make clock-report`` and ``make cell-report`` read the
final views of both levels. With ``CHECK_STAGE=tile`` they read the tile's
final views alone, against the tile's own constraints, and with
``CHECK_STAGE=placed`` the placed top with the final tile, without parasitics
and with ideal clocks. The top has no final views yet, so the flat checks have
run only in those two forms. The tile alone gave the figures in the following
table, which match the tile flow's own final report (setup +58.3 ps and hold
+29.3 ps at SS in mode ``func``).

=========  ============  ===========  =================  ==============  ==========
corner     setup (ps)    hold (ps)    worst read port    insertion max   spread
=========  ============  ===========  =================  ==============  ==========
slow       +58.3         +29.3        +30.7 ps           210.5 ps        17.8 ps
typical    +255.6        +16.9        +17.5 ps           153.7 ps        14.4 ps
fast       +360.8        +10.2        +10.2 ps           122.1 ps        11.7 ps
=========  ============  ===========  =================  ==============  ==========

Setup and hold are given for mode ``func``. Mode ``shift`` gives the same
hold. The SLVT share of the tile is 0.36% (106 of 29,518 cells) and its
utilization 55.29% after routing.

On the placed top, flat timing linked all eight tiles and reported the 64
read-port groups, and the cell report gave 22,695 top cells (0.01% SLVT) and
51.43% utilization. Hold misses of up to 16.3 ps at the top and an insertion
delay of 4.7 ns were expected there, because the top had no clock tree yet.
With estimated parasitics of both levels on a trial placement of the top, the
tile's part of each net across a tile pin was added to the top's part
(``column_word_valid[0]``: 1.426 fF from the top and 2 x 0.588 fF from the
tiles, 2.602 fF read). That run stopped at the annotation check, because the
scan stitch leaves a net named after each ``scan_out`` port that is no longer
the port's net, and the written netlist then gives the port two drivers. The
placed top's netlist has the same fault (``scan_out[2]`` is driven by a buffer
and assigned from a flop).

Each bad input was made from the tile's final views by
``tests/cases/checks/make_cases.sh`` and kept in ``build/checks/cases``. The
results are given in the following table.

==============  ==================================================  ==============================================
check           bad input                                           outcome
==============  ==================================================  ==============================================
flat-timing     tile netlist with the 22 clock buffers of read      ``FAIL: hold: 305 endpoints violate, WNS
                port 5 made hold buffers (``port_clock.tcl``)       -151.8 ps``, ``FAIL: corr_tile port 5: min
                                                                    slack -131.5 ps to the read-word registers``
clock-report    the same netlist                                    ``FAIL: clk skew 185.6 ps across tiles and top
                                                                    exceeds 100 ps`` at SS and TT, exit 1
flat-timing     tile parasitics cut off halfway                     ``syntax error`` from the SPEF reader, exit 1
flat-timing     tile netlist of one build against the SPEF of the   ``read_spef ...: 19 messages, first: Warning
                next                                                1648 ... instance scan_out_buffer_1:A not
                                                                    found``, exit 1
clock-report    a tile netlist that does not exist                  ``sha256sum: ... No such file or directory``,
                                                                    make stops
cell-report     tile database with every third LVT cell turned      ``FAIL: corr_tile: SLVT share 33.57% exceeds
                SLVT (``slvt_swap.tcl``)                            28%``, exit 1
==============  ==================================================  ==============================================

Flat timing with extracted parasitics of both levels, the flat clock report
across tiles and top, and the cell report of the top's final database have not
run.

The routed top (run 14)
=======================

On the final views of both levels of run 14 (``make flat-timing
clock-report cell-report THREADS=2``, the default ``CHECK_STAGE=final``),
every session gave the following. The flat timing sessions take about
four minutes each at two threads.

========================  ===========  ===========  ==================
flat timing session       setup (ps)   hold (ps)    worst read port
========================  ===========  ===========  ==================
mode func, slow           +32.7        +22.2        +36.0 ps
mode func, typical        +144.0       +14.4        +20.4 ps
mode func, fast           +200.4       +7.8         +11.9 ps
mode shift, slow          +404.0       +22.2        +36.0 ps
mode shift, typical       +524.6       +14.4        +20.4 ps
mode shift, fast          +591.3       +7.8         +11.9 ps
========================  ===========  ===========  ==================

Each of these six printed FLAT TIMING PASS. The read-port column is the
worst slack of a path through any of the eight read ports of any tile
instance.

=========  ================  ===================  =====================
corner     insertion max     skew, tiles and top  verdict
=========  ================  ===================  =====================
slow       512.0 ps          103.0 ps             CLOCK REPORT FAIL
typical    401.5 ps          82.5 ps              CLOCK REPORT PASS
fast       340.4 ps          78.1 ps              CLOCK REPORT PASS
=========  ================  ===================  =====================

The skew at SS misses the 100 ps limit by 3.0 ps. The earliest clock pins
are the SRAMs' (409.0 to 437.0 ps), which the check counts with the
flip-flops; the latest are top flops of the readout at 512.0 ps, and the
tiles' flops lie between 486.7 and 510.3 ps. The miss stays listed in
``signoff/pending`` as an own row.

The cell report passed on run 14: the top holds 28,316 cells (4,508.6 um2
of standard cells and 64,590.0 um2 of tiles and SRAMs) at 51.97%
utilization (52.17% with taps) and 0.96% SLVT; top and tiles together hold
264,460 cells, 0.42% of them SLVT.

The scan shift simulation (``make top-scan``, Verilator) ran on run 14's
final top netlist with the routed tile's netlist and flushed a pattern
through all nine chains: ``corr_top holds 33326 scan flops and 0 non-scan
flops or latches``, chains 0 to 7 of 4,153 to 4,159 flops and chain 8 of 72,
each ``SCAN PASS``.

The routed top (run 16)
=======================

On the final views of run 16 with the tile of run 9 (``make flat-timing
clock-report cell-report top-scan``, the default ``CHECK_STAGE=final``),
every session gave the following.

========================  ===========  ===========  ==================
flat timing session       setup (ps)   hold (ps)    worst read port
========================  ===========  ===========  ==================
mode func, slow           +30.3        +21.7        +36.3 ps
mode func, typical        +141.3       +13.9        +20.6 ps
mode func, fast           +197.5       +2.7         +12.1 ps
mode shift, slow          +399.6       +21.7        +36.3 ps
mode shift, typical       +520.5       +13.9        +20.6 ps
mode shift, fast          +587.5       +2.7         +12.1 ps
========================  ===========  ===========  ==================

Each of these six printed FLAT TIMING PASS.

=========  ================  ===================  =====================
corner     insertion max     skew, tiles and top  verdict
=========  ================  ===================  =====================
slow       515.6 ps          81.2 ps              CLOCK REPORT PASS
typical    406.3 ps          65.7 ps              CLOCK REPORT PASS
fast       345.1 ps          66.0 ps              CLOCK REPORT PASS
=========  ================  ===================  =====================

The earliest clock pins are still the SRAMs' (434.4 to 466.7 ps at SS,
against 409.0 to 437.0 ps in run 14), now that the tree stage delays each
SRAM that leads the tile flops' target by more than 30 ps. The latest are
top flops of the readout at 515.6 ps.

The cell report passed on run 16: the top holds 29,702 cells (4,612.4 um2
of standard cells and 64,590.0 um2 of tiles and SRAMs) at 52.04%
utilization (52.24% with taps) and 0.91% SLVT; top and tiles together hold
265,846 cells, 0.42% of them SLVT. The 1,386 cells more than in run 14 are
mostly hold buffers on the SRAMs' write inputs, whose clocks now come
later.

The scan shift simulation (``make top-scan``, Verilator) ran on run 16's
final top netlist with the routed tile's netlist and flushed a pattern
through all nine chains: ``corr_top holds 33326 scan flops and 0 non-scan
flops or latches``, chains 0 to 7 of 4,153 to 4,159 flops and chain 8 of 72,
each ``SCAN PASS``.
