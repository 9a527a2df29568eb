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
=================================  ===============================================  ==============================================

One weakness is known. With the reset of ``reg_ack`` removed, the four-state
simulation still passes, because Icarus takes the else branch of an ``if`` on
an unknown condition, and that branch clears ``reg_ack`` while ``reg_req`` is
low. The unconnected-supply guard of the flow has not been seen to fail.
