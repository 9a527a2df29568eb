====================================
Algieba-CORR interface specification
====================================

1 Overview
==========

Algieba-CORR takes time tags from eight single-photon detector channels,
bins them into one 32-bit slot word per ``clk`` cycle and correlates every
ordered channel pair, self pairs included, over 32 lags a pair. At the end of
each frame the 64-pair by 32-lag cube of 32-bit counters is streamed out on
the ``dma_`` port. A request/acknowledge register port on its own clock
(``cfg_clk``) sets the lag offsets, the frame length and the channel enables,
and reports status.

This document states everything that can be observed at the ports. It is the
reference for the testbench and for the reference model. Internal structure is
described in the design specification.

1.1 Terms
---------

The following terms are used throughout.

================  =============================================================
term              meaning
================  =============================================================
edge              a rising edge of ``clk`` (or of ``cfg_clk`` where stated)
slot              one ``clk`` cycle of the detector time base, 256 time units
bin               a quarter of a slot, 64 time units
slot number       bits 31:8 of a tag time, 24 bits, counted modulo 2^24
σ(c)              the slot number that the block assigns to edge c
frame             the slots S0 to S0 + N - 1 that one cube covers
D                 the history depth, ``HISTORY_DEPTH``, read from ``DEPTH``
================  =============================================================

2 Ports
=======

2.1 Port list
-------------

The block has the following ports. All are active high unless the name ends
in ``_n``. Every functional input except the two resets is sampled on the
rising edge of its clock.

=============  =====  =====  ========  ==================================================
port           dir    width  clock     description
=============  =====  =====  ========  ==================================================
clk            in     1      -         compute clock, 943 ps
rst_n          in     1      async     compute domain reset, active low
cfg_clk        in     1      -         register port clock, 10 ns, asynchronous to clk
cfg_rst_n      in     1      async     register domain reset, active low
tag_valid      in     8      clk       lane i carries a tag in this cycle
tag_time       in     256    clk       lane i tag time at [32i+31:32i], 1/256-slot units
dma_valid      out    1      clk       readout beat valid
dma_ready      in     1      clk       readout sink ready
dma_data       out    64     clk       readout beat
dma_last       out    1      clk       last beat of the cube
reg_req        in     1      cfg_clk   register access request (four-phase)
reg_we         in     1      cfg_clk   1 for a write, 0 for a read
reg_addr       in     6      cfg_clk   register word address
reg_wdata      in     32     cfg_clk   write data
reg_ack        out    1      cfg_clk   register access acknowledge
reg_rdata      out    32     cfg_clk   read data, valid while reg_ack is high after a read
scan_en        in     1      -         scan shift enable, 0 in functional operation
scan_in        in     9      -         scan chain inputs
scan_out       out    9      -         scan chain outputs
=============  =====  =====  ========  ==================================================

Lane i is detector channel i. ``scan_en`` must be held at 0 in functional
operation. Scan chains 0 to 7 are clocked by ``clk``, chain 8 by ``cfg_clk``.

The figures of this specification hold at these two periods. The block is not
specified at others.

3 Tag input and binning
=======================

3.1 Slot numbers
----------------

The block keeps a 24-bit slot counter. It assigns to each ``clk`` edge c a
slot number σ(c), with σ(c + 1) = σ(c) + 1 modulo 2^24. The counter restarts
when the compute domain leaves reset. Its value at a given ``clk`` edge after
the release (section 7.1) is not specified, but is the same after every
reset. Software aligns it to the TDC time base with the ``CTRL.CAPTURE``
command and the ``SLOT_ADJUST`` register (section 6.4).

3.2 Tag judgement
-----------------

A tag on lane i sampled at edge c with ``tag_valid[i]`` high has slot number
s = ``tag_time[32i+31:32i+8]`` and bin b = ``tag_time[32i+7:32i+6]``. Bits 5:0
are ignored, so binning is by truncation. Its lateness is
d = σ(c) - s, taken as a signed 24-bit number.

The tag is judged by the following rules, in order.

1. If channel i is disabled in the current frame configuration, the tag is
   ignored. It is neither accepted nor counted.
2. If d < 0 (the tag is for a slot beyond the window) or d > 3 (the slot has
   closed), the tag is dropped.
3. If s is outside the current frame (section 4.1), the tag is dropped. This
   includes every tag that arrives while no frame is active.
4. Otherwise the tag is accepted. It sets the hit of channel i in bin b of
   slot s.

A hit is one bit. Two accepted tags for the same channel, slot and bin give
one hit, and the second is not counted as dropped. Tags on different lanes
in the same cycle are judged independently.

Each dropped tag increments the drop counter of its channel (section 6.5).
Tags are judged by slot number alone, whatever phase the frame sequencer is
in when they arrive.

4 Frames
========

4.1 Frame definition
--------------------

A frame is started by the ``CTRL.START`` command. It acts when the sequencer
is idle. If the sequencer is busy, the start is held (one deep; a second start
while one is held is merged with it) and acts when the sequencer next becomes
idle. At the edge c_s at which the start acts:

* the frame's first slot is S0 = σ(c_s) + 1, reported in ``FRAME_S0``;
* the frame length N, the channel enables and the eight lag offsets are
  copied from the registers into the frame configuration, which stays fixed
  until the next start;
* the drop counters are cleared. Tags sampled at edges with σ(c) ≥ S0 are
  counted towards the new frame.

The frame covers slots S0 to S0 + N - 1. Register writes made after c_s act
on the next frame only. Because every write is acknowledged only after it has
reached the compute domain, a start issued after the acknowledge of a write
always uses the written value.

4.2 Phases
----------

The sequencer passes through the phases in the following table. The phase is
read from ``STATUS.PHASE``.

=====  ========  ==============================================================
code   phase     activity
=====  ========  ==============================================================
0      IDLE      no frame; all tags are dropped
1      COUNT     the frame's slot words are correlated, one per cycle
2      FLUSH     the last counts are dumped into the cube
3      SETTLE    waiting for the last cube writes
4      READOUT   the cube is streamed on the ``dma_`` port
5      CLEAR     clearing pass of 128 cycles after a compute-domain reset
=====  ========  ==============================================================

After READOUT the sequencer returns to IDLE and ``STATUS.FRAMES`` increments.
The sequencer is IDLE, and ``FRAMES`` has incremented, from the ``clk`` edge
after the one at which the last beat is transferred. A held start acts at the
edge after that. The COUNT phase lasts from the start until the frame's last slot word has
been correlated. The slot words themselves are correlated at one per cycle,
with no stall, so a frame of N slots takes N cycles of correlation. From the
edge at which the start acts to the edge at which ``dma_valid`` rises with the
first beat takes N + 4 cycles for the slots to close, plus at most 100 cycles.

4.3 Correlation
---------------

Within a frame, bin k (k = 0 to 4N - 1) is bin k mod 4 of slot S0 + k div 4.
Let hit_c(k) be 1 if channel c has a hit in bin k. Bins outside the frame
(k < 0 or k ≥ 4N) have no hits.

Read port g (g = 0 to 7) has the offset o_g of the frame configuration and
covers the four lags L = 4·o_g + s for sub-lag s = 0 to 3. For reference
channel r, partner channel p, read port g and sub-lag s, the cube counter is

    C(r, p, g, s) = Σ over k of hit_r(k) · hit_p(k - L),   L = 4·o_g + s,

the number of bin pairs, both inside the frame, in which channel r has a hit
in bin k and channel p has a hit in bin k - L. Self pairs (r = p) are
included. With an offset of zero, lag 0 of a self pair counts the hits of that
channel in the frame.

Every counter is a saturating 32-bit count. A frame has fewer than 2^24 slots,
so no counter can exceed 4 · (2^24 - 1) and saturation is not reached within
one frame. Every counter of the cube is written in every frame: nothing
survives from an earlier frame or from power-up.

4.4 Cube readout
----------------

After the frame's last count has reached the cube, the cube is streamed as
1,024 beats of 64 bits. Beat n (n = 0 to 1023) carries

* reference channel r = n div 128,
* group i = (n div 2) mod 64, with read port g = i div 8 and partner
  p = i mod 8,
* half h = n mod 2,

and ``dma_data[31:0]`` = C(r, p, g, 2h), ``dma_data[63:32]`` = C(r, p, g, 2h + 1).
``dma_last`` is high on beat 1023 only.

A beat is transferred at an edge at which ``dma_valid`` and ``dma_ready`` are
both high. Once ``dma_valid`` is high it stays high, with ``dma_data`` and
``dma_last`` unchanged, until the beat is transferred. ``dma_valid`` may rise
whether or not ``dma_ready`` is high. With ``dma_ready`` held high the block
delivers one beat per cycle after the first. From the first beat until the
last is transferred, ``dma_valid`` stays high. Outside READOUT ``dma_valid``
is low.

5 Register port
===============

5.1 Protocol
------------

The register port is a four-phase handshake on ``cfg_clk``.

1. With ``reg_ack`` low, the host drives ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` and raises ``reg_req``. It holds all four stable until
   ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the first ``cfg_clk`` edge at which
   ``reg_req`` is low. The host may then start the next access.

Every access passes to the compute domain and is performed there before it is
acknowledged. A read returns the value that the register holds at one ``clk``
edge after the ``cfg_clk`` edge that took the request and before the one at
which ``reg_ack`` rises. A request is taken at the first ``cfg_clk`` edge at which
``reg_req`` is high, ``reg_ack`` is low and the register port is open
(section 7.1). ``reg_ack`` rises at the third ``cfg_clk`` edge after the one
that took the request, so a host that samples it on ``cfg_clk`` sees it high
at the fourth. This holds for reads and writes, in every phase, at the nominal
clocks. While the register port is closed, accesses wait (sections 7.1 and
7.2).
Accesses are performed one at a time and in order.

5.2 Register map
----------------

The registers are 32 bits wide at word addresses 0x00 to 0x3F. The following
table lists them. Bits not listed read 0 and ignore writes. Addresses not
listed read 0 and ignore writes, and are acknowledged like any other.

========  ===========  ====  ============  ======================================================
address   name         type  reset         fields
========  ===========  ====  ============  ======================================================
0x00      CTRL         W     -             bit 0 START, bit 1 CAPTURE; reads 0
0x01      STATUS       R     0             bits 2:0 PHASE, bit 3 START_HELD, bit 4 CAPTURE_ARMED,
                                           bits 31:16 FRAMES
0x02      ENABLE       RW    0x0000_00FF   bits 7:0 channel enables, bit i for channel i
0x03      FRAME_LEN    RW    0x0000_0400   bits 23:0 N, the frame length in slots
0x04      SLOT_ADJUST  W     -             bits 23:0 added to the slot counter; reads 0
0x05      DEPTH        R     D             bits 5:0 the history depth D
0x06      FRAME_S0     R     0             bits 23:0 S0 of the current or last frame
0x07      FRAME_SLOTS  R     0             bits 23:0 slot words correlated in the current or last frame
0x08      TAG_DELTA    R     0             bits 23:0 captured slot difference, bit 31 VALID
0x10+g    OFFSET_g     RW    g             bits 4:0 lag offset o_g of read port g (g = 0 to 7)
0x18+c    DROP_c       R     0             bits 15:0 dropped tags of channel c (c = 0 to 7)
========  ===========  ====  ============  ======================================================

The reset column gives the value after the reset that clears the register
(section 7).

6 Register behaviour
====================

6.1 CTRL
--------

Writing 1 to ``START`` requests a frame (section 4.1). Writing 1 to
``CAPTURE`` arms the tag capture (section 6.4). Both may be written in one
access. Writing 0 to either bit has no effect.

6.2 ENABLE, FRAME_LEN and OFFSET_g
----------------------------------

These registers hold the configuration for the next frame. A write to
``FRAME_LEN`` of 0 stores 1. A write to ``OFFSET_g`` of a value above D - 1
stores D - 1, and reads back as D - 1. Offsets from 0 to D - 1 select lags
0 to 4D - 1 without aliasing. Two read ports may have the same offset, and
then report the same counts.

6.3 STATUS, FRAME_S0 and FRAME_SLOTS
------------------------------------

``PHASE`` is the sequencer phase (section 4.2). ``START_HELD`` is 1 while a
start waits for the sequencer. ``CAPTURE_ARMED`` is 1 from a ``CAPTURE``
command until a tag is captured. ``FRAMES`` counts completed readouts, modulo
2^16.

``FRAME_S0`` is loaded with S0 at the edge at which a start acts and holds it
until the next start. ``FRAME_SLOTS`` is cleared at a start and counts the
frame's slot words as they are correlated, so it reads N once the frame has
left the COUNT phase.

6.4 Time base alignment
-----------------------

A write to ``CTRL.CAPTURE`` arms the capture. The next tag with
``tag_valid[i]`` high on any lane, enabled or not, is captured: its slot
number s and the edge c at which it was sampled give
``TAG_DELTA`` = s - σ(c) modulo 2^24, and ``VALID`` is set. If several lanes
carry a tag at that edge, the lowest lane is captured. ``VALID`` is cleared
when the capture is armed again. Bits 23:0 keep the last captured value until
the next capture.

A write to ``SLOT_ADJUST`` of value a adds a to the slot counter, modulo 2^24,
at the edge at which the write is performed: σ(c) for every later edge is a
greater than it would have been. Writing the captured ``TAG_DELTA`` therefore
makes a tag with the same latency arrive with lateness 0. The adjustment is
applied only when no frame is in progress (phases IDLE and CLEAR). A write in
any other phase is acknowledged and has no effect.

6.5 DROP_c
----------

``DROP_c`` counts the tags of channel c dropped by the rules of section 3.2,
from the edge after the one at which the last frame started, and saturates at 0xFFFF. It
keeps counting after the frame ends (between frames every tag on an enabled
channel is dropped) until the next start clears it. The channel enables that
apply are those of the current frame configuration; after a compute-domain
reset they are all enabled until the next start.

7 Resets
========

7.1 Reset lengths and latency
-----------------------------

Both resets may be asserted asynchronously and must be deasserted for good.
Each must be held low for at least 40 ns (four ``cfg_clk`` cycles). This
covers each domain's own reset synchroniser, the synchroniser that carries it
into the other domain and the handshakes that it clears.

A reset acts after its synchronisers. ``rst_n`` is sampled on ``cfg_clk``
first, and the compute domain takes its reset from there. Counting edge 1 as
the first rising ``cfg_clk`` edge after ``rst_n`` falls, the register port is
closed from ``cfg_clk`` edge 3, and the compute domain is in reset from the
fourth rising ``clk`` edge after ``cfg_clk`` edge 2. At the nominal clocks that
``clk`` edge comes before ``cfg_clk`` edge 3, so ``reg_ack`` never rises
while the compute domain is in reset. An access whose ``reg_ack`` is due at
``cfg_clk`` edge 1 or 2 (section 5.1) is acknowledged there and is not
repeated. An access that is not acknowledged by edge 2 is abandoned at edge 3
and sent again when the port opens. From the third rising ``cfg_clk`` edge after
``cfg_rst_n`` falls, the register port is in reset. Until then outputs may
still change as in normal operation.

The release passes through the same synchronisers, and edges are counted from
it as from the assertion, edge 1 being the first rising edge of the clock
after the reset rises. In this specification ``clk`` edges that are counted
from an ``rst_n`` edge are counted from ``cfg_clk`` edge 2 after it, ``clk``
edge 1 being the first rising ``clk`` edge after that ``cfg_clk`` edge. The
compute domain runs from ``clk`` edge 4 after ``rst_n`` rises. The register
port opens at ``cfg_clk`` edge 5 after ``rst_n`` rises, once it has seen the
end of the compute domain's reset, and at ``cfg_clk`` edge 3 after
``cfg_rst_n`` rises.

The following table gives the first edge at which each port acts after a
release.

=========  =======================  ==================================================================
release    port                     first edge that acts
=========  =======================  ==================================================================
rst_n      ``tag_valid``            clk edge 4. A tag sampled there is judged, and with no frame it is
                                    dropped and counted. A tag sampled at edge 3 is ignored.
rst_n      ``CTRL.START``           clk edge 132, the first edge after the CLEAR phase, which runs
                                    from edge 4 to edge 131
rst_n      ``reg_req``              ``cfg_clk`` edge 5
rst_n      ``dma_valid``            low until the readout of a frame started at edge 132 or later,
                                    at least N + 4 cycles after its start (section 4.2)
cfg_rst_n  ``reg_req``              ``cfg_clk`` edge 3
cfg_rst_n  tags, start, readout     not affected (section 7.3)
both       ``reg_req``              the later of the two ``reg_req`` figures above
both       tags, start, readout     as for ``rst_n`` alone
=========  =======================  ==================================================================

A request raised before its first edge waits and is taken at that edge. Its
``reg_ack`` rises at the third ``cfg_clk`` edge after the one that took it.
A start that reaches the compute domain during the CLEAR phase is held and
acts at edge 132. A start written before the register port opens acts at
edge 132 too, since at the nominal clocks its access is performed by clk
edge 40, inside the CLEAR phase.

The figures hold for a release that meets the recovery time of the
synchroniser's first flop at edge 1. A release inside that window may be
seen one edge later, and every figure that counts from it then moves by one
edge. In the same way, a ``clk`` edge within the setup window after
``cfg_clk`` edge 2 may miss the synchroniser's output, and every ``clk`` edge
counted from it then moves by one.

7.2 rst_n alone
---------------

While the compute domain is in reset:

* the current frame is abandoned; its cube is not delivered and ``dma_last``
  of the interrupted readout never appears;
* ``dma_valid`` is low and tags are ignored;
* ``STATUS``, ``FRAME_S0``, ``FRAME_SLOTS``, ``TAG_DELTA``, the drop counters,
  a held start and an armed capture are cleared;
* ``ENABLE``, ``FRAME_LEN`` and ``OFFSET_g`` keep their values;
* register accesses are not acknowledged.

After the compute domain leaves reset it runs the CLEAR phase for 128 cycles,
from clk edge 4 to edge 131 after ``rst_n`` rises, and is IDLE from edge 132
(section 7.1). The slot counter restarts, so software must align
it again. An access that was waiting, or that was in progress when the reset
arrived, is performed in full after the CLEAR phase has started and is
acknowledged once. A write is then stored, a read returns the value after the
reset, and a start acts when CLEAR has finished. An access whose ``reg_ack`` rose before the compute domain entered reset
(section 7.1) is not repeated.

7.3 cfg_rst_n alone
-------------------

While the register domain is in reset, ``reg_ack`` is low and requests are
ignored. The register domain's reset also reaches the compute domain, where
it returns ``ENABLE``, ``FRAME_LEN`` and ``OFFSET_g`` to their reset values,
drops a held start and disarms the capture. An access in progress is not
acknowledged. It may already have been performed.
A frame in progress completes with the configuration that it copied at its
start, including its readout. Status registers, drop counters and the slot
counter are not affected.

7.4 Both resets
---------------

With both resets asserted every register takes its reset value. The block
comes out of reset idle after the CLEAR phase.

8 Outcomes where requests meet
==============================

The following table gives the outcome wherever two requests can meet on one
register, resource or slot.

================================================  =============================================================
case                                              outcome
================================================  =============================================================
register write during a frame                     stored at once; used from the next start on
write acknowledged, then start                    the frame uses the written value
start while the sequencer is busy                 held, acts when IDLE; a second start merges with it
start and capture in one write                    both act; the capture takes the next tag
SLOT_ADJUST during a frame                        acknowledged, no effect
SLOT_ADJUST as a held start acts                  applied, with S0 taken after it, if performed up to the start
                                                  edge; otherwise no effect
offset above D - 1                                stored and read back as D - 1
two read ports with one offset                    both report the same counts
two tags for one channel, slot and bin            one hit; neither is counted as dropped
tag for a slot that has closed (d > 3)            dropped and counted
tag for a slot beyond the window (d < 0)          dropped and counted
tag outside the frame, or between frames          dropped and counted
tag on a disabled channel                         ignored, not counted
tags on several lanes in one cycle                each judged on its own
capture with tags on several lanes                the lowest lane is captured
dma_ready low during readout                      the stream waits; no beat is lost or repeated
rst_n during a register access                    acknowledged before the compute domain is in reset and not
                                                  repeated, or else performed after the reset and acknowledged
                                                  once (section 7.1)
cfg_rst_n during a register access                no acknowledge; the access may already have been performed
rst_n during a frame or readout                   frame abandoned, dma_valid low
cfg_rst_n during a frame                          frame completes with its own configuration
counter reaching 2^32 - 1                         holds at 2^32 - 1 (cannot happen within one frame)
drop counter reaching 0xFFFF                      holds at 0xFFFF until the next start
================================================  =============================================================
