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

Tails of the arrivals (runs ``skew-trim-sta1`` to ``skew-trim-sta9``)
----------------------------------------------------------------------

The skew of a region is its latest sink arrival less its earliest, so only
the tails count. On the frozen design's extraction at ss (the ECO stage's
view, whose arrivals sit about 0.5 ns later than the own check's), the
leaves of each region spread as follows; a leaf is the set of sinks of one
driver:

.. code-block:: none

   tile0 2981 sinks, 8.017 to 8.737 (own check's view), 0.5/5/50/95/99.5 percentiles 8.067 8.100 8.323 8.605 8.714
   tile1 3041 sinks, 8.066 to 8.754,                                               8.103 8.163 8.313 8.530 8.658

About 30 to 200 leaves per region lie outside the best window of 0.46 ns, so
a trim of the tails moves a few hundred leaves by 0.1 to 0.3 ns each, where
run ``leaf-balance-sta`` moved 1,310 towards one target. The trim
(flow/eco_skew.tcl, run timing-only by flow/experiments/skew_trim) grew in
the runs below, each on build/final2 with its extraction, target 0.46 ns;
the figures are the ECO stage's view at ss (func, ``scan_en`` = 0). The
runs before ``skew-trim-sta7`` used earlier forms of the experiment's
script, which the committed one replaces.

========================  ==========================================  ======  ========  ========  =====  =====  =====  =====  =====
Run                       Trim                                        Moves   Setup     Hold      Tile0  Tile1  Tile2  Tile3  West
========================  ==========================================  ======  ========  ========  =====  =====  =====  =====  =====
(final2, before)          -                                           -       +0.010    +0.051    0.713  0.658  0.716  0.698  0.668
skew-trim-sta0            window, one resize per leaf; stopped on a   -       -         -         -      -      -      -      -
                          script error at the first kept move
skew-trim-sta1            window (fewest leaves outside), setup       401     +0.009    +0.051    0.701  0.611  0.583  0.551  0.668
                          floor 0, hold floor 0.05 ns
skew-trim-sta2            the same, setup floor -0.10 ns              404     -0.099    +0.051    0.701  0.611  0.583  0.551  0.668
skew-trim-sta3a           far loads, first rule (every load, every    -       -         -         -      -      -      0.938  -
                          tree net): 27 moves, some onto delay
                          stages; stopped
skew-trim-sta3            far loads (3) and window                    399     +0.003    +0.052    0.688  0.611  0.583  0.551  0.654
skew-trim-sta4            the same, hold floor -0.10 ns               429     +0.003    +0.001    0.581  0.612  0.569  0.440  0.654
skew-trim-sta5            the same, setup floor -0.10 ns              432     -0.099    +0.001    0.581  0.612  0.444  0.440  0.654
skew-trim-sta6            far loads, dummy loads (6), window by span  330     -0.099    +0.001    0.549  0.532  0.444  0.438  0.610
skew-trim-sta7            as sta6, then latest leaves onto earlier    355     -0.099    +0.001    0.444  0.532  0.444  0.438  0.524
                          sibling nets, in two rounds
========================  ==========================================  ======  ========  ========  =====  =====  =====  =====  =====

Two runs were stopped because a later form replaced them before they ended
(one with dummy loads and the first window, one with a single round of
latest leaves).

The tails that stay are bounded by leaves that no single resize reaches. In
tile 1, for example (run ``skew-trim-sta7``, the ECO stage's view):

.. code-block:: none

   skew: bound tile1 8.668 clkbuf_leaf_76_clk_trunk_3_2_net_0_regs stages {} pure 0 on clknet_4_6__leaf_clk_trunk_3_2_net_0_regs
   skew: bound tile1 9.191 clk_branch_buffer_60 stages {} pure 1 on clknet_leaf_17_clk_trunk_3_3_net_0_regs
   skew: bound tile1 9.199 clk_gate_copy_852 stages {clkdlybuf4s25_1 clkdlybuf4s50_1} pure 1 on clk_leaf_delay_1423_net

Trim in the ECO stage (run ``skew-trim-pass1``, build/final3)
-------------------------------------------------------------

The trim of run ``skew-trim-sta7`` runs in the ECO stage under
``ECO_SKEW_TRIM`` = 1, before the sizing rounds, as a third pass on the
frozen design (``make build/final3/final.gds``; the second pass's options
and the trim, target 0.46 ns, setup and hold floors -0.10 ns). The leaf
delay step that follows the sizing rounds keeps every region within the
target or its value before. The stage made the same moves as the trial
(3 far loads, 6 dummy loads, 3 late leaves, 343 window moves):

=====================================  ==================
Step (ECO stage, judged)               skew-trim-pass1
=====================================  ==================
Trim                                   893 s; setup -0.136 ns, hold -0.053 ns
                                       after the kept nets' extraction
Sizing rounds                          two, -0.108 ns
Leaf delay step                        3 stages, +0.025 ns
Hold repair                            +0.051 ns
Changed nets, new nets                 716, 24
Route                                  790 s, 0 violations; antenna round
                                       2 nets, then 0
ECO stage in all                       3,274 s
Extracted, ss / ff                     setup +0.032 ns, hold +0.045 ns
=====================================  ==================

The own clock check (``make check-clock`` on build/final3, its own
extraction) then read:

=====================================  ==============  ==============
Figure at ss (own clock check)         eco-stages2     skew-trim-pass1
=====================================  ==============  ==============
Tile 0                                 0.720 ns        0.784 ns
Tile 1                                 0.688 ns        0.571 ns
Tile 2                                 0.666 ns        0.459 ns
Tile 3                                 0.734 ns        0.481 ns
West block                             0.675 ns        0.763 ns
East end                               0.069 ns        0.070 ns
Across ``clk``                         0.782 ns        0.785 ns
tt and ff                              met             met
=====================================  ==============  ==============

Tiles 2 and 3 meet the target; tile 1 improved, and tile 0 and the west block
got worse. Their new minimum (7.913 ns) lies on the children of
``clknet_4_15__leaf_clk_trunk_3_1_net_0_regs``: the trim moved four of that
net's ten leaf buffers to its sibling ``clknet_4_14`` (one far load and
three late leaves), each judged with the two nets estimated from placement,
and once routed the net that was left came out far lighter than estimated,
so its remaining leaves arrived 0.1 to 0.3 ns earlier than judged. The ECO
stage's own extraction of the result reads the same (tile 0 0.813 ns, west
block 0.788 ns). A resize keeps its nets and their extraction and is judged
exactly; a reconnection is not.
