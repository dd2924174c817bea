ECO stage
=========

Runs ``eco-pass4`` and ``eco-pass5`` ran flow/eco.tcl on the routed databases
of runs ``backend-pass4`` and ``backend-pass5``. The stage repairs with the
sign-off extraction read into both corners, routes the nets it changed and
repeats the antenna repair on the routed wires.

Parasitics
----------

The first attempt (run ``backend-pass3``) stopped in the resizer with
RSZ-0074 because a global route was in memory. Now every net is first
estimated from placement and then annotated from the SPEF of each corner, and
no global route exists until the repair is done. The resizer keeps the
extracted values on untouched nets and re-estimates only those it changes
(``u_output/net1774`` stays at 0.2906 pF through the repair, while the changed
``u_output/net1771`` goes from 0.4524 to 0.1771 pF). Our extraction of the
input is identical to sign-off's, and it times to the same -1.128 ns. Three
errors were met on the way and are avoided by the order of the steps:

.. code-block:: none

   [ERROR EST-0104] inconsistent parasitics state
   [ERROR DRT-1231] Pin u_tile1/u_merge/_05690_/B1 does not have access point
   [ERROR DRT-0352] Input route guides are congested.

Fill removal and the antenna repair's route update must come before the
parasitics are set up, the antenna repair must come before any wiring is
removed, and each antenna repair needs ``-allow_congestion``.

Results
-------

=====================================  ====================  ====================
Figure (ss, func)                      eco-pass4             eco-pass5
=====================================  ====================  ====================
Setup before, extracted                -1.128 ns             -0.886 ns
Setup after repair, resizer's view     -0.321 ns             -0.006 ns
Slew / capacitance misses after        22 / 1                2 / 0
Cells changed by the repair            438 (0.6%)            -
Nets rerouted                          1,030 and 486 new     718 and 432 new
Antenna nets before / after rounds     209 / 0               223 / 0
Detailed routing, all calls            about 64 minutes      55 minutes
Whole ECO session                      4,427 s               4,168 s
=====================================  ====================  ====================

The routed result of run ``eco-pass4`` could not be used. The detailed router
rewrote nets that the ECO never touched. ``clk`` lost its met3 segment from
the port (``met3 ( 460 483140 0 ) ( 12190 * 300 )`` became ``met3 ( 460
483140 0 )``), seven of the 28 trunk nets lost over 20% of their capacitance
(``clk_trunk_1_0_net_1`` from 179 to 62 fF), and the extraction of the result
stopped:

.. code-block:: none

   [WARNING RCX-0114] Net 338 clk does not start from an iterm or a bterm
   [ERROR STA-1670] final_ss_100C_1v60.spef line 568978, syntax error

Run ``eco-pass5`` met the same fault on the next database: its antenna rounds
left 58, 9, 1 and then 0 nets, and both extractions of the result stopped
with ``[WARNING RCX-0114] Net 338 clk does not start from an iterm or a
bterm`` and a SPEF that OpenSTA cannot read, so neither ECO'd database was
signed off. 253 rerouted nets of run ``eco-pass4`` with unchanged pins also came back over 25% heavier, some
twenty times (``u_tile1/u_merge/_00481_`` from 37 to 736 fF), because the
full global route of the stage ran with congestion allowed. The routing calls
took about 64 minutes, barely less than a full route. ``make signoff`` signs
off the detailed route for now, and ``make eco`` runs the stage into
build/final. Holding the trunk and the untouched nets during the route (their
wires saved and restored, or made special as fixed wiring) and an incremental
global route are the next steps. Both were tried afterwards, and run record
``eco-route`` gives the results.
