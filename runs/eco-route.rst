ECO route
=========

Runs ``eco-pass4`` and ``eco-pass5`` (record ``eco-stage``) showed that the
detailed router, given a global route of every net, rewrites nets that the ECO
never touched, and it cut ``clk`` from its port. The ECO stage now routes in a
session of its own, read from the DEF that the repair session writes with the
changed nets unwired (flow/eco_route.py). Nets that keep their wiring are
turned into special nets whose shapes are special wires, so that both routers
see them as fixed metal, and flow/eco_splice.py writes their original wiring
back into the routed DEF. The repair of run ``backend-pass5`` was the same in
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

What stands
-----------

``make eco`` runs the stage end to end (flow/eco.mk), but on run
``backend-pass5`` its held-wiring route does not finish, so ``make signoff``
still signs off the detailed route (``FROZEN`` = backend). Open are the
result of run ``eco-route-inc`` through the held-wiring route, its extraction
and sign-off, and then the kit update's ECO on that frozen design.
