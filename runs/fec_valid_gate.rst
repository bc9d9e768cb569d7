.. ===========================================================================
.. fec_valid_gate.rst : the FEC output gate that missed setup
.. ===========================================================================

=====================================
FEC Output Gate on clk_core
=====================================

The first top RTL held the dividers while ``rst_n`` was low, so clk_h
stopped and the FEC output registers kept their last word through reset.
To make ``fec_valid`` and ``fec_sof`` fall on the first edge of reset, they
were ANDed with a clk_core register. Synthesis timing of that RTL showed
the clk_core launch against the 0.9 ns clk_h output budget at -385 ps,
because a path from clk_core to a clk_h port has one clk_core period.

The gate was removed. The reset sequencer now keeps the dividers running
while ``rst_n`` is low, with the domain resets asserted from E + 3, so the
clk_h reset itself clears the outputs on the first clk_h edge from E + 4.
This also resets every divided domain after power-up, which a held
divider could not. The minimum ``rst_n`` pulse became 8 clk_core cycles.
The bench run for a reset in mid-traffic covers the new behaviour.
