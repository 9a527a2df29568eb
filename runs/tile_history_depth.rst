===================================
Tile trial: choice of history depth
===================================

The history depth D is set once, from the first full synthesis, to bring the
tile nearest its estimate of 28,000 placed cells. The tile was synthesised and
placed at five depths with the same flow (hierarchical synthesis, ABC delay
script, no adder map; scan flops; placement at SS with 5% OCV and 28 ps of
uncertainty, ideal clocks), each in a scratch copy of the repository at 4
threads. The D = 24 row is the main build of that flow.

The results are given in the following table. Cells are counted without taps
and end caps; synthesis counts include the buffers that ABC inserts.

=====  ================  ============  ===========
D      synthesis cells   placed cells  placed WNS
=====  ================  ============  ===========
16     28,124            26,920        +144.5 ps
18     29,537            27,984        +92.0 ps
21     30,990            28,967        +145.1 ps
22     30,990            29,038        +150.5 ps
24     31,683            29,563        +121.7 ps
=====  ================  ============  ===========

Each entry costs about 200 placed cells (from 16 to 24 entries the count
grows by 2,643). The placed count at
D = 18 lies 16 cells from the estimate, so ``HISTORY_DEPTH`` is 18. Lags 0 to
71 can then be reached. Slack does not follow the depth: it moves by up to
50 ps between neighbouring depths, and the worst paths at D = 24 are the dump
multiplexer and the counter clear, not the read multiplexer.

The trials at 16, 18, 21 and 22 ran with an earlier tile SDC that cut
``tile_id`` by a false path; that path does not change the cell count. The
bench passed at D = 18 (``signoff run signoff/corr_top.toml --only bench``,
ten runs, 41 s, ``bench_slots_per_cycle`` = 1).
