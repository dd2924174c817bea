Kit-update ECO
==============

The late kit update bans 18 cells and raises met1 to met3 capacitance by 10%.
``make kit-update`` writes the run-time copy of the kit (changes.txt lists
the copied files and some values before and after), and the ECO stage of
flow/eco.mk runs on the frozen routed database with the banned cells as
don't-use, the scaled placement RC (``ECO_LAYER_RC``) and the scaled extraction
rules. Run ``kit-eco-repair`` took the routed database of run
``backend-pass5`` through the stage's extraction and repair (``make
build/eco/patched.def`` with the kit variables of eco/eco.mk). It was not
routed, because the ECO route of the same stage does not yet keep timing (run
record ``eco-route``).

A few of the changed values, from changes.txt:

=========================================  ==============  ==============
Value                                      Kit             Update
=========================================  ==============  ==============
met1 placement capacitance (pF/um)         1.72375e-4      1.896125e-4
met3 placement capacitance (pF/um)         2.14962e-4      2.364582e-4
met1 ground capacitance, max rules         9.88048e-05     1.0868528e-4
met2 ground capacitance, min rules         9.1302e-05      1.004322e-4
=========================================  ==============  ==============

The frozen database at the new capacitance
------------------------------------------

Extracted with the updated rules and timed before any change (reports
``eco_input_<corner>.rpt``, func mode):

===========================  ====================  ====================
Figure                       ss_100C_1v60          ff_n40C_1v95
===========================  ====================  ====================
Setup WNS                    -1.255 ns             +3.939 ns
Setup TNS                    -269.2 ns             0
Setup endpoints failing      610                   0
Hold WNS                     +0.239 ns             +0.049 ns
Slew, capacitance misses     201, 20               0, 0
Banned instances             0                     0
===========================  ====================  ====================

Against the kit's rules the same database read -0.886 ns at ss with 321
endpoints, so the update costs 0.37 ns there.

Repair
------

=====================================  ====================
Figure (ss, func, resizer's view)      kit-eco-repair
=====================================  ====================
Setup before, extracted                -1.255 ns
Setup after repair                     -0.325 ns (TNS -7.97)
Slew / capacitance misses after        3 / 1
Hold after (ff)                        +0.051 ns
Nets changed, new nets                 2,145, 528
Repair time                            1,595 s
=====================================  ====================

The repair does not reach zero even in its own view from this database, and
it changes about three times as many nets as the closure ECO. Started from a
frozen design closed at the kit's capacitance, with the 0.37 ns margin that
the update costs, it would have far less to do. The ECO's route, its
sign-off, its views and its condition checks have not run on a result.

Run ``kit-eco-hold``: the stage routed with the kit update
-----------------------------------------------------------

Run ``kit-eco-hold`` ran the whole stage once with the kit update on run
``backend-pass5`` (build/eco at the time), with the trunk held through every
route (run record ``eco-route``, run ``eco-hold``). It started from the
detailed route, not from a closed frozen design, so it carries the closure
misses as well as the update's, and it was run to try the stage's route and
the ECO sign-off configuration on a real result.

=====================================  ==========================  =========
Step (run kit-eco-hold, stage report)  Figure                      Time
=====================================  ==========================  =========
Before the repair, extracted           -1.255 ns (TNS -269.2),     96 s
                                       201 slew, 20 capacitance
After the repair, resizer's view       -0.325 ns (TNS -8.19),      829 s
                                       3 slew, 1 capacitance,
                                       hold +0.051 ns
Diodes for the input's antennas        268 on 223 nets             -
Changed nets, new nets                 2,399, 158                  22 s
Route, 28 trunk nets held              0 violations                2,137 s
Antenna rounds                         45 nets, then 4, then 0     1,866 s
Final database                         0 antenna nets, 0 nets      4,961 s in all
                                       without wiring
=====================================  ==========================  =========

``signoff run signoff/palpa_rrg_eco.toml -D frozen=build/backend -D
eco=build/eco`` (no ``--record``), with the kit update's Liberty and
extraction rules at every corner:

.. code-block:: none

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 17 pins over; worst u_tile1/u_merge/_07423_/A 2.025 ns (at most 1.5), ...
         fail capacitance/func/ss_100C_1v60: 5 pins over; worst rebuffer7006/X 261.3 fF (at most 198.7), ...
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.56277 ns (at least 0), u_tile2/u_merge/g_entry[2].entry[31]$_DFF_P_/Q to
              u_tile2/u_merge/candidate[42]$_DFF_P_/D; 284 of 28122 endpoints miss, by 51.72 ns in all
   PASS  corners      17 of 17 items passed
   PASS  frozen       2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   figures: ... setup_slack_ns=-0.56277 hold_slack_ns=0.040524 ... power_mw=157.46 ... eco_changed_cells_pct=1.1928
   SIGNOFF FAIL palpa_rrg_eco (not signed off): 28 passed; failed: slack, electrical, record

The route is clean and whole (routing, LVS, DRC and antenna pass), the
frozen check passes, and 1.19% of the standard cells changed. Setup and
electrical fail as on the first closure pass: the repair estimates the nets
it changes from placement. The record item fails because the run was not
recorded. The kit ECO that counts starts from the closed frozen design
(``FROZEN`` in the Makefile) and takes a second pass, as the closure does.

Run ``kit-eco-frozen``: the kit ECO on the frozen design
--------------------------------------------------------

``make kit-eco`` with ``FROZEN`` = final2 started the kit ECO's first pass on
run ``eco-hold2`` (build/eco, stage of commit 5069d67).

Measure first: the frozen design extracted with the update's rules and timed
before any change (stage reports eco_input_<corner>.rpt, func mode):

===========================  ====================  ====================
Figure                       ss_100C_1v60          ff_n40C_1v95
===========================  ====================  ====================
Setup WNS                    -0.684 ns             +3.944 ns
Setup TNS                    -73.5 ns              0
Setup endpoints failing      375                   0
Hold WNS                     +0.216 ns             +0.041 ns
Slew, capacitance misses     6, 1                  0, 0
===========================  ====================  ====================

Against the kit's own rules the same database signs off at -0.324 ns on 44
endpoints, so the update costs 0.36 ns on the frozen design, as it cost
0.37 ns on the detailed route.

=====================================  ==========================  =========
Step (run kit-eco-frozen)              Figure                      Time
=====================================  ==========================  =========
Repair, resizer's view                 -0.684 to -0.209 ns (TNS    599 s
                                       -1.64), slew 6 to 0,
                                       capacitance 1 to 0, hold
                                       +0.059 ns
Changed nets, new nets                 2,141, 161                  21 s
Route, 28 trunk nets held              0 violations, trunk given   2,722 s
                                       back unchanged
Antenna round 1                        21 nets, 28 diodes, routed  about 8 min
                                       to 0 violations
Antenna round 2                        3 nets, 4 diodes; stopped   -
                                       in its route
=====================================  ==========================  =========

The run was stopped in its second diode round, so that the session could
land on time, and it wrote no database. It has no extraction, sign-off,
second pass, views or condition checks. Its route reached 0 violations with
the trunk unchanged, as on the frozen design's two passes.

Measure first on run ``eco-size2`` (run ``kit-eco-measure-size2``)
------------------------------------------------------------------

The frozen design changed to run ``eco-size2`` (build/final2). Its routed
database was extracted with the kit update's rules (build/kit_update/rcx,
made by ``make kit-update``) and timed in the functional mode by the ECO's
own extraction session (flow/eco_extract.tcl, one corner a session), before
any change:

=====================================  ==================  ==================
Figure                                 ss_100C_1v60        ff_n40C_1v95
                                       (maximum rules)     (minimum rules)
=====================================  ==================  ==================
Setup worst slack                      -0.643 ns           +3.942 ns
Setup TNS, failing endpoints           -52.703 ns, 331     0, 0
Hold worst slack                       +0.223 ns           +0.043 ns
Slew, capacitance violations           4, 0                0, 0
=====================================  ==================  ==================

Against the kit's own rules the same database signs off at -0.225 ns on 19
endpoints, so the update costs 0.42 ns on this frozen design (0.36 ns on run
``eco-hold2``, 0.37 ns on the detailed route). The kit ECO has not run from
this database.

First pass on run ``eco-sizing2`` (run ``kit-eco-pass1``)
---------------------------------------------------------

``make kit-eco`` (two passes at the time, commit 1e0b917) started on run
``eco-sizing2``, the frozen design of that commit. Its first pass is the
stage with the options off, at the new capacitance and with the banned
cells as don't-use. The input extraction measured the frozen design first:

=====================================  ==================  ==================
Figure (input, func)                   ss_100C_1v60        ff_n40C_1v95
=====================================  ==================  ==================
Setup worst slack                      -0.436 ns           +3.942 ns
Setup TNS, failing endpoints           -43.211 ns, 316     0, 0
Hold worst slack                       +0.223 ns           +0.043 ns
Slew, capacitance violations           4, 0                0, 0
=====================================  ==================  ==================

Against the kit's own rules the same database signs off at -0.161 ns on 5
endpoints, so the update costs 0.28 ns on it.

==============================  ===========================================  =========
Step                            Figure                                       Time
==============================  ===========================================  =========
Repair, resizer's view          -0.227 ns (TNS -4.289 ns), hold +0.059 ns    1,561 s
Changed nets, new nets          1,873, 124                                   30 s
Route, trunk held               0 violations                                 3,933 s
Antenna rounds                  19 nets (25 diodes), 7 nets (7), then 0      2,789 s
Extraction, ss                  -0.389 ns, 145 endpoints, TNS -14.954 ns,    139 s
                                17 slew and 2 capacitance misses
Extraction, ff                  +3.944 ns, hold +0.059 ns, no misses
==============================  ===========================================  =========

The resizer's view missed its extraction by 0.16 ns, as on the frozen
design's first pass, and its new buffers left 17 slew misses. The ECO
sign-off's frozen check alone (``signoff run signoff/palpa_rrg_eco.toml -D
frozen=build/final2z -D eco=<this pass> --only frozen``, 147 s) passed its 2
items, with 124 cells added, 18 removed, 482 resized and 217 moved. The second
pass was not started: the frozen design changed to run ``eco-stages2``
during this pass (record ``clock-stages``), so the kit ECO starts again from
there, and this pass's result is kept only as this record.

Measure first on run ``eco-stages2`` (run ``kit-eco-measure-stages2``)
----------------------------------------------------------------------

The frozen design is now run ``eco-stages2`` (record ``clock-stages``),
which signs off setup at ss at +0.010 ns with the kit's own rules. The input
extraction of the kit ECO (flow/eco_extract.tcl with the rules of
build/kit_update/rcx) timed it before any change:

=====================================  ==================  ==================
Figure (input, func)                   ss_100C_1v60        ff_n40C_1v95
                                       (maximum rules)     (minimum rules)
=====================================  ==================  ==================
Setup worst slack                      -0.328 ns           +3.942 ns
Setup TNS, failing endpoints           -43.972 ns, 318     0, 0
Hold worst slack                       +0.223 ns           +0.043 ns
Slew, capacitance violations           4, 0                0, 0
Banned instances, own target check     0 (whole design)
=====================================  ==================  ==================

So the update costs 0.34 ns on the frozen design. The hold figure at ff is
below the 0.05 ns margin of the repair, and sign-off's limit is 0.

One pass on the frozen design (runs ``kit-eco-sizing`` and ``kit-eco-moves``)
-----------------------------------------------------------------------------

Both start on run ``eco-stages2`` with the kit update, at the new
capacitance, with the stage of commit 4f1b29f on a copy of the scripts, and
both judge each setup round with the kept nets' extraction at the new
capacitance and end with the leaf delay step (``ECO_CLOCK_STAGES``). Run
``kit-eco-sizing`` only resizes (``ECO2_OPTIONS``); run ``kit-eco-moves``
uses every move in its first round and resizes in the rounds after it, with
a second round of every move when the worst slack stays negative.

=====================================  ====================  ====================
Step, judged at ss                     kit-eco-sizing        kit-eco-moves
=====================================  ====================  ====================
Before the repair                      -0.328 ns, TNS        -0.328 ns, TNS
                                       -43.97 ns             -43.97 ns
Round 1                                -0.286 ns (sizing)    -0.233 ns (every
                                                             move; own view
                                                             -0.216 ns)
Rounds 2 and on                        -0.292 ns, then       -0.200, -0.091,
                                       stopped gaining       -0.091 ns (sizing);
                                                             -0.091 ns (every
                                                             move), -0.097 ns
Leaf delay step                        -0.272 ns, 9 stages,  +0.007 ns, 1 stage,
                                       31 endpoints passed   2 endpoints passed
                                       over                  over
Hold after its repair                  +0.059 ns             +0.059 ns
Repair time                            3,026 s               3,448 s
Changed nets, new nets                 2,760, 8              2,978, 127
=====================================  ====================  ====================

The sizing-only pass stalled well short of closure: at the new capacitance,
the 318 failing endpoints need more than resizing. Run ``kit-eco-sizing``
was stopped in its route, since run ``kit-eco-moves`` had reached a judged
+0.007 ns and the two would have shared the machine to the end of the
session. ``make kit-eco`` now runs the pass of run ``kit-eco-moves``
(``KIT_ECO_OPTIONS``). Its 127 new nets are estimated in the judged view,
and such nets came out longer once routed on the frozen design's second pass
(record ``eco-route``, run ``eco-size2``), so its extraction can read lower.

Run ``kit-eco-moves`` routed its changes with 0 violations (3,017 s),
repaired 28, 3 and 1 antenna nets in three diode rounds (1,848 s) and ended
with no antenna net; the whole pass took 8,507 s. Its own extraction at the
new capacitance (build/eco2, renamed from the run's folder):

=====================================  ==================  ==================
Figure (ECO's own extraction, func)    ss_100C_1v60        ff_n40C_1v95
=====================================  ==================  ==================
Setup worst slack                      -0.423 ns           +3.949 ns
Setup TNS, failing endpoints           -8.473 ns, 82       0, 0
Hold worst slack                       +0.294 ns           +0.059 ns
Slew, capacitance violations           0, 0                0, 0
=====================================  ==================  ==================

The judged view read +0.007 ns and the extraction -0.423 ns, the largest gap
of any pass: the first round's 127 new nets were estimated and came out far
longer once routed through the held wiring, as on run ``eco-size2``. The
worst path is tile 1's merge step from ``candidate[59]`` to
``candidate[44]``. The pass repaired the 4 slew misses and kept hold. Three of
the ECO's own condition checks ran on it: ``check-eco-banned`` passed (no
banned cell among 464,181 instances), ``check-eco-fixed`` passed (outline, 8
macros and 165 pins as in the frozen database), and after ``make eco-views``
(about 5 minutes) ``check-eco-lef`` passed (1 macro, 165 pins and 1,168 pin
shapes as in the frozen abstract). The changed-cell check needs the ECO
sign-off's report, and the ECO sign-off has not run.

Next: a second pass of sizing rounds and the leaf delay step on this result,
whose nets are now all extracted (the frozen design's second pass took
-0.494 ns to +0.010 ns that way), then ``make signoff-eco``.

Second pass on run ``kit-eco-moves`` (run ``kit-eco-pass2``)
-------------------------------------------------------------

The second pass runs the stage on build/eco of run ``kit-eco-moves`` with the
frozen design's second-pass options (``ECO2_OPTIONS``: sizing rounds judged
with every kept net extracted, then the leaf delay stages), at the new
capacitance, commit 80487dc on a copy of the scripts. Its input extraction
is the first pass's own (-0.423 ns, 82 endpoints).

=====================================  =====================================
Step, judged at ss                     kit-eco-pass2
=====================================  =====================================
Before the repair                      -0.423 ns, TNS -8.473 ns
Sizing rounds 1 to 3                   -0.048, -0.027, -0.027 ns
Leaf delay step                        +0.044 ns, 2 stages resized
Hold after its repair                  +0.059 ns
Changed nets rerouted, new nets        554, 2
Repair, route, antennas                654 s, 1,264 s, 617 s (3 antenna
                                       nets in one diode round)
=====================================  =====================================

The worst path of the first pass was a new buffer of its first round
(``rebuffer7244``, buf_2) driving 0.118 pF at a 0.90 ns slew; with its net
extracted, the sizing rounds could size it. The pass routed with 0 violations,
but its own extraction read far worse:

=====================================  ==================  ==================
Figure (ECO's own extraction, func)    ss_100C_1v60        ff_n40C_1v95
=====================================  ==================  ==================
Setup worst slack                      -0.845 ns           +3.947 ns
Setup TNS, failing endpoints           -50.27 ns, 162      0, 0
Hold worst slack                       +0.294 ns           +0.058 ns
Slew, capacitance violations           13, 2               0, 0
=====================================  ==================  ==================

Cause, from the extracted capacitance of every net before and after the pass
(input and final SPEF at ss): of 79,857 nets, only three grew by more than
0.02 pF, and they are the three nets that the detailed route left over the
antenna ratio and that got a diode (reports/antenna_eco_1.rpt). The diode
round destroys the whole wiring of such a net and routes it again through
the held wiring of its neighbours. ``u_tile1/even_list_rects[160]``, the Q of
``u_tile1/u_merge/g_entry[5].entry[0]`` (sdfxtp_2) to eight loads over about
325 um, went from 0.096 pF to 0.243 pF; its driver's output slew reached
2.0 ns and the path through it to ``candidate[52]`` read -0.845 ns. The two
others, in tile 2, grew by 0.044 and 0.037 pF. The 551 nets rerouted for
resizing stayed within 0.011 pF of their input wiring. On the first pass the
same happened on a smaller scale: of its 29 antenna nets that kept their
names, seven grew by 0.02 to 0.067 pF.

So the repair's judgement is exact up to the diode round, which the stage
does not judge again. A third pass takes the nets as routed.

Third pass on run ``kit-eco-pass2`` (run ``kit-eco-pass3``)
-----------------------------------------------------------

The same options on the second pass's result, with the detoured nets now
extracted, commit 80487dc on a copy of the scripts. Before its setup rounds,
the stage's slew and capacitance repair resized 2 cells and added 1 buffer
for the 13 slew and 2 capacitance misses of the input. The sizing loop then
stopped after one round (26 cells up, -0.074 ns judged), and the leaf delay
step resized 4 stages to +0.046 ns judged, with hold +0.058 ns. The pass
rerouted 94 changed nets with 0 violations and no antenna net, so no diode
round ran; it took 1,096 s. Its own extraction at the new capacitance
(build/eco3, renamed from the run's folder):

=====================================  ==================  ==================
Figure (ECO's own extraction, func)    ss_100C_1v60        ff_n40C_1v95
=====================================  ==================  ==================
Setup worst slack                      +0.047 ns           +3.947 ns
Setup TNS, failing endpoints           0, 0                0, 0
Hold worst slack                       +0.290 ns           +0.058 ns
Slew, capacitance violations           0, 0                0, 0
=====================================  ==================  ==================

With no diode round, the judged +0.046 ns and the extraction agree within
1 ps. ``make kit-eco`` now runs the three passes (build/eco, build/eco2 and
build/eco3, the ECO'd design), and the ECO's sign-off and own checks read
build/eco3. The folders of runs ``kit-eco-moves``, ``kit-eco-pass2`` and
``kit-eco-pass3`` were renamed to build/eco, build/eco2 and build/eco3, so
``make`` takes them as built. ``make kit-eco`` at commit 61aa7bb, in a build
folder holding only the frozen design and the stages before it, later rebuilt
all three passes identically in 3 hours 51 minutes (run
``make-rebuild-kit``, record ``make-signoff-clean``).

Weakness left in the stage: the diode round is not judged again. When the
detailed route leaves antenna nets, their full reroute can detour (run
``kit-eco-pass2``), and only the next pass's extraction shows it.

Sign-off of the ECO'd design (run ``kit-eco-pass3``, ``make signoff-eco``)
--------------------------------------------------------------------------

``make signoff-eco`` at commit 81b757e found the three passes built, wrote
the ECO'd views (build/eco_views) and ran ``signoff run
signoff/palpa_rrg_eco.toml -D frozen=build/final2 --record``, then the
ECO's condition checks and the own checks on build/eco3. It took 49
minutes in all (the command's DRC 2,242 s, LVS 1,400 s). The command gives
``SIGNOFF PASS palpa_rrg_eco: 30 passed``; runs/signoff.csv holds its
figures under ``palpa_rrg_eco``.

=====================================  =====================================
Figure (sign-off, kit update)          ECO'd design, run ``kit-eco-pass3``
=====================================  =====================================
Setup, func, ss / tt / ff              +0.047 / +3.174 / +3.947 ns
Hold, func and shift, worst corner     +0.058 ns (ff)
Shift mode, ss                         +2.359 ns (scan_en to scan_out[8])
Slew, capacitance, fanout              0, 0, 0 pins over
Antenna, DRC, LVS                      0 nets, clean, clean
IR drop, VDD / VSS                     0.454% / 0.442% (8.17 mV)
Power on the workload (tt, estimate)   157.5 mW
Wire capacitance, ss / ff              1,305 pF / 1,054 pF
Frozen check                           0 pin and 0 outline changes; 126
                                       cells added, 13 removed, 1,127
                                       resized, 512 moved
Changed standard cells                 2.05% of 86,933 (limit under 5%)
=====================================  =====================================

The own checks on the same build (``make signoff-eco`` runs them after the
command):

- ``check-eco-banned`` passed: no banned cell among 464,136 instances.
- ``check-eco-changes`` passed: 1,778 of 86,933 standard cells of the frozen
  design changed, 2.05%.
- ``check-eco-fixed`` passed: outline, 8 macros and 165 pins as in the
  frozen database.
- ``check-eco-lef`` passed: 1 macro, 165 pins and 1,168 pin shapes as in the
  frozen abstract.
- Scan shift through all nine chains of the ECO'd netlist, the reset
  simulation of the RTL and of the ECO'd netlist, and the targets passed.
- The clock check fails as on the frozen design: skew at ss of 0.672 to
  0.784 ns inside the tiles and 0.904 ns in the west block against 0.5 ns;
  0.904 ns across ``clk`` (target 1.0 ns), port registers 0.138 ns about
  their mean, clock-pin slew 0.210 ns; tt and ff meet every target. The row
  ``clock_skew_eco`` of signoff/pending carries it.
