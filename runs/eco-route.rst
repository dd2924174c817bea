ECO route
=========

Runs ``eco-pass4`` and ``eco-pass5`` (record ``eco-stage``) showed that the
detailed router, given a global route of every net, rewrites nets that the ECO
never touched, and it cut ``clk`` from its port. The ECO stage now routes in a
session of its own, read from the DEF that the repair session writes with the
changed nets unwired (flow/eco_route.py). Nets that keep their wiring are
turned into special nets whose shapes are special wires, so that both routers
see them as fixed metal, and flow/eco_splice.py writes their original wiring
back into the routed DEF (both scripts were removed at commit 5ab2995, when
the stage moved into one session). The repair of run ``backend-pass5`` was the same in
every attempt below: 718 nets lost their wiring and 432 new nets were added,
1,150 nets to route.

Held shapes
-----------

The first attempt held every net and made the special wires with shape type
NONE. It started with 34,569 violations and kept thousands, and most of those
involving a held net were spacing faults at the end of a held wire. The router
reads a special segment of type NONE as a centre line and extends it by half
its width at both ends (``getSBoxCoords`` and the end style in the router's
reader), so every held wire grew 0.07 um on met1. One of 3,060 such faults:

.. code-block:: none

   violation type: Metal Spacing
   srcs: net:clknet_3_0__leaf_pclk net:u_apb/held_wdata\[30\]
   bbox = (31.9000, 496.0300) - (32.0400, 496.1600) on Layer met1

The held segment ends at y = 495.96 in the database and the report puts it at
496.03. The shapes are now written with type COREWIRE, which the router reads
without extension, and the start fell to 27,912 violations, converging to a few
hundred.

Which nets to hold
------------------

=================================  =========  =========  ============  =========================
Attempt (run)                      Held nets  Start      After 10 it.  Outcome
=================================  =========  =========  ============  =========================
all nets, shapes NONE              78,591     34,569     (stopped)     end extension, see above
all nets (eco-route-all)           78,591     27,912     433           231 after 64 iterations
clock nets (eco-route-clock)       6,028      17,015     329           stopped
trunk and clock ports              28         17,006     344           stopped
(eco-route-trunk)
all but 1,808 near faults          76,783     27,857     489           stopped at 538 after 45
(eco-route-free)
all but 19,818 near changed pins   58,773     23,034     392           stopped
(eco-route-pins)
none, route in the repair session  0          14,756     0             clean in 10 iterations,
(eco-route-odb)                                                        trunk rerouted
=================================  =========  =========  ============  =========================

With every net held, 225 of the 231 faults left after 64 iterations were met1
shorts between a changed net and one of 99 held nets, at the pins of new or
resized cells (``rebuffer6999``, a ``buf_1``, under ``u_tile1/even_list_valid[5]``).
Releasing those nets in the same session (special wiring removed, a second
global route and detailed route) stopped the router on the released nets:

.. code-block:: none

   [ERROR DRT-0218] Guide is not connected to design for net u_tile3/u_scan_odd/_0732_

Holding fewer nets did not help, and the log shows why. In a session read
from DEF the global route gives guides only to nets without wiring (48,267
guides in run ``eco-route-trunk``), so no routed net can be ripped up there,
held or not. In the repair session, read from the database, it gives guides to
every net (818,122), and the router converged in ten iterations
(14,756, 3,018, 2,586, 430, 148, 62, 23, 20, 20, 0). That route rewired 1,420
untouched nets and every one of the 28 trunk nets, whose non-default rule the
global route dropped:

.. code-block:: none

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_2_0_net_1

The stage
---------

The stage now routes the changed nets in the repair session, then puts back
the trunk's original wiring (the 28 nets with the trunk's non-default rule or
a clock port) from the patched DEF, which the repair session writes before it
routes. Every other net with a wire within 0.5 um of a trunk wire on a common
layer (393 nets), and every net over the antenna ratio, loses its wiring. The
DEF session holds the rest and routes those, repairs antennas with diodes, and
the held wiring is written back.

=====================================  ====================  ====================
Step (run eco-route-odb)               Figure                Time
=====================================  ====================  ====================
Repair, resizer's view                 -0.886 to -0.006 ns   501 s
Changed nets, new nets                 718, 432              -
Route in the repair session            0 violations, 10 it.  1,957 s with writing
Trunk restored, nets around it         28, 393               -
Route of the 393 nets                  0 violations, 17 it.  697 s
Antenna rounds                         5 nets, then 0        about 5 minutes
Antenna nets in the final database     53                    -
=====================================  ====================  ====================

The 53 antenna nets were routed in the repair session, where no antenna check
runs, and the DEF session held them unchecked. The DEF session now also
unwires every net over the ratio before it holds the others
(``ECO_CLEAR_ANTENNA``).

Incremental global route
------------------------

Sign-off's timing group on the result of run ``eco-route-odb`` read -9.92 ns
at ss with 1,062 endpoints failing. The worst path runs through nets that the
route had rewired far from their old corridors:

.. code-block:: none

   10  539.2242  4.0364  3.0868  14.1188 ^ u_tile1/u_merge/_06171_/X (sky130_fd_sc_hd__buf_2)
    1  520.0041  5.5003  4.0766  26.6674 ^ u_tile1/u_merge/_10167_/Y (sky130_fd_sc_hd__a21oi_4)

The repair session's global route, and before it the antenna repair's, gave
every net a new guide, and the detailed router rerouted untouched nets along
them. Run ``eco-route-inc`` keeps the stored guides. The antenna repair moved
to the DEF session, and ``global_route -start_incremental`` follows the
repair, because with it in memory ``repair_timing`` stopped at once:

.. code-block:: none

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Every unwired net and every new net (one pin reconnected) is marked changed,
and ``-end_incremental`` gives guides to those alone (792,290 guides in all,
most of them stored). Without the antenna diodes the repair made 58 new nets
instead of 432, and reached -0.019 ns in its own view. The detailed route
converged in 14 iterations (7,689, 3,139, 2,753, 808, 400, 244, 173, 129,
121, 105, 76, 24, 24, 0) and still rewired 1,702 untouched nets and the 28
trunk nets, which the DEF session then restored.

The route of the held design on this result had 666 nets to route: 392 around
the restored trunk, 216 over the antenna ratio (the repair session no longer
repairs them) and 58 that the repair session's route left without wiring, as
many as the new nets. One trunk net, ``clk_trunk_2_0_net_1``, was over the
antenna ratio in the input and is kept as it was. That route fell from
18,279 violations to 168 in eight iterations and then settled near 90 (91
after 40 iterations), the same blocking by held wires as in run
``eco-route-all``, so it was stopped. Left without the antenna nets (450
nets to route) it settled near 92 as well (9,105, 4,613, 4,012, 1,001, 388,
182, 145, 120, 111, 106, 95, 93, 92, 92), whereas the 393 nets around the
trunk alone routed clean in run ``eco-route-odb``. The difference is the 58
new nets, whose pins sit on new cells under held wires: the incremental global
route gave them no guide although one pin of each was reconnected, so the
repair session never routed them. Run ``eco-route-inc`` therefore has no final
database and no sign-off. Getting the new nets into the incremental route
(created after ``-start_incremental``, or given guides of their own), and
repairing the antennas in the repair session, are the next steps.

New nets in the incremental route
---------------------------------

A trial on the routed database of run ``backend-pass5`` showed which nets the
incremental global route knows. Of four buffers added by hand, the two whose
nets were made before ``-start_incremental`` got no guide, one of them with a
pin reconnected after it, while the net made after it and the net destroyed
and made again after it got two guides each. The repair session now destroys
each new net after ``-start_incremental`` and makes it again under the same
name with the same pins.

Run ``eco-route-renet`` is the stage with that change. The repair was the
same as in run ``eco-route-inc`` (-0.019 ns in the resizer's view, 727 changed
and 58 new nets). The route in the repair session converged to 0 violations
and left no net without wiring, with 228 nets over the antenna ratio. The
held-wiring route restored 29 trunk nets, unwired 396 nets near them and 218
antenna nets, routed the 614 nets clean in 730 s, and two antenna rounds (46
nets, then 2) left none. ``signoff run`` (without ``--record``) then read:

.. code-block:: none

   OPEN  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: clk_trunk_2_0_net_1 on met3 at clk_trunk_3_0_buffer_0/A (ratio 467.55, at most 400.00)
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_tile2/u_merge/_07680_/Y 133.5 fF (at most 132.8)
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.50668 ns (at least 0), u_tile1/u_merge/candidate[48]$_DFF_P_/Q to u_tile1/u_merge/candidate[61]$_DFF_P_/D; 96 of 28122 endpoints miss, by 11.19 ns in all

   FAIL  routing      4 of 8 items passed
         fail shorts: 15 shorts: net2715 to u_tile2/net5945 on met1 at 3115.218 455.430 um, ...
   FAIL  lvs          9 of 10 items passed
         fail shorts: 13 shorts: u_tile3/u_merge/u_cover/net1258 [ANTENNA_1819/DIODE (4103.20, 246.16)] with u_tile2/u_merge/net3834 ...
   FAIL  drc          3 of 5 items passed
         fail rule/m1.2: 11 of 'm1.2 : min. m1 spacing : 0.14um' ...
         fail rule/m3.2: 4 of 'm3.2 : min. m3 spacing : 0.3um' ...
   SIGNOFF FAIL palpa_rrg (not signed off): 23 passed; failed: routing, drc, lvs, record; open: antenna, slack, electrical

Hold passed at every corner (+0.058 ns at ff). The record check failed
because the run was made without ``--record``. Four causes stand out:

- The spliced result is not clean. The DRC deck and LVS found 15 shorts, and
  the LVS lines name diodes among the shorted pins. Their cause was not
  traced further before the held-wiring route was dropped (below).
- The trunk net over the ratio was kept as it was in the held-wiring route,
  so nothing repaired it.
- The worst path's nets were changed by the repair and estimated from
  placement in its view. ``candidate[48]`` is about 1,000 um long (995.7 um
  before the ECO, 998.6 um after) and was extracted at 207 fF, far above its
  estimate, so the repair saw -0.019 ns where sign-off reads -0.507 ns.
- The database read from the spliced DEF is flat. Our own timing of it with
  the extracted SPEF left 72,354 drivers unannotated and 5,061 partly
  annotated, because the SPEF reader
  looks up instance names such as ``u_tile3/_165_`` through a hierarchy that
  the flat database no longer has (``report_parasitic_annotation``; the same
  SPEF on the hierarchical input database annotates all but 1,759 drivers, the
  ports and tie cells). The stage's own timing report of that database
  (+1.686 ns) was therefore wrong, and a second repair on it could not have
  read its parasitics.

The next attempts therefore kept the whole stage in the repair session, whose
database keeps its hierarchy and guides, without the held-wiring route. Sign-off's
clock checks had passed on run ``eco-route-renet``, where only the 29 trunk
nets were put back and 44 other clock nets kept the repair session's wiring,
so the trunk was no longer restored either.

One session
-----------

Run ``eco-route-one`` kept the stage in the repair session: the same repair
and route (0 violations after 1,365 s), then ``repair_antennas`` on the routed
wires, as the stock flow does after its detailed route. It found 380
violations on 228 nets and inserted 622 diodes, but its global route update
took the trunk's non-default rule off four trunk nets and then stopped:

.. code-block:: none

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_2_0_net_1
   [ERROR GRT-0183] Net u_tile1/u_scan_even/port0_wdata\[29\]: heap underflow during 3D maze routing.

Diodes placed by the stage itself next to the 271 violating gate pins, in a
session of their own read from the routed database, did not route either. In
a fresh session the detailed router leaves routed nets alone for its first
iterations, never joined the diodes to their nets and stopped:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 660.
   [ERROR DRT-0206] checkConnectivity error.

The 660 violations are all on the trunk's nets, 627 met3 spacing faults and
33 minimum-area faults on met3 and met4 vias (for example 78 on
``clk_trunk_2_2_net_1``). The same database read afresh and routed for one
iteration without any change showed the same 659, so the router reads the
trunk's non-default wiring as faulty in every fresh session. This is why the
repair session's route rewires the trunk, and it did so within the stored
guides in run ``eco-route-renet``. The diodes now go in inside the repair
session: the nets that gain one lose their wiring inside a second incremental
global route and are routed again, and a trunk net among them gives up its
non-default rule, without which the global route stopped above.

Run ``eco-frozen``
------------------

Run ``eco-frozen`` ran the stage in one session on run ``backend-pass5``
(flow/eco.tcl): the same repair, the route of the changed nets, three rounds
of diodes and fill, with the final database written by the repair session.

=====================================  ==========================  =========
Step (run eco-frozen)                  Figure                      Time
=====================================  ==========================  =========
Repair, resizer's view                 -0.886 to -0.019 ns         about 4 min
Changed nets, new nets                 727, 58                     -
Route of the changed nets              0 violations                1,346 s
Antenna round 1                        228 nets, 271 diodes, the   about 35 min
                                       rule cleared on 4 trunk
                                       nets
Antenna round 2                        19 nets, 26 diodes          about 10 min
Antenna round 3                        6 nets, 6 diodes            about 10 min
Final database                         2 antenna nets, 0 nets      5,605 s in all
                                       without wiring
=====================================  ==========================  =========

The database is connected as far as the router can tell, but its clock trunk
is not. Eleven of the trunk's nets, which carry the non-default rule, have
route segments reduced to a single point, where run ``backend-pass5`` has
none. ``clk`` lost the met3 segment from its port to the first via, so the
port is open:

.. code-block:: none

   backend-pass5  - clk ( PIN clk ) ( clk_trunk_buffer_0 A ) ... + ROUTED met3 ( 460 483140 0 ) ( 12190 * 300 ) NEW met2 ...
   eco-frozen     - clk ( PIN clk ) ( clk_trunk_buffer_0 A ) ... + ROUTED met3 ( 460 483140 0 ) NEW met2 ...

``clk_trunk_net_0`` fell from 605 um of wire to 349 um. The SPEF of the views
then has a ``*CONN`` section without a pin for ``clk``, and the Liberty view
stopped on it (``STA-1670 ... syntax error``). ``signoff run`` on this database (``--record`` given, the figures not kept,
because ``make signoff`` still signs off run ``backend-pass5``) confirmed it:

.. code-block:: none

   FAIL  routing      4 of 8 items passed
         fail opens: 11 of 79746 signal nets open: clk (clk_trunk_buffer_0/A on li1 at 17.723 485.180 um does not reach port clk), ...
   FAIL  lvs          9 of 10 items passed
         fail opens: 11 opens: clk is in 2 pieces, the smallest with clk_trunk_buffer_0/A (20.01, 485.52), ...
   ERROR corners      6 of 7 items passed
         error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/ss_100C_1v60.spef line 572228, syntax error
   FAIL  drc          3 of 6 items passed
         fail rule/m3.2: 11 of 'm3.2 : min. m3 spacing : 0.3um' ...
         fail rule/m3.6: 10 of 'm3.6 : min. m3 area : 0.240um²' at ... (12.19, 483.14) ...
         fail rule/m4.4a: 13 of 'm4.4a : min. m4 area : 0.240um²' ...

Every timing group stopped on the SPEF, so the run gives no timing figure.
One of the 34 DRC faults, the m3.6 fault at 12.19, 483.14 um, is the lone
met3 point of ``clk``. The others were not traced.

The detailed router reads the trunk's wiring as faulty in every fresh
session, and the wiring that it writes back for the nets it then reroutes
loses segments. The faults are the router's own reading: the routed database
of run ``backend-pass5``, which passes the DRC deck, read afresh and routed
for one iteration without any change, showed 711 met3 spacing faults, all on
the trunk's nets (42 on ``clk_trunk_net_4``). The held-wiring route avoided
this by putting the trunk's original wiring back.

A trial on the repair session's routed database held the 29 trunk nets
instead: each net's wire was detached, its shapes made special wires of type
COREWIRE, its guides cleared and the net made special. One iteration of the
detailed router then found no fault, and with the special wiring removed and
each wire attached again, all 29 nets had their wiring unchanged. The next
step is to hold the trunk so through every detailed route of the repair
session, and to give the trunk nets over the antenna ratio their diodes
without rerouting the rest of the trunk.

Run ``eco-hold``: the trunk held in the stage
---------------------------------------------

flow/eco_hold.tcl now holds the trunk through every detailed route of the
stage (``route_and_count`` in flow/eco_droute.tcl): before the route each
wired trunk net, a net with a non-default rule or a clock net with a port,
has its wire detached and kept, its shapes copied into a special wire
(segments as COREWIRE, vias as they were), its guides cleared and the net
made special; after the route the copy is removed and the kept wire attached
again, and a trunk net whose wiring then differs stops the stage. ``make
eco-hold-selftest`` runs the hold on the stage's input and must give every
trunk wire back unchanged (29 nets, 2,118 shapes on run ``backend-pass5``),
and must stop when one held wire was replaced (it stops on ``clk``).

The input's antenna nets now get their diodes right after the repair and are
routed with the changed nets, so the diode rounds only take what the route
itself adds. Run ``eco-hold`` is the stage on run ``backend-pass5``
(build/final), at six threads:

=====================================  ==========================  =========
Step (run eco-hold)                    Figure                      Time
=====================================  ==========================  =========
Repair, resizer's view                 -0.886 to -0.019 ns,        260 s
                                       slew 95 to 2, capacitance
                                       11 to 0
Diodes for the input's antennas        268 on 223 nets, the rule   -
                                       cleared on 1 trunk net
Changed nets, new nets                 943, 58                     -
Route, 28 trunk nets held              0 violations, trunk given   1,672 s
                                       back unchanged
Antenna round 1                        24 nets, 26 diodes          about 9 min
Antenna round 2                        2 nets, 2 diodes            about 9 min
Antenna round 3                        1 net, 1 diode              about 9 min
Final database                         0 antenna nets, 0 nets      3,703 s in all
                                       without wiring
=====================================  ==========================  =========

The stage's report (reports/eco.rpt) of this run was deleted when a later
make call started the stage again by mistake on a changed script; the
figures above were read from it while the run went on, and the other
reports of the run are kept.

``signoff run`` on build/final (``-D final=build/final``, no ``--record``):

.. code-block:: none

   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row palpa_rrg:antenna:nets: remove the row
   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_tile1/u_scan_even/port0_wdata[12]$_DFF_P_/SCD 1.685 ns (at most 1.5), ...
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_tile2/u_merge/_07680_/Y 134.2 fF (at most 132.8)
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.46439 ns (at least 0), u_tile1/u_merge/candidate[48]$_DFF_P_/Q to
              u_tile1/u_merge/candidate[61]$_DFF_P_/D; 83 of 28122 endpoints miss, by 8.085 ns in all
   figures: ... setup_slack_ns=-0.46439 hold_slack_ns=0.050172 ... power_mw=156.34

The clock trunk is whole (no open, LVS clean), DRC is clean and no net is
over the antenna ratio. The stage's own extraction (reports
eco_final_ss_100C_1v60.rpt) read the same setup figures as sign-off, -0.464
ns, 83 endpoints and -8.085 ns in all, so the second pass repairs against
sign-off's view. The worst path ends in a merge-engine gate driving a 158 fF
net (``u_tile1/u_merge/_08508_``, a221o_4, 1.21 ns), a net that the repair
had estimated from placement.

Second pass (runs ``eco-hold2a``, ``eco-hold2b``, ``eco-hold2``)
-----------------------------------------------------------------

The second pass runs the same stage on run ``eco-hold``'s database
(build/final2), so that the repair starts from extracted values of the nets
that the first pass changed. It took three starts:

- Run ``eco-hold2a`` stopped in ``repair_timing`` with a segmentation fault:

  .. code-block:: none

     [INFO RSZ-0099] Repairing 119 out of 119 (100.00%) violating endpoints...
     Signal 11 received
      2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
      3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin
      5# rsz::Rebuffer::rebufferPin(sta::Pin const*) in /usr/local/bin/openroad.bin

  ``repair_timing`` switches the estimator to detailed-routing parasitics
  when ``design_is_routed`` answers yes, and its buffering then builds each
  net from the global router's routes, which this session has not made. On
  the first pass, ``repair_design`` had added buffers before it, so some
  nets had no wiring and the question was answered no. The stage now answers
  no around its two ``repair_timing`` calls, so both passes estimate the nets
  they change from placement.
- Run ``eco-hold2b`` repaired to -0.116 ns in its own view (one endpoint),
  but ``repair_design`` found 7 slew and 5 capacitance misses on extracted
  nets and changed nothing, because it judges a net by its placement
  estimate. The run was stopped in its route. The stage now sizes up the
  driver of each pin that the extracted view still reads over its limit,
  among the sizes of its cell that are not don't-use, or, with the driver at
  its largest size, puts a buf_8 beside it that takes over the net (three
  rounds at most). A session on run ``eco-hold``'s database with its
  extracted parasitics showed both remaining misses driven by cells at their
  largest size (sdfxtp_4 and o2111ai_4), and the two buffers cleared them in
  the estimate.
- A start that routed with those two buffers stopped in its first diode
  round: the diode names of the first pass were taken (``dbInst_create``
  returned NULL). Diodes now get the next free name, and the diode round
  unlocks only the diodes it has just placed.

Run ``eco-hold2`` (build/final2), at six threads, from run ``eco-hold``'s
database and the stage of commit 5069d67:

=====================================  ==========================  =========
Step (run eco-hold2)                   Figure                      Time
=====================================  ==========================  =========
Before the repair, extracted           -0.464 ns (TNS -8.09), 2    82 s
                                       slew, 1 capacitance
Repair, resizer's view                 -0.116 ns (1 endpoint),     99 s
                                       0 slew, 0 capacitance; two
                                       buf_8 after drivers at
                                       their largest size
Changed nets, new nets                 286, 22                     18 s
Route, 28 trunk nets held              0 violations, trunk given   881 s
                                       back unchanged
Antenna rounds                         3 nets, 4 diodes; then 0    490 s
Final database                         0 antenna nets, 0 nets      1,589 s in all
                                       without wiring
=====================================  ==========================  =========

Sign-off of run ``eco-hold2`` (``signoff run signoff/palpa_rrg.toml -D
final=build/final2 --record``; runs/signoff.csv holds its figures):

.. code-block:: none

   slack       open  setup/func/ss_100C_1v60: -0.32431 ns (at least 0), u_tile1/u_merge/candidate[48]$_DFF_P_/Q to
                     u_tile1/u_merge/candidate[61]$_DFF_P_/D; 44 of 28122 endpoints miss, by 4.014 ns in all
   slack       pass  hold/func/ff_n40C_1v95: 0.05026 ns; setup/shift/ss_100C_1v60 output: 2.7968 ns, scan_en to scan_out[8]
   electrical  fail  pending/*: nothing fails under the pending row palpa_rrg:electrical: remove the row
   antenna     fail  pending/nets: nothing fails under the pending row palpa_rrg:antenna:nets: remove the row
   routing, lvs, drc, clocks, ir, power, equiv, rtl, gatesim, crossings: pass
   figures: setup_slack_ns=-0.324308 hold_slack_ns=0.05026 power_mw=156.34 clock_skew_ns=0.757 ir_drop_pct=0.4525

The two pending rows that nothing fails any more were removed. Setup is the
only sign-off miss. The worst path is the same merge step as on the first
pass: the launch flop's output drives 0.22 pF (1.45 ns) and the last gate,
an a221o_4, drives 0.158 pF (1.14 ns) across tile 1's spread, and launch and
capture hang on different taps of the trunk. The repair's own view again
read better than the extraction (-0.116 against -0.324 ns): the nets it
changes are estimated from placement, and their routes in the congested,
routed design are longer.

Third stage: extracted wiring read again after each repair
----------------------------------------------------------

Both passes landed short of the repair's own view (-0.019 against -0.464 ns
on the first, -0.116 against -0.324 ns on the second). Two causes were
measured on the routed database of the clean rebuild (run
``make-signoff-clean2``, the same routed database as run ``backend-pass5``):

- **Resized drivers.** The resizer estimates from placement every net that
  it touches, also a net whose driver it only resizes and whose wiring the
  route keeps. Such a net leaves its extracted parasitics for the placement
  estimate.
- **Resistance of the estimate.** ``make eco-calibrate`` compares the
  placement estimate of every net of the routed database with its
  extraction at ss (flow/eco_calibrate.tcl and flow/eco_calibrate.py; run
  ``eco-calibrate``). The capacitance estimate is close on the long nets,
  and the resistance falls short by half on nets of 0.05 pF and more
  (resistance is the sum of a net's resistors, vias included on the
  extracted side):

.. code-block:: none

     estimated C (pF)    nets  C ratio median    p90  R ratio median    p90
     0.000 to  0.005   44560            0.81   1.05            6.10  12.29
     0.005 to  0.010   10133            0.85   1.00            3.46   4.55
     0.010 to  0.020    7986            0.88   1.04            2.75   3.93
     0.020 to  0.050   10004            0.93   1.11            2.44   3.48
     0.050 to  0.100    5452            0.97   1.16            1.91   2.82
     0.100 to  1.000    1556            1.04   1.58            1.52   2.98

The stage (flow/eco.tcl) has two options for this, both off by default so
that ``make`` still builds the frozen design as before:

- ``ECO_REANNOTATE`` = 1 repairs setup in up to three rounds; after each round, the nets whose pins
  (instance and pin names) are those of the input get their extracted
  parasitics back from the input's SPEF (flow/spef_keep.py writes the part
  of the SPEF for those nets), and the next round starts from that view; a
  round that does not raise the worst slack by 5 ps ends the repair;
- ``ECO_WIRE_SCALE`` = 1.0 1.5 estimates the nets it changes with the
  signal wire's resistance raised 1.5 times, from the table's two rows above
  0.05 pF; capacitance stays as it was.

Run ``eco-reannotate`` (build folder of its own, six threads) is a first pass
on the clean rebuild's routed database with both options, beside the clean
run's first pass with neither, so the two differ only in the stage's
options:

=====================================  ==================  ==================
Step                                   Options off         Options on
                                       (make-signoff-      (eco-reannotate)
                                       clean2)
=====================================  ==================  ==================
Before the repair, extracted           -0.886 ns, 95       -0.886 ns, 95
                                       slew, 11 capacit.   slew, 11 capacit.
Setup round 1, kept nets extracted     -                   -0.159 ns (TNS
                                                           -1.27)
Setup round 2, kept nets extracted     -                   -0.047 ns (TNS
                                                           -0.08)
Setup round 3, kept nets extracted     -                   +0.011 ns
After the repair, own view             -0.019 ns (TNS      +0.011 ns, hold
                                       -0.019), hold       +0.049 ns
                                       +0.057 ns
Repair time                            403 s               918 s
Changed nets, new nets                 944, 59             972, 55
Route                                  3,041 s, 0          3,281 s, 0
                                       violations          violations
Antenna rounds                         26, 1, 0 nets;      29, 2, 1 nets;
                                       2,310 s             stopped in the
                                                           third round's
                                                           route
Extracted (ECO's own extraction)       -0.494 ns, 83       not reached
                                       endpoints, TNS
                                       -9.154; hold ff
                                       +0.050 ns
=====================================  ==================  ==================

The repair with options off read -0.019 ns in its own view, and -0.494 ns
once routed and extracted; with the kept nets' extraction read again after
its first round, the repair with options on read -0.159 ns, which shows how
much the estimate of resized nets had hidden.
Three rounds reached +0.011 ns in a view where only 247 nets are estimated.
The run with options off finished its first pass (-0.494 ns at its
extraction) and was stopped in its second pass at the end of the session.
Run ``eco-reannotate`` was stopped in its third antenna round, so it has no
extracted result: whether the options close the gap to sign-off is not
known, and they stay off until a pass with them is extracted and signed off.

One weakness stands: read_spef does not find every kept net in the timing
graph of the hierarchical session. The log shows at least 1,000 warnings
STA-1650 (the message limit), for nets such as u_tile1/u_merge/_08587_,
which keep whatever parasitics they had, extracted or estimated. The cause
was not found.

Fourth stage: a judged view, and sizing rounds
----------------------------------------------

Run ``eco-reannotate2`` (build folder final2r, stage of commit 0b10423) is a
second pass with both options on the first pass of the clean rebuild
(build/final, -0.494 ns extracted). Its rounds read -0.225, -0.172 and
+0.051 ns with the kept nets' extraction read again; it routed with 0
violations and 3 antenna nets repaired to 0. Its extraction read -0.280 ns
(61 endpoints, TNS -6.349 ns, hold +0.051 ns at ff). Run ``eco-reannotate1``,
the same stage as a first pass, repeated run ``eco-reannotate``'s rounds
(-0.159, -0.047, +0.011 ns) and stopped with a Tcl error after its fill,
because flow/eco.tcl was changed while the run was reading it: OpenROAD
reads its script as it runs, so later runs use a copy of the scripts.

Run ``eco-reannotate-fix`` traced the gap on run ``eco-reannotate2``'s
database, in sessions of their own:

- In one corner, with the kept nets' input extraction and a placement
  estimate of the 238 other nets, the worst endpoint
  (u_tile2/u_merge/candidate[52]) read -0.230 ns, close to its extraction
  (-0.280 ns). The repair's own session, with two corners, read +0.155 ns on
  the same endpoint.
- **Cause.** In a session with two corners, read_spef, with -corner or
  without, leaves every net that its file does not cover without parasitics,
  even one estimated just before. The Q net of
  u_tile2/u_merge/candidate[43] read 0.124 pF estimated and 0.011 pF (its
  pins only) once the kept nets' file was read. So after each round every
  changed and new net was timed without its wire. The coupling capacitors of
  kept nets to nets that were left out were the cause of the STA-1650
  warnings.
- **Fix** (commit 44624ba). flow/spef_keep.py grounds coupling capacitors to
  left-out nets, and takes every net that it does not keep from a placement
  estimate written by estimate_parasitics -spef_file, so the file read back
  covers every net. The same session then read -0.224 ns. Three nets that a
  few coupling capacitors name are still not found (STA-1650).
- With the fix, a second pass judged -0.357 ns after its first round, where
  its own view read -0.120 ns, and -0.323 ns after its second; it was
  stopped. The resizer estimates from placement every net it touches, and
  that estimate is optimistic on the long nets of the merge engines.
- Run ``eco-estimate-view`` repaired in a view where every net is estimated,
  which is the view the resizer keeps up to date. At the start that view read
  -0.320 ns against -0.494 ns extracted (second pass, build folder final2e)
  and -0.498 ns against -0.886 ns (first pass, final_e). After one round it
  read +0.050 and +0.023 ns, but the judged view read -0.385 and -0.886 ns:
  the repair fixed the paths that the estimate sees, not the ones that the
  extraction sees. Both were stopped, since the next round's margin (0.485
  and 0.959 ns) would have touched most of the merge engines.
- In the judged view, a resize (replace_cell) keeps the file's parasitics on
  its nets. A repair_timing limited to sizing read +0.043 ns in its own view
  and -0.230 ns once the same file was read again; two more sizing rounds,
  each judged, read +0.032 and +0.043 ns, then changed nothing (39 resized
  cells in all).

Stage of commit 6316403: the first round uses every move, and the rounds
after it only resize cells, each judged, with a setup margin of 0.1 ns:

=====================================  ==================  ==================
Step                                   Second pass         First pass
                                       (eco-size2,         (eco-size1,
                                       final2s)            final_s)
=====================================  ==================  ==================
Before the repair, extracted           -0.494 ns           -0.886 ns
Round 1 (every move), judged           -0.357 ns (own      -0.159 ns (own
                                       view -0.120)        view -0.021)
Sizing rounds, judged                  -0.165, +0.039,     -0.020, +0.038,
                                       +0.039 ns           +0.044, +0.044 ns
Repair time                            1,115 s             1,273 s
Changed nets, new nets                 695, 31             1,247, 55
Route                                  1,720 s, 0          2,310 s
                                       violations
Antenna rounds                         4, 0 nets; 749 s    32 nets, stopped
Extracted (ECO's own extraction)       -0.225 ns, 19       not reached
                                       endpoints, TNS
                                       -1.416; hold ff
                                       +0.051 ns
=====================================  ==================  ==================

Run ``eco-size2`` read +0.030 ns on its own database in the judged view
against -0.225 ns extracted. On the worst extracted path
(u_tile2/u_merge/candidate[43] to candidate[22]), the nets that kept their
pins and were rerouted came out as before (u_tile2/u_merge/net879
0.0624 pF judged, 0.0623 pF extracted; net279 0.0428 and 0.0412 pF), but a
net that the first round's buffer made did not: u_tile2/u_merge/net7066
(rebuffer7066) drove 0.074 pF in the estimate and 0.182 pF once routed
through the held wiring around it. So the stage has a third option,
``ECO_SIZING_ONLY`` = 1, where every round only resizes cells: on a second
pass, the first pass's buffers are routed and extracted, and a sizing round
keeps every net.

Sign-off of run ``eco-size2`` (``signoff run signoff/palpa_rrg.toml -D
final=build/final2s --record``, 3,189 s; the folder is now build/final2):

.. code-block:: none

   OPEN  slack        44 of 45 items passed, 681 s
         fail setup/func/ss_100C_1v60: -0.22487 ns (at least 0), u_tile2/u_merge/candidate[43]$_DFF_P_/Q to
         u_tile2/u_merge/candidate[22]$_DFF_P_/D; 19 of 28122 endpoints miss, by 1.416 ns in all
   ERROR macros       6 of 7 items passed, 650 s
         error lef/sky130_sram_1kbyte_1rw1r_32x256_8: macro sky130_sram_1kbyte_1rw1r_32x256_8: there is no file
         build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef
   PASS  drc          3 of 3 items passed, 3189 s
   figures: ... power_mw=156.34 period_ns=12.5 setup_slack_ns=-0.22487 hold_slack_ns=0.050673 ...
   SIGNOFF FAIL palpa_rrg (not signed off): 27 passed; failed: macros; open: slack

The SRAM's LEF copy (flow/sram_lef.sh) was missing from this build folder:
``make signoff`` did not list it, and only the detailed route's ``final``
target made it. The Makefile now makes it for both sign-off targets. Made
again, the macro check alone (``--only macros``) passed 7 of 7 items on the
same database. Every other check passed: hold +0.051 ns, electrical,
antenna, DRC, LVS, routing, IR drop, power (156.3 mW) and the rest. The own
checks passed the scan shift, the reset simulation and the targets, and
failed the clock skew inside a tile at ss (0.668 to 0.867 ns against 0.5 ns;
0.921 ns across ``clk`` against 1.0 ns).

Run ``eco-sizing2`` (build folder final2z, stage of commit 407cd91 with
``ECO_SIZING_ONLY`` = 1) is a second pass on the same first pass with sizing
rounds only: judged -0.225, -0.164 and -0.164 ns (211, 40 and 33 cells
resized), 697 changed and 4 new nets. Sizing stopped gaining on the merge
step into u_tile2/u_merge/candidate[37]. It routed with 0 violations
(3,121 s) and 2 antenna nets repaired to 0, and its extraction read
-0.161 ns (5 endpoints, TNS -0.201 ns, hold +0.051 ns at ff): the judged view
and the extraction agree within 3 ps, since no round made a net. Sign-off's
timing group alone (``signoff run ... -D final=build/final2z --only slack``,
no record) read the same:

.. code-block:: none

   OPEN  slack        44 of 45 items passed, 367 s
         fail setup/func/ss_100C_1v60: -0.16115 ns (at least 0), u_tile2/u_merge/candidate[61]$_DFF_P_/Q to
         u_tile2/u_merge/candidate[37]$_DFF_P_/D; 5 of 28122 endpoints miss, by 0.2007 ns in all
   figures: period_ns=12.5 setup_slack_ns=-0.16115 hold_slack_ns=0.050794

So the sizing-only second pass is the better database (-0.161 against
-0.225 ns), but it has not had the full sign-off, and the frozen design stays
run ``eco-size2`` until it has. Run ``eco-sizing3`` (final3z), the
same on run ``eco-size2``'s result, judged -0.197 and then -0.206 ns and was
stopped: sizing cannot shorten the buffer's net of the worst path.

Full sign-off of run ``eco-sizing2`` (``make signoff`` with ``FROZEN`` = final2,
commit 1e0b917, build/signoff_full; the longest check, DRC, ended 3,132 s after
the start of ``signoff run``):

.. code-block:: none

   OPEN  slack        44 of 45 items passed, 605 s
         fail setup/func/ss_100C_1v60: -0.16115 ns (at least 0), u_tile2/u_merge/candidate[61]$_DFF_P_/Q to
         u_tile2/u_merge/candidate[37]$_DFF_P_/D; 5 of 28122 endpoints miss, by 0.2007 ns in all
   PASS  macros       7 of 7 items passed, 358 s
   PASS  drc          3 of 3 items passed, 3132 s
   SIGNOFF OPEN palpa_rrg (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, the macro check among them with the SRAM's LEF
copy in place. The own checks passed the scan shift, the reset simulation
and the targets, and failed the clock skew inside a tile at ss (0.665 to
0.865 ns against 0.5 ns; 0.919 ns across ``clk``). The remaining misses were
closed by resizing leaf delay stages (record ``clock-stages``, run
``eco-stages2``), which is now the frozen design.

What stands
-----------

``make eco`` runs the one-session stage on the detailed route into
build/final with the options off (the first pass of run
``make-signoff-clean2``), and a second pass on its result into build/final2
with ``ECO2_OPTIONS`` (``ECO_REANNOTATE`` = 1, ``ECO_WIRE_SCALE`` = 1.0 1.5,
``ECO_SIZING_ONLY`` = 1, ``ECO_CLOCK_STAGES`` = 1; run ``eco-stages2``,
record ``clock-stages``), which is the frozen design that ``make signoff``
signs off (``FROZEN`` = final2). The clock trunk is held through every
route, the input's antennas are repaired in the first route, and both passes
end DRC, LVS, routing and antenna clean at sign-off. Run ``eco-stages2`` was
made by the commands of flow/eco.mk's recipes on a copy of the scripts of
commit 4f1b29f; the first pass was made by the stage of commit 6c2357f, which
with the options off repairs as the later ones do. Neither pass has been
rebuilt by ``make`` since, so that the same database comes back from a clean
checkout is not shown.
