=================================
Algieba-CORR integration notes
=================================

1 Hand-off views
================

The block is delivered as one hard macro, ``corr_top``, with the eight
``corr_tile`` instances and the sixteen ``fakeregfile_64x64`` SRAMs inside it.
The Makefile builds the views in the following table from a clean checkout.

==============  ===============================================  ===============
view            file                                             make target
==============  ===============================================  ===============
netlist         build/views/corr_top.v, corr_tile.v              views
layout          build/views/corr_top.gds, corr_tile.gds          views
abstract        build/views/corr_top.lef, corr_tile.lef          views
timing models   build/views/corr_top_{SS,FF,TT}.lib, tile alike  views
parasitics      build/views/corr_top_{SS,FF}.spef                views
constraints     constraints/corr_top_func.sdc, _shift.sdc        (committed)
==============  ===============================================  ===============

The SRAM macro has no GDS in the platform and stays a black box in the
layout. Timing that rests on its typical-only Liberty view carries a 10%
derate and is an estimate.

2 Placement in the chip
=======================

``clk`` enters at the south-west corner of the macro, next to the chip's
clock generator and TDCs. The ``tag_`` pins are on the west edge, so the TDC
front-end should abut that edge. The ``dma_``, ``reg_``, reset, scan and
``cfg_clk`` pins are on the south edge. Signals use M1 to M7 and the supply is
fed from M9 bumps over the macro; M8 and M9 inside the outline belong to the
macro's grid.

3 Clocks and resets
===================

``clk`` (943 ps) and ``cfg_clk`` (10 ns) are asynchronous and need no phase
relation. Both resets may be asserted asynchronously and must be held low for
at least 40 ns. Either reset may be used alone; the interface specification,
section 7, gives what each does. After ``rst_n`` the slot counter must be
aligned to the TDC time base again with ``CTRL.CAPTURE`` and
``SLOT_ADJUST``.

4 Interface timing
==================

The port budgets that the macro was closed against are given in the
following table. The chip's own logic must meet the complementary budget.

=================  ========  ===========================================
ports              clock     delay outside the macro
=================  ========  ===========================================
``tag_`` inputs    clk       at most 380 ps after the clock edge
``dma_`` inputs    clk       at most 425 ps
``dma_`` outputs   clk       at most 425 ps of the next cycle
``reg_`` ports     cfg_clk   at most 5 ns
=================  ========  ===========================================

``scan_en`` must be held at 0 in functional operation. Scan shift runs at
100 MHz on both clocks; chains 0 to 7 are on ``clk`` and chain 8 on
``cfg_clk``.

5 Software sequence
===================

A frame is run as follows.

1. After reset, wait until ``STATUS.PHASE`` reads IDLE.
2. Arm ``CTRL.CAPTURE``, let the TDC deliver one tag, read ``TAG_DELTA`` and
   write its value to ``SLOT_ADJUST``.
3. Write ``ENABLE``, ``FRAME_LEN`` and ``OFFSET_0`` to ``OFFSET_7``.
4. Write ``CTRL.START``.
5. Read the 1,024 beats from the ``dma_`` port. ``FRAME_S0`` gives the frame's
   first slot on the TDC time base, and ``DROP_0`` to ``DROP_7`` the tags that
   were not counted.
