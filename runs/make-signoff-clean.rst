make signoff from a clean checkout
==================================

Run ``make-signoff-clean`` started ``make signoff FROZEN=final`` in a clean
clone of commit 34de7a9 with an empty build folder, on the same machine as
the ECO runs of the day, which shared its cores. It was stopped when the ECO
stage began, because that stage was being rewritten in the working copy (run
record "ECO route"), so it has no sign-off verdict.

===================================  ===========  ===========
Stage                                Threads      Wall time
===================================  ===========  ===========
Synthesis                            1            177 s
Floorplan, power grid                4            22 s
Global placement                     4            35 s
Placement                            4            1,187 s
Scan stitching                       6            14 s
Clock tree                           6            2,685 s
Global route                         6            870 s
Detailed route                       6            5,711 s
Extraction of the routed database    3 + 3        55 s
===================================  ===========  ===========

From the start (10:49:56) to the routed database (13:48:04) took 2 hours
58 minutes. The synthesized netlist, the routed netlist and the routed DEF
(without its date line) are identical to those of build/backend, run
``backend-pass5``, so ``make`` rebuilds the frozen routed database exactly
from committed files at the pinned thread counts.

Not timed from a clean checkout are the ECO stage, the views, ``signoff run``
and the own checks. In the working build the ECO stage took 5,605 s (run
``eco-frozen``) and ``signoff run`` about 35 minutes (run
``eco-route-renet``), so a clean ``make signoff`` with the ECO would take
about 5 hours on this machine.

Second clean run
----------------

Run ``make-signoff-clean2`` started ``make signoff`` (``FROZEN`` = final2) at
22:55:32 with the build folder empty, in a checkout of commit 6c2357f with no
change, on a new machine of the same kind (15 cores). Nothing else ran on
the machine until the routed database was written; from then on, a second
ECO first pass (run ``eco-reannotate``) shared its cores.

===================================  ===========  ===========
Stage                                Threads      Wall time
===================================  ===========  ===========
Synthesis                            1            215 s
Floorplan, power grid                4            26 s
Global placement                     4            41 s
Placement                            4            1,640 s
Scan stitching                       6            22 s
Clock tree                           6            3,438 s
Global route                         6            1,205 s
Detailed route                       6            8,516 s
Extraction of the routed database    3 + 3        136 s
ECO first pass                       6            5,982 s
===================================  ===========  ===========

From the start to the routed database (03:07:00) took 4 hours 11 minutes,
1 hour 13 minutes more than the first clean run at the same thread counts:
each stage ran 1.3 to 1.5 times longer on this machine. The routed database
times as run ``backend-pass5`` did, to the last digit of the ECO's
extraction: -0.886 ns at ss on 321 endpoints (TNS -96.650 ns), hold
+0.057 ns at ff, 95 slew and 11 capacitance misses, 223 antenna nets. The
first ECO pass repaired to -0.019 ns in its own view, as run ``eco-hold``
did.

The first pass's result, extracted as the second pass's input, reads
-0.494 ns at ss on 83 endpoints (TNS -9.154 ns) and +0.050 ns hold at ff,
with 0 router violations and 0 antenna nets at its end. Run ``eco-hold`` had
read -0.464 ns on the same routed database; the stage has since gained the
slew and capacitance step, so the two first passes differ (record ``eco-route``,
section "What stands").

The run was stopped at the end of the session, in the second ECO pass, so
``make signoff`` from a clean checkout has still no verdict: at this
machine's speed it needs about seven hours (4 h 11 min to the routed
database, about 1 h 40 min for the two ECO passes and about 45 minutes for
``signoff run``, the views and the own checks).
