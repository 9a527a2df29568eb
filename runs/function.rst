=====================================
Function: bench, coverage and mutants
=====================================

The bench runs, coverage and mutants were run by sign-off on both levels
with the RTL at D = 18 (``signoff run signoff/corr_top.toml --only
lock,design,bench,coverage,mutants`` and the same for ``corr_tile``, whose
bench is the top's with the tile at ``dut.g_tile[0].u_tile``).

1 Results
=========

The results are given in the following table.

=========  ===========================================================
check      result
=========  ===========================================================
bench      all ten runs pass; 29 s of simulation; slots_per_cycle 1.0
coverage   top: 99.6% of lines, 99.0% of branches
mutants    passed at both levels, with the survivors below
=========  ===========================================================

The two lines that no run reaches are the saturation arm of the bank's add
(a counter cannot reach 2^32 - 1 within one frame of fewer than 2^24 slots)
and the default arm of the sequencer's phase case.

2 Surviving mutants
===================

Each survivor is listed with what a test would need to catch it.

=======  =================================================================  =====================================================================
level    mutant                                                             why the top-level bench cannot see it
=======  =================================================================  =====================================================================
top      ``u_reg_file.request_new`` inverted as the load condition of       The request bus is held from before the toggle leaves ``cfg_clk``
         the access address                                                 until the acknowledge, so loading it on every other cycle takes the
                                                                            same value. No sequence at the ports tells the two apart.
tile     ``in_valid`` stuck at 1 out of reset                               The top drives zero words whenever ``bcast_valid`` is low, so the
                                                                            tile's own gating of invalid words is not exercised. Only a bench
                                                                            of the tile alone, driving words with the valid bit low, catches it.
tile     ``dump_stage_valid`` reset to 1                                    One spurious dump in the first cycle after reset falls inside the
                                                                            clearing pass, whose dumps the banks discard.
tile     write pointer reset to 16 instead of 0                             The history is circular, so its starting entry cannot be seen.
=======  =================================================================  =====================================================================

A bench of the tile alone (``tb/corr_tile_tb.sv``, run by sign-off as an
extra bench of ``corr_tile``) was then written from the tile's contract in
the design specification. It drives random words with the valid bit low and
resets in mid-traffic. With it, a second mutant run of the tile
(``signoff run signoff/corr_tile.toml --only design,bench,coverage,mutants``)
caught all but the write pointer's reset value, whose single-bit changes stay
inside the circular buffer and change no output. That run read::

    PASS  mutants      2 of 2 items passed, 226 s
            note: survivor 107 (control): rtl/tile/corr_history.sv:30: bit 4 of a constant inverted in 'write_pointer <= '0;'

The tile bench does not check ``dump_index`` and ``dump_count`` while
``dump_valid`` is low, nor scan, and it was seen to fail on a copy of the tile
without the valid gate of the effective word (7,606 errors in one run).

3 Exact CLEAR and acknowledge figures
=====================================

The interface specification now gives the CLEAR phase as exactly 128 clk
cycles (edges 4 to 131 after ``rst_n`` rises, IDLE from edge 132) and the
acknowledge as the third ``cfg_clk`` edge after the edge that took the
request. The top bench, which is also the main bench of ``corr_tile``,
checks both. Every completed access must raise ``reg_ack`` at exactly that
edge, a start held through the reset must act at edge 132 (run
``release``). A STATUS read acknowledged before edge 132 must read CLEAR,
and one taken after edge 131 must not. The tile bench alone sees neither figure, because CLEAR
belongs to the top's sequencer and the register port to the top.

Each figure was seen to fail by one in each direction, on scratch copies of
the bench package with one constant changed. The lines were::

    MISMATCH power-up and reset values: read of DEPTH acknowledged at cfg_clk edge 3 after the first edge after the request, expected 2
    MISMATCH first start after rst_n: start waiting through the reset acted at edge 132 after rst_n rose, expected 131

with ``expected 4`` and ``expected 133`` for the other direction. The STATUS
rule alone cannot resolve one cycle, since a read's window spans about 32
clk edges, so only run ``release`` catches a CLEAR phase one cycle short or
long. The workload run passed with the constant at 127 and at 129.

With the checks in, the eleven bench runs passed in sign-off at both levels
(``--only bench,coverage,mutants``). The results are given in the following
table.

=========  ======================================  ======================================
check      corr_top                                corr_tile
=========  ======================================  ======================================
bench      15 of 15 items                          13 of 13 items
coverage   3 of 3 items                            3 of 3 items, 100% lines and branches
mutants    30 of 30 and 19 of 20, survivor 94      30 of 30 and 19 of 20, survivor 107
           (``u_reg_file.request_new``), 485 s     (``write_pointer <= '0``), 215 s
=========  ======================================  ======================================

The survivors are those of section 2.

4 Register accesses cut by rst_n
================================

The register port now closes before the compute domain enters reset
(interface specification, section 7.1). Run ``reset_access`` lets ``rst_n``
fall at 61 offsets 1 ns apart, from before the request is taken to after
``reg_ack`` rises, around each of 427 accesses: ``CTRL.START``,
``CTRL.CAPTURE``, ``SLOT_ADJUST`` and reads of ``STATUS``, ``DROP_c``,
``FRAME_S0`` and ``TAG_DELTA``. The pulses are 40 ns, and every fourth one is
50 to 160 ns. Each access must be acknowledged once and never while the
compute domain is in reset. One acknowledged before the domain entered reset
must not be repeated. Any other must be performed after the port opens: a
start acts at clk edge 132 and its frame is read out, a capture takes the
next tag, an adjustment moves the slot counter by its value, and a read
returns the value after the reset. The monitor of acknowledges in reset now
runs from the clk edge at which the domain is in reset until the port opens,
for every pulse length, and run ``reset_sweep`` interrupts starts, captures
and reads as well as an ``ENABLE`` write.

On the RTL of the parent commit of the change, with the new bench, five runs
failed (``offsets``, ``resets``, ``release``, ``reset_sweep``,
``reset_access``). The monitor fired 17 times in ``reset_access`` and twice
in ``reset_sweep``, reads returned the value from before the reset, and
starts, a capture and adjustments were lost. Two of the lines, folded
here, were as follows. The second is a lost adjustment. Since the old RTL's
reset latency differs from the new figures, every adjustment in that run is
also off by a few slots::

    MISMATCH rst_n at each of 61 offsets in a read of STATUS: read of STATUS with rst_n falling 8.7 ns
      from the edge that takes it gives 0x00000010, expected 0x00000005
    MISMATCH rst_n at each of 61 offsets in a slot adjustment: SLOT_ADJUST of 0x4f9e18 with rst_n falling
      8.7 ns from the edge that takes it moved the slot counter by 0xfffff7

Two faults put into a scratch copy at the block's ports were caught as well:
a block that sees ``rst_n`` one ``cfg_clk`` cycle early, and one that
repeats an access acknowledged before the reset.

The CI run of commit ``3da0f31`` (``make ci THREADS=8``, 1,025 s) gave the
results of the following table for the twelve top runs.

=========  ======================================  ======================================
check      corr_top                                corr_tile
=========  ======================================  ======================================
bench      16 of 16 items, 36 s                    13 of 13 items, 30 s
coverage   99.6% of lines, 99.0% of branches       100% of lines and branches
mutants    30 of 30 and 19 of 20, survivor 94      30 of 30 and 19 of 20, survivor 107
           (``u_reg_file.request_new``), 354 s     (``write_pointer <= '0``), 107 s
=========  ======================================  ======================================

The survivors are those of section 2.
