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

Tails of the arrivals (runs ``skew-trim-sta0`` to ``skew-trim-sta9``)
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
skew-trim-sta8            as sta7, and earliest leaves onto later     355     -0.099    +0.001    0.444  0.532  0.444  0.438  0.524
                          sibling nets (one such move, in tile 3;
                          not kept)
========================  ==========================================  ======  ========  ========  =====  =====  =====  =====  =====

Run ``skew-trim-sta9``, the trim of sta7 on build/final3 (below), was
stopped once it began to move the leaves of tap 3_1 back between the nets
that pass 1 had moved them across.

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

The stage's log and report of this run were overwritten when a later pass was
started by mistake on the same folder before its inputs were dated correctly
(the pass was stopped before it wrote anything else, and build/final3's
database, netlist, extraction and GDS are those of the run). The figures
above were read from them before. The trim's own lines are reproduced by the
timing-only trial ``skew-trim-repro`` (the committed trim with reconnection,
on build/final2): its far-load, dummy-load, late-leaf, window and round lines
are identical to the stage's.

Resizing only, on the third pass's result (runs ``skew-trim-pass2a`` to ``skew-trim-pass2``)
---------------------------------------------------------------------------------------------

A fourth pass (``make build/final4/final.gds``) runs the trim again on
build/final3 with its extraction, resizing only (``ECO_SKEW_TRIM`` =
resize), since the stage judges a resize exactly and a reconnection on an
estimate, and with a 0.43 ns target, since the own check read up to 39 ps
more skew in a region than the stage's view (tile 1: 0.571 against 0.532
ns). The stage's view of build/final3 before the trim:

.. code-block:: none

   skew: before: setup 0.0318 ns, tns 0.0000 ns, hold 0.0446 ns; skew east 0.118, tile0 0.813, tile1 0.532, tile2 0.514, tile3 0.466, west 0.788

In the first try (run ``skew-trim-pass2a``) the bounding leaves were judged by
the region's skew, as the dummy loads are. Tile 0's and the west block's
earliest leaves are the five remaining children of
``clknet_4_15__leaf_clk_trunk_3_1_net_0_regs``, which arrive together, so
slowing any one of them left the region's minimum where it was, and no trial
was kept (tile 0 0.752 ns, west block 0.727 ns after three dummy loads and 16
window moves). The pass was stopped in its sizing rounds. A bounding leaf's
trial is now judged by that leaf's own bound, and a leaf that no resize moves
is passed over for the next.

The second try (run ``skew-trim-pass2b``) slowed three of the five early
children of tap 3_1's net with ``clkbuf_1`` and took tile 0 from 0.752 to
0.571 ns:

.. code-block:: none

   skew: bound leaf early tile0 clkbuf_leaf_42_clk_trunk_3_1_net_0_regs clkbuf_leaf_42_clk_trunk_3_1_net_0_regs clkbuf_8 to clkbuf_1: 0.337 ns, skew 0.747 to 0.571, setup 0.0318, hold 0.0469

It then moved one early leaf of tap 3_2 so far that it became the latest, and
back again as a late bound, over and over, while the region stayed at 0.571
ns. It was stopped in its trim. A trial must now leave the leaf 5 ps inside
the region's other end, and a leaf moves one way only (run
``skew-trim-pass2``).

Run ``skew-trim-pass2`` made 4 dummy loads and 337 bounding-leaf resizes in
two rounds (2,144 s), and the window step found nothing left to move:

=====================================  ==================  ==================
Figure, stage's view at ss             build/final3        after the trim
=====================================  ==================  ==================
Tile 0                                 0.813 ns            0.571 ns
Tile 1                                 0.532 ns            0.489 ns
Tile 2                                 0.514 ns            0.449 ns
Tile 3                                 0.466 ns            0.431 ns
West block                             0.788 ns            0.568 ns
Setup / TNS                            +0.032 / 0 ns       -0.099 / -0.396 ns
Hold                                   +0.045 ns           +0.004 ns
=====================================  ==================  ==================

The sizing round and the leaf delay step (3 stages, within the skew limits)
brought setup back only to -0.057 ns (TNS -0.094 ns) in the judged view, and
the hold repair hold to +0.050 ns. Tile 0 and the west block stay bounded at
the top by the leaves that pass 1 moved to ``clknet_4_14`` of tap 3_1 and
by stage-less leaves of tap 3_1, all ``clkbuf_8`` already, with no dummy load
left to shrink above them; a drive-8 buffer cannot be made faster, and a
net's load can only be changed by moving pins, which the stage judges on
estimates. With setup failing and three regions over the target in its own
view, the pass was stopped after legalization, before routing.

What stands
-----------

The trim is recorded as the fifth attempt on rows ``clock_skew`` and
``clock_skew_eco``, and is not taken: the frozen design stays build/final2
(run ``eco-stages2``), and builds build/final3 and build/final4 remain
experiments (``make build/final3/final.gds``, ``make build/final4/final.gds``).
What the attempts show is that the leaves that bound the regions hang,
without delay stages, on local nets whose delay a resize cannot change, and
that the stage's view of a moved pin is an estimate. Closing the target needs
the local trees rebalanced where their wiring is known, which means the
clock tree stage judged on global-route parasitics and a new route of the
design, followed by its ECO passes and the kit ECO again.
