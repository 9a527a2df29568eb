==========================
Algieba-CORR design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading of the plan and the
requirements added four cases (S1 to S4), and a fault found in the reset
handshake after release 1.0 added S5. Each finding is listed in the
following table with the fix that the design carries and the bench run or
flow run that covers it. Bench runs are named as in the testbench's run list
(``test=NAME``).

=====  ==============================================================  ========  ====================================================================  ==============================================
id     failing case                                                    severity  fix                                                                   covered by
=====  ==============================================================  ========  ====================================================================  ==============================================
R1     At a depth of 24 an offset of 31 reads the word from 7 slots    serious   Offsets are clamped to D - 1 on write, read back clamped, and         test=offsets
       ago, so lags 124 to 127 report lags 28 to 31                              ``DEPTH`` reports D
R2     A hit in the last slot reaches its counter one edge after the   serious   The tile delays the dump controls by its own count pipeline, and the  test=edges, test=random
       first flush dump reads it                                                 flush starts one slot after the last word
R3     ``rst_n`` alone clears one end of a handshake, so the other     serious   Each synchronised reset is carried into the other domain and clears   test=resets, test=reset_sweep
       end sees a request nobody made                                            that end of every handshake
R4     A configuration copied at frame start crosses two               serious   Every write reaches the compute-domain register before it is          test=config
       synchronisers, so the first 30 slots use old settings                     acknowledged; the sequencer copies it at the start
R5     The outline was 5 um too short for its own stack, and the       serious   SRAMs flush with the core edges, central channel of 8 um or less,     top floorplan run,
       taller outline fell below 52%                                             outline derived from the stack in the floorplan script                scripts/check_floorplan_top.py
R6     "Current and previous slot" gives negative lags or misses       minor     The partner word read in cycle t meets the reference bins of slots    test=edges (lag 1 and 3 across a slot
       pairs with b + s of 4 or more                                             t and t + 1                                                           boundary)
R7     The readout wait counted from the sequencer, so the first read  minor     The readout starts on a matched-delay flag from the bank write        test=edges (frame lengths 1 to 191)
       could precede the last write                                              stages
R8     The platform's SRAM model ORs each write into the old word      minor     The project's own model with a plain masked write and unknown data    test=edges (back-to-back frames); gate-level
                                                                                 on a same-address read and write                                      runs: sign-off gatesim (run 14)             
R9     A throughput figure from the design's own counters is 1.0 by    minor     The figure is computed from lag-0 counts at the ports over the        test=workload
       construction                                                              cycles that the bench saw
R10    Tags near the frame edges were judged by arrival phase          minor     Each tag is judged by its slot number                                 test=edges
R11    Outputs kept moving for the synchroniser latency after a raw    minor     The interface specification states the reset-entry latency, and the   test=resets
       reset fell                                                                bench checks from that edge on
S1     After a reset of one domain the registers and a shadow copy     serious   The configuration is held once, in the compute domain, and reset      test=resets (frames after each reset alone)
       disagree, and the next frame silently uses the other values               only by the register-domain reset
S2     A register access interrupted by ``rst_n`` is never             serious   An access pending at ``rst_n`` is performed in full after the reset   test=reset_access, test=reset_sweep
       acknowledged, which hangs a four-phase host                               and acknowledged once
S3     Software cannot find the slot counter's offset to the TDC       serious   ``CTRL.CAPTURE`` records the next tag's slot difference in            test=timebase
       after ``rst_n``                                                           ``TAG_DELTA``; ``SLOT_ADJUST`` applies it
S4     The frame's first slot S0 depends on the synchroniser phase     minor     ``FRAME_S0`` reports S0 until the next start; the reference model     every run (the model takes S0 from
       and is unknown to the user and the model                                  takes it from there                                                   ``FRAME_S0``)
S5     An access performed just before ``rst_n`` took effect was       serious   ``rst_n`` is sampled on ``cfg_clk`` first, and the register port      test=reset_access, test=reset_sweep
       acknowledged after the compute domain had entered reset, and              closes at the next edge, before the compute domain enters reset.
       the reset wiped its START, capture arm, slot adjustment or                An access not yet acknowledged is sent again once the port opens
       read value
=====  ==============================================================  ========  ====================================================================  ==============================================

2 Risks without a fault
=======================

Clock insertion was estimated at 500 to 575 ps at SS against the 595 ps
limit, so the trunk is designed and measured early. The first built trunk
and register tree gave 549.7 ps and 78.4 ps of skew at SS with placement
parasitics (run 10); the extracted figure waits for the routed top. The stock platform's
10 um macro halo does not fit the 29 um SRAM strips, so the flow sets its own
halos.

Finding R8 at gate level: sign-off's gatesim passed on the final netlist of
run 14, started from three random states and from all ones. Whether its
random start reaches the array of the SRAM model was not checked.
