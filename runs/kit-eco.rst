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
