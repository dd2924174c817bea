Clock stages
============

The setup misses that the sizing rounds of the second ECO pass left (run
``eco-sizing2``: -0.161 ns at ss on 5 endpoints, TNS -0.201 ns) all run
between two leaves of one tile, and the per-tile skew of the own clock check
missed its 0.5 ns target in every tile. This record covers three runs on
that database, each on its extraction at ss and ff: two that only time, and
one second ECO pass that resizes leaf delay stages.

Cause
-----

The worst path of run ``eco-sizing2`` goes from ``candidate[61]`` to
``candidate[37]`` of tile 2's merge engine. Its launch leaf hangs on tap
3_4 and its capture leaf on tap 3_5:

.. code-block:: none

      3    0.035    0.116    0.276    9.005 ^ clkbuf_leaf_102_clk_trunk_3_4_net_0_regs/X (sky130_fd_sc_hd__clkbuf_8)
     16    0.052    0.160    0.280   20.683 ^ clkbuf_leaf_81_clk_trunk_3_5_net_0_regs/X (sky130_fd_sc_hd__clkbuf_8)
                           -0.375   20.309   clock uncertainty
                            0.515   20.824   clock reconvergence pessimism
                                    -0.161   slack (VIOLATED)

The capture edge reaches its register at 8.18 ns after the clock edge (early
arrival, derated by 0.95) and the launch edge at 9.01 ns (late, derated by
1.05). The clock reconvergence credit gives back 0.52 ns of the 0.82 ns, so
about 0.3 ns of the path's miss is skew below the taps.

The clock tree stage balanced the leaves on placement parasitics (record
``clock-leaves``: 0.47 ns of skew). On the extraction of run
``eco-sizing2`` the mean sink arrival of the 2,340 leaves of ``clk`` spreads
from 8.54 to 9.33 ns at ss (late arrivals), and the sinks of each region
spread as follows (``flow/experiments/leaf_balance``, run
``leaf-balance-sta``, the line before any change):

.. code-block:: none

   skew before: tile3 0.687, east 0.054, tile2 0.714, tile1 0.661, tile0 0.714, west 0.656, clk 8.540..9.332

Of the leaves, 231 have no delay stage in front of them, among them the
latest of tiles 0 and 1 and of the west block (9.22 to 9.25 ns).

Leaf balancing on the extraction (run ``leaf-balance-sta``)
-----------------------------------------------------------

The first trial did again what the tree stage does, on extracted parasitics:
every leaf with delay stages was brought towards one target by resizing its
stages (``clkbuf_1`` to ``clkbuf_8`` and ``clkdlybuf4s15_1`` to
``clkdlybuf4s50_1``), four passes, timing only. The stage delays at ss, the
medians of trials on 41 stages, differ little among the ``clkbuf`` sizes
(0.35 to 0.43 ns) and reach 1.06 ns with ``clkdlybuf4s50_1``.

==========================  ==============  ==============  ==============
Figure at ss (timing only)  eco-sizing2     target 9.0 ns   target 9.1 ns
==========================  ==============  ==============  ==============
Resizes in four passes      -               1,310           1,319
Skew, tiles 0 to 3          0.66 to 0.71    0.54 to 0.66    0.62 to 0.70
Skew, west block            0.656           0.656           0.656
Worst setup slack           -0.161 ns       -0.183 ns       -0.268 ns
Setup TNS                   -0.201 ns       -2.575 ns       -3.490 ns
Worst hold slack            +0.051 ns       +0.009 ns       -0.120 ns
==========================  ==============  ==============  ==============

No region reached 0.5 ns, because the leaves without stages cannot move, and
setup and hold got worse: the data paths had been repaired against the
skew as it was, and moving 1,300 leaves broke that. This is the fourth attempt
on the per-tile skew row, and it was not taken further.

Stages of the failing paths only (run ``clock-stages-sta``)
-----------------------------------------------------------

The second trial changes only the leaves of the failing paths. For the worst
endpoint under a setup slack of 0.05 ns, each delay stage in front of its
capture leaf and its launch leaf is tried at every size above, and the trial
that raises the worst setup slack most is kept if the worst hold slack stays
at 0.05 ns or above; an endpoint that no trial helps is passed over. This is
the ECO stage's step (flow/eco.tcl, leaf delay stages), run alone on the
same database and timing only (``flow/experiments/clock_stages``):

.. code-block:: none

   eco: clock stages: clk_leaf_delay_3069 sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkdlybuf4s18_1 for u_tile2/u_merge/candidate[37]$_DFF_P_/D: worst slack -0.0360, tns -0.0468, hold 0.0508
   eco: clock stages: clk_leaf_delay_1678 sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_1 for u_tile2/u_merge/candidate[12]$_DFF_P_/D: worst slack 0.0180, tns 0.0000, hold 0.0508
   eco: clock stages: clk_leaf_delay_1674 sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkdlybuf4s15_1 for u_tile2/u_merge/candidate[25]$_DFF_P_/D: worst slack 0.0323, tns 0.0000, hold 0.0508
   eco: clock stages: clk_leaf_delay_3064 sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_2 for u_tile2/u_merge/candidate[12]$_DFF_P_/D: worst slack 0.0395, tns 0.0000, hold 0.0508
   eco: clock stages: clk_leaf_delay_1465 sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_2 for u_tile1/u_merge/candidate[46]$_DFF_P_/D: worst slack 0.0416, tns 0.0000, hold 0.0508
   eco: clock stages: no stage helps u_tile2/u_merge/candidate[37]$_DFF_P_/Q to u_tile2/u_merge/candidate[56]$_DFF_P_/D (3 stages)
   ...
   clock stages resized 5, endpoints passed over 5

Five stages take the worst setup slack from -0.161 to +0.042 ns with the
worst hold slack unchanged (+0.051 ns, ss and ff, both with ``scan_en`` held
and free). The first two make the capture leaf of ``candidate[37]`` later and
the launch leaf of ``candidate[61]`` earlier, both towards the middle of
tile 2's spread. Resizing keeps every net with its extracted wiring, so the
view is exact until the stages' nets are routed again.

The step runs in the ECO stage under ``ECO_CLOCK_STAGES`` = 1, after the
sizing rounds and before the hold repair. ``ECO2_OPTIONS`` sets it, so the
frozen design's second pass and the kit ECO's second pass both run it.

Second pass with the stages (run ``eco-stages2``)
-------------------------------------------------

Run ``eco-stages2`` is the frozen design's second pass again, on the same
first pass (build/final), with ``ECO2_OPTIONS`` as they now stand: sizing
rounds judged with the kept nets' extraction, then the leaf delay step. The
commands of flow/eco.mk's recipes ran on a copy of the scripts, whose stage
is that of commit 4f1b29f.

The first attempt (run ``eco-stages2a``) stopped in the hold repair after
the step, with ``[ERROR EST-0104] inconsistent parasitics state``:
replace_cell had changed cells that the estimator had not seen. The step
now reads the kept nets' extraction again at its end, as each setup round
does, and a timing-only trial of the step followed by the hold repair ran
clean on the same database.

=====================================  ==================  ==================
Step                                   eco-sizing2         eco-stages2
=====================================  ==================  ==================
Before the repair, extracted           -0.494 ns           -0.494 ns
Sizing rounds, judged                  -0.225, -0.164,     the same
                                       -0.164 ns
Leaf delay step, judged                -                   +0.023 ns, 3
                                                           stages, 4 endpoints
                                                           passed over
Hold, judged                           +0.051 ns           +0.051 ns
Changed nets, new nets                 697, 4              702, 4
Route                                  3,121 s, 0          2,356 s, 0
                                       violations          violations
Antenna rounds                         2 nets, then 0      3 nets, 1 net,
                                                           then 0
Extracted, ss                          -0.161 ns, 5        +0.010 ns, 0
                                       endpoints           endpoints
Extracted, ff                          hold +0.051 ns      hold +0.051 ns
Slew, capacitance misses               0, 0                0, 0
=====================================  ==================  ==================

The sizing rounds repeated run ``eco-sizing2``'s exactly. The step then
resized three stages, all three among the five of the trial above:

.. code-block:: none

   clock stages resized 3, endpoints passed over 4
   clock stage clk_leaf_delay_3069 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s18_1
   clock stage clk_leaf_delay_1678 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_1
   clock stage clk_leaf_delay_3064 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2

The routed and extracted result read +0.010 ns at ss, 13 ps under the
judged view: the three stages' nets were routed again. It is the frozen
design from here on (build/final2); run ``eco-sizing2`` is kept as
build/final2z.

Its ``make signoff`` (commit 9d8337c, build/signoff_full, runs/signoff.csv
recorded) passed every check:

.. code-block:: none

   PASS  slack        45 of 45 items passed, 394 s
   PASS  lvs          10 of 10 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 2291 s
   SIGNOFF PASS palpa_rrg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure (sign-off)                      eco-sizing2         eco-stages2
=====================================  ==================  ==================
Setup, func, ss / tt / ff              -0.161 / +3.214 /   +0.010 / +3.215 /
                                       +3.971 ns           +3.971 ns
Hold, func, ss / tt / ff               +0.255 / +0.089 /   +0.254 / +0.089 /
                                       +0.051 ns           +0.051 ns
Setup, shift, ss                       +2.799 ns           +2.799 ns
Power on the workload (estimate)       156.34 mW           156.34 mW
IR drop (estimate)                     0.45%               0.45%
=====================================  ==================  ==================

The first run of this ``make signoff`` was stopped after its timing group
failed on the stale pending row of setup at ss (``nothing fails under the
pending row palpa_rrg:slack:setup/*: remove the row``), which the run had
read before the row was removed; every timing item had passed.

``signoff run signoff/palpa_rrg.toml -D final=build/final2 --release`` on the
same database and commit (build/signoff_release) showed nothing open, the
record check included:

.. code-block:: none

   SIGNOFF PASS palpa_rrg: 30 passed; not applicable: frozen, rebuilt, levels, faults
