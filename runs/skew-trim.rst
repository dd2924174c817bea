Skew trim
=========

The own clock check holds the late ``clk`` arrivals at ss of the sinks of each
tile, of the west block and of the east end within 0.5 ns (specification,
section Clock tree). Both signed-off designs miss it (rows ``clock_skew`` and
``clock_skew_eco``). This record covers a correction of the check's sink set
and the fifth attempt on the rows, a trim of the tails of each region's
arrivals on the routed database.

Dummy loads are not sinks (run ``clock-check-dummy-loads``)
------------------------------------------------------------

The tree builder hangs dummy loads on tree nets to slow them: buffers and
inverters named ``clkload*`` whose outputs drive nothing. The frozen design
has 863 of them. The check walks the tree through buffers, inverters and clock
gates and took every other clock pin as a sink, so the ten ``bufinv_8`` dummy
loads, whose family the walk did not know, counted as sinks. One of them,
``clkload484`` on the level-4 branch net of tap 3_4, arrived at 7.881 ns and
set the west block's minimum:

.. code-block:: none

   S clknet_4_7__leaf_clk_trunk_3_4_net_0_regs clkbuf_4_7__f_clk_trunk_3_4_net_0_regs sky130_fd_sc_hd__clkbuf_8 clkload484/A sky130_fd_sc_hd__bufinv_8 7.880829

A dummy load clocks no register, so it has no place in a skew figure. The check
now counts a buffer or inverter whose outputs drive no net as a dummy load,
reports how many (``clk dummy loads``) and leaves them out of the sinks; every
other clock pin is still a sink. Run ``clock-check-dummy-loads`` ran the
corrected check (``make check-clock``) on the extractions that the last own
checks of both designs had made (commit 6988331, runs ``make-rebuild-frozen``
and ``make-rebuild-kit``):

==================================  ================  ================
Figure at ss (own clock check)      as recorded       dummy loads out
==================================  ================  ================
Frozen design, tiles 0 to 3         0.666 to 0.734    0.666 to 0.734
Frozen design, west block           0.864 ns          0.675 ns
Frozen design, across ``clk``       0.918 ns          0.782 ns
ECO'd design, tiles 0 to 3          0.672 to 0.784    0.672 to 0.784
ECO'd design, west block            0.904 ns          0.716 ns
ECO'd design, across ``clk``        0.904 ns          0.806 ns
==================================  ================  ================

The check still fails on both designs, on the skew inside the tiles and the
west block. tt and ff meet both targets as before. The clock part of the
check's self-test (``checks-selftest``: the ``clk`` buffer with the most loads
swapped for ``clkbuf_1``, timed with the good database's extraction) was run
again with the corrected check on the frozen design and failed as it must:

.. code-block:: none

   over   clkbuf_3_0__f_clk_trunk_3_3_net_0_regs/X 3.813, limit 1.500
   check-clock: FAIL
