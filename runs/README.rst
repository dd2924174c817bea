Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with 5% OCV
and 375 ps setup uncertainty in the functional view, with placement
parasitics and ideal clocks unless a record says otherwise. A dash means the
stage did not produce the figure. Hold before the clock tree means little.

=======================  ============  =========  =========  ========  ========  =====  ========  ======================
Run                      Stage         WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Cells     Record
=======================  ============  =========  =========  ========  ========  =====  ========  ======================
synth-rects12-area       synthesis     -          -          -         -         -      133,791   synth-size.rst
synth-rects12-noabc      synthesis     -          -          -         -         -      83,911    synth-size.rst
synth-rects12            synthesis     -          -          -         -         -      79,198    synth-size.rst
synth-rects8             synthesis     -          -          -         -         -      63,537    synth-size.rst
place-rects8             placement     -4.883     -6,985     +0.120    0.099     -      63,537    place-rects8.rst
place-single-list        placement     -4.458     -5,997     +0.128    0.099     -      63,324    place-rects8.rst
place-split-register     placement     -4.138     -2,239     +0.128    0.099     -      64,503    place-repair.rst
place-repair             placement     -0.867     -371       +0.128    0.099     -      64,503    place-repair.rst
place-repair2            placement     -0.685     -43        +0.128    0.099     -      64,503    place-repair.rst
backend-trial            global route  -10.47     -          +0.15     41        -      64,503    backend-trial.rst
place-scan-area          placement     -0.519     -16        +0.129    0.100     -      64,503    place-scan-area.rst
merge-step               placement     -0.013     -0.013     +0.127    0.099     -      -         merge-step.rst
place-merge-step         placement     +0.102     0          +0.125    0.099     -      64,889    merge-step.rst
backend-pass1 (tree)     clock tree    -1.404     -410       +0.122    -         -      64,503    backend-pass1.rst
backend-pass1 (groute)   global route  -3.755     -2,260     -         31        -      64,503    backend-pass1.rst
backend-pass1 (signoff)  sign-off      -3.872     -          -0.317    -         0      64,503    backend-pass1.rst
backend-pass2 (tree)     clock tree    -0.622     -15        -         -         -      64,889    backend-pass2.rst
backend-pass2 (groute)   global route  -3.296     -1,843     -         22        -      64,889    backend-pass2.rst
place-wire-rc            placement     -0.298     -0.451     +0.115    0.099     -      64,889    place-wire-rc.rst
backend-pass3 (groute)   global route  -2.248     -1,215     +0.012    0         -      64,889    backend-pass3.rst
backend-pass3 (droute)   detail route  -          -          -         -         0      64,889    backend-pass3.rst
backend-pass4 (groute)   global route  -0.845     -55        +0.040    0         -      64,889    backend-pass4.rst
backend-pass4 (droute)   detail route  -          -          -         -         0      64,889    backend-pass4.rst
backend-pass4 (signoff)  sign-off      -1.128     -100.5     +0.015    -         0      64,889    backend-pass4.rst
clock-gates              clock tree    -          -          -         -         -      64,889    clock-leaves.rst
clock-leaves-up          clock tree    -          -          -         -         -      64,889    clock-leaves.rst
clock-leaves             clock tree    -          -          +0.127    -         -      64,889    clock-leaves.rst
place-density50          placement     -0.301     -0.455     +0.141    -         -      64,889    place-density.rst
place-density65          placement     -0.705     -0.907     +0.150    -         -      64,889    place-density.rst
backend-pass5 (place)    placement     -0.159     -0.159     +0.127    0.099     -      65,496    backend-pass5.rst
backend-pass5 (groute)   global route  -0.670     -58        +0.057    0         -      65,496    backend-pass5.rst
backend-pass5 (droute)   detail route  -          -          -         -         0      65,496    backend-pass5.rst
backend-pass5 (signoff)  sign-off      -0.886     -96.7      +0.057    -         0      65,496    backend-pass5.rst
eco-pass4                ECO repair    -0.321     -1.663     +0.056    -         -      64,889    eco-stage.rst
eco-pass5                ECO repair    -0.006     -0.006     +0.057    -         -      65,496    eco-stage.rst
eco-route-all            ECO route     -          -          -         -         231    65,496    eco-route.rst
eco-route-clock          ECO route     -          -          -         -         329    65,496    eco-route.rst
eco-route-trunk          ECO route     -          -          -         -         344    65,496    eco-route.rst
eco-route-free           ECO route     -          -          -         -         538    65,496    eco-route.rst
eco-route-pins           ECO route     -          -          -         -         392    65,496    eco-route.rst
eco-route-odb            ECO route     -          -          -         -         0      65,496    eco-route.rst
eco-route-odb (timing)   sign-off      -9.920     -3,399     -         -         -      65,496    eco-route.rst
eco-route-inc            ECO repair    -0.019     -0.019     +0.057    -         -      65,496    eco-route.rst
eco-route-inc (route)    ECO route     -          -          -         -         0      65,496    eco-route.rst
eco-route-renet          ECO route     -          -          -         -         0      65,496    eco-route.rst
eco-route-renet (sign.)  sign-off      -0.507     -11.19     +0.058    -         15     65,496    eco-route.rst
eco-route-one            ECO route     -          -          -         -         -      65,496    eco-route.rst
eco-frozen               ECO route     -0.019     -0.019     +0.057    -         0      65,496    eco-route.rst
eco-frozen (sign.)       sign-off      -          -          -         -         34     65,496    eco-route.rst
kit-eco-repair           ECO repair    -0.325     -7.974     +0.051    -         -      65,496    kit-eco.rst
sram-tiles-base          global route  -0.923     -37.3      -         0         -      65,496    sram-over-tiles.rst
sram-tiles-over          global route  -0.440     -12.4      -         0         -      65,496    sram-over-tiles.rst
eco-hold                 ECO repair    -0.019     -0.019     +0.057    -         -      65,496    eco-route.rst
eco-hold (route)         ECO route     -          -          -         -         0      65,496    eco-route.rst
eco-hold (sign.)         sign-off      -0.464     -8.085     +0.050    -         0      65,496    eco-route.rst
eco-hold2a               ECO repair    -          -          -         -         -      65,496    eco-route.rst
eco-hold2b               ECO repair    -0.116     -0.116     +0.050    -         -      65,496    eco-route.rst
eco-hold2                ECO repair    -0.116     -0.116     +0.050    -         -      65,496    eco-route.rst
eco-hold2 (route)        ECO route     -          -          -         -         0      65,496    eco-route.rst
eco-hold2 (sign.)        sign-off      -0.324     -4.014     +0.050    -         0      65,496    eco-route.rst
kit-eco-hold             ECO repair    -0.325     -8.189     +0.051    -         -      65,496    kit-eco.rst
kit-eco-hold (sign.)     sign-off      -0.563     -51.72     +0.041    -         0      65,496    kit-eco.rst
kit-eco-frozen           ECO repair    -0.209     -1.642     +0.059    -         -      65,496    kit-eco.rst
make-signoff-clean2      detailed rt.  -0.886     -96.65     +0.057    -         -      65,496    make-signoff-clean.rst
make-signoff-clean2      ECO repair    -0.019     -0.019     +0.057    -         -      65,496    make-signoff-clean.rst
eco-calibrate            estimate      -          -          -         -         -      65,496    eco-route.rst
eco-reannotate           ECO repair    +0.011     0.000      +0.049    -         -      65,496    eco-route.rst
eco-reannotate1          ECO repair    +0.011     0.000      +0.049    -         -      65,496    eco-route.rst
eco-reannotate2          ECO repair    +0.051     0.000      +0.050    -         -      65,496    eco-route.rst
eco-reannotate2 (ext.)   extraction    -0.280     -6.349     +0.051    -         0      65,496    eco-route.rst
eco-reannotate-fix       ECO repair    -0.323     -3.115     +0.050    -         -      65,496    eco-route.rst
eco-estimate-view        ECO repair    -0.385     -          -         -         -      65,496    eco-route.rst
eco-size1                ECO repair    +0.044     0.000      -         -         -      65,496    eco-route.rst
eco-size2                ECO repair    +0.039     0.000      +0.051    -         -      65,496    eco-route.rst
eco-size2 (sign.)        sign-off      -0.225     -1.416     +0.051    -         0      65,496    eco-route.rst
eco-sizing2              ECO repair    -0.164     -0.243     -         -         -      65,496    eco-route.rst
eco-sizing2 (timing)     sign-off      -0.161     -0.201     +0.051    -         -      65,496    eco-route.rst
eco-sizing3              ECO repair    -0.206     -          -         -         -      65,496    eco-route.rst
kit-eco-measure-size2    extraction    -0.643     -52.70     +0.043    -         -      65,496    kit-eco.rst
eco-sizing2 (sign.)      sign-off      -0.161     -0.201     +0.051    -         0      65,496    eco-route.rst
leaf-balance-sta         timing        -0.183     -2.575     +0.009    -         -      65,496    clock-stages.rst
clock-stages-sta         timing        +0.042     0.000      +0.051    -         -      65,496    clock-stages.rst
eco-stages2a             ECO repair    +0.023     0.000      -         -         -      65,496    clock-stages.rst
eco-stages2              ECO repair    +0.023     0.000      +0.051    -         -      65,496    clock-stages.rst
eco-stages2 (ext.)       extraction    +0.010     0.000      +0.051    -         0      65,496    clock-stages.rst
kit-eco-pass1            ECO repair    -0.227     -4.289     +0.059    -         -      65,496    kit-eco.rst
kit-eco-pass1 (ext.)     extraction    -0.389     -14.95     +0.059    -         0      65,496    kit-eco.rst
eco-stages2 (sign.)      sign-off      +0.010     0          +0.051    -         0      65,496    clock-stages.rst
kit-eco-measure-stages2  extraction    -0.328     -43.97     +0.043    -         -      65,496    kit-eco.rst
kit-eco-sizing           ECO repair    -0.272     -2.715     +0.059    -         -      65,496    kit-eco.rst
kit-eco-moves            ECO repair    +0.007     0.000      +0.059    -         -      65,496    kit-eco.rst
kit-eco-moves (ext.)     extraction    -0.423     -8.473     +0.059    -         0      65,496    kit-eco.rst
kit-eco-pass2            ECO repair    +0.044     0.000      +0.059    -         -      65,496    kit-eco.rst
kit-eco-pass2 (ext.)     extraction    -0.845     -50.27     +0.058    -         0      65,496    kit-eco.rst
kit-eco-pass3            ECO repair    +0.046     0.000      +0.058    -         -      65,496    kit-eco.rst
kit-eco-pass3 (ext.)     extraction    +0.047     0.000      +0.058    -         0      65,496    kit-eco.rst
kit-eco-pass3 (sign.)    sign-off      +0.047     0          +0.058    -         0      65,496    kit-eco.rst
make-rebuild-frozen      sign-off      +0.010     0          +0.051    -         0      65,496    make-signoff-clean.rst
make-rebuild-kit         sign-off      +0.047     0          +0.058    -         0      65,496    make-signoff-clean.rst
clock-check-dummy-loads  own check     -          -          -         -         -      65,496    skew-trim.rst
skew-trim-sta0           timing        -          -          -         -         -      65,496    skew-trim.rst
skew-trim-sta1           timing        +0.009     0.000      +0.051    -         -      65,496    skew-trim.rst
skew-trim-sta2           timing        -0.099     -0.294     +0.051    -         -      65,496    skew-trim.rst
skew-trim-sta3a          timing        -          -          -         -         -      65,496    skew-trim.rst
skew-trim-sta3           timing        +0.003     0.000      +0.052    -         -      65,496    skew-trim.rst
skew-trim-sta4           timing        +0.003     0.000      +0.001    -         -      65,496    skew-trim.rst
skew-trim-sta5           timing        -0.099     -0.294     +0.001    -         -      65,496    skew-trim.rst
skew-trim-sta6           timing        -0.099     -0.264     +0.001    -         -      65,496    skew-trim.rst
skew-trim-sta7           timing        -0.099     -0.378     +0.001    -         -      65,496    skew-trim.rst
skew-trim-sta8           timing        -0.099     -0.378     +0.001    -         -      65,496    skew-trim.rst
skew-trim-sta9           timing        -          -          -         -         -      65,496    skew-trim.rst
skew-trim-pass1          ECO repair    +0.025     0.000      +0.051    -         -      65,496    skew-trim.rst
skew-trim-pass1 (ext.)   extraction    +0.032     0.000      +0.045    -         0      65,496    skew-trim.rst
skew-trim-repro          timing        -0.099     -0.378     +0.001    -         -      65,496    skew-trim.rst
skew-trim-pass2a         ECO repair    -          -          -         -         -      65,496    skew-trim.rst
skew-trim-pass2b         ECO repair    -          -          -         -         -      65,496    skew-trim.rst
skew-trim-pass2          ECO repair    -0.057     -0.094     +0.050    -         -      65,496    skew-trim.rst
=======================  ============  =========  =========  ========  ========  =====  ========  ======================

Overflow is the global placer's final overflow at placement, and the global
router's total overflow (tracks over capacity, summed over gcells) at global
route. Cells are the synthesized count. The DRC column counts the detailed
router's violations left after routing, and the sign-off rows count the DRC
deck's faults.

RTL freeze is declared at commit 01a39c3, the merge-step change (run
``merge-step``). Runs ``place-merge-step``, ``place-wire-rc`` and
``backend-pass2`` to ``backend-pass4`` use the frozen RTL, and ``backend-pass1``
the RTL before it. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.
runs/signoff.csv holds the figures that ``signoff --record`` wrote for run
``eco-stages2``, the frozen design (before it, runs ``eco-sizing2``, ``eco-size2``, ``eco-hold2`` and ``backend-pass5``). The ECO repair rows give the resizer's own view after its repair (from run
``eco-reannotate2`` on, the judged view of record ``eco-route``, section "Fourth stage"),
before the stage routes, and the ECO route rows the router's violations where
the attempt ended. The detailed-route row of run ``make-signoff-clean2`` is the ECO's own extraction
of the rebuilt routed database, and the extraction rows are the ECO's own
extraction of a result. The timing rows of runs ``eco-route-odb`` and ``eco-sizing2`` are sign-off's
timing group alone (``--only timing``, ``--only slack``) on that database. The TNS of a sign-off row is the sum of the misses that
the command reports.
