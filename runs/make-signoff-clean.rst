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

ECO passes and sign-offs rebuilt by make
----------------------------------------

The two clean runs above rebuilt the routed database; the ECO passes on it
had been made by the commands of flow/eco.mk on copies of the scripts, and
their folders renamed into place. Runs ``make-rebuild-frozen`` and
``make-rebuild-kit`` rebuilt every pass with ``make`` from the files of
commit 61aa7bb and compared each result with the database that was signed
off. Each ran in a clone of its own with a build folder of its own, beside
the other, on 6 threads per stage as pinned in the makefiles. In each clone
every checked-out file was dated before the build files that were copied
in, so ``make`` rebuilt exactly the targets that were missing.

- ``make-rebuild-frozen`` was given the placement folder (build/flow) and the
  detailed route (build/backend) and ran ``make build/final2/final.gds``:
  both passes of the frozen design (build/final, build/final2), then ``make
  signoff-frozen``.
- ``make-rebuild-kit`` was given build/flow, build/backend, build/final and
  build/final2 and ran ``make kit-eco``: the kit update's copy and the three
  passes of the ECO'd design (build/eco, build/eco2, build/eco3), then
  ``make signoff-eco``.

No file that the stages up to the detailed route read has changed since
commit 6c2357f, whose clean run (``make-signoff-clean2``) rebuilt that routed
database exactly; the commits since change only the ECO stage, its options
and the checks.

Each pass's netlist (final.v), DEF (final.def, without its date line), both
extractions of its result (final_ss_100C_1v60.spef and final_ff_n40C_1v95.spef,
without their date lines) and each pass's extracted input were compared byte
for byte with the working build, and the GDS with KLayout's ``strmcmp``, since
the stream's own time stamps differ. The comparison, given the frozen
design's second pass against the kit ECO's first, reported all five files as
different.

=========================  ===============  ==============================
Pass                       ECO stage time   Compared with the working build
=========================  ===============  ==============================
build/final (frozen, 1)    3,805 s          netlist, DEF, GDS identical
build/final2 (frozen, 2)   3,846 s          all identical
build/eco (kit, 1)         7,872 s          all identical
build/eco2 (kit, 2)        3,623 s          all identical
build/eco3 (kit, 3)        1,656 s          all identical
=========================  ===============  ==============================

Every extraction took 83 to 121 s. The frozen design's two passes took
2 hours 13 minutes from the detailed route to the second pass's GDS, and the
kit ECO 3 hours 51 minutes from the frozen design to the third pass's GDS,
both while the other ran.

The first pass writes no extraction of its result; the second pass's
extracted input is that extraction, and it was identical.

``make signoff-frozen`` on the rebuilt frozen design took 58 minutes, while
the kit ECO's second and third passes ran beside it, and gives::

    SIGNOFF PASS palpa_rrg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable only because the clone lies outside the
project's folder, where the command finds no lock to compare; in the project
it passes. ``--record`` wrote runs/signoff.csv with no change to a figure
(setup at ss +0.010 ns, hold +0.051 ns, power 156.3 mW). Its own checks pass
the scan shift through all nine chains, the reset simulation on the RTL and
the netlist and the targets, and the clock check fails the skew inside a tile
at ss with the same figures as before (0.666 to 0.734 ns in the tiles,
0.864 ns in the west block; row ``clock_skew``).

The frozen design's views that ``make signoff-frozen`` wrote (abstract,
netlists with and without supplies, the three timing models, both SDC files
and the SPEF) are identical to those of the working build once the lines
holding a date are left out.

``make signoff-eco`` on the rebuilt ECO'd design, started after the kit ECO
and the frozen sign-off had ended, gives::

    SIGNOFF PASS palpa_rrg_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Again only the lock check is not applicable, for the same reason (30 passed
in the project). runs/signoff.csv came out with no change to a figure
(setup at ss +0.047 ns, hold +0.058 ns, 2.05% of the standard cells
changed, power 157.5 mW). The ECO's condition checks pass: no banned cell
among 464,136 instances, 1,778 of 86,933 standard cells of the frozen design
changed (2.05%, under 5%), outline, macros and pins unchanged, and the
ECO'd abstract matches the frozen one.
Its own checks pass the scan shift, the reset simulation and the targets on
the ECO'd design, and the clock check fails the skew inside a tile at ss as
before (0.672 to 0.784 ns in the tiles, 0.904 ns in the west block; row
``clock_skew_eco``). The whole target took 69 minutes, views included.

So every database that the two sign-offs judged is what ``make`` builds from
the committed files: the detailed route from an empty build folder (run
``make-signoff-clean2``), and from it the frozen design, the ECO'd design,
their views, sign-offs and own checks (these two runs). Added up on this
machine, a ``make signoff`` from an empty build folder takes about 12 hours
20 minutes (4 hours 11 minutes, 2 hours 13 minutes, 3 hours 51 minutes, 58
and 69 minutes, with the pieces that ran side by side counted in full),
longer than one working session here, so it has not run in one go and has
no single timed verdict.
