Release 1.0
===========

The release runs are ``signoff run signoff/palpa_rrg.toml --release`` on the
frozen design (build/final2, run ``eco-stages2``) and ``signoff run
signoff/palpa_rrg_eco.toml --release -D frozen=build/final2`` on the ECO'd
design (build/eco3, run ``kit-eco-pass3``), each with its own ``--out``, on
the release commit. ``--release`` adds the release bars: nothing may be
open.

Both runs were started side by side at commit 3322882. The frozen
design's run took 42 minutes (DRC 2,529 s, LVS 1,730 s) and gives:

::

    SIGNOFF PASS palpa_rrg: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` passing (16 of 16 figures as in runs/signoff.csv): setup at
ss +0.010 ns, hold +0.051 ns, power 156.3 mW.

The ECO'd design's first run was stopped by the kernel's out-of-memory
killer after 1,058 s, during its checks after ``gatesim``, with every
check until then passing: the two sign-offs side by side need more than the
machine's 47 GB. It has no verdict and was run again alone at the same
commit.

Run alone, the ECO'd design's release run took 41 minutes (DRC 2,436 s,
LVS 1,433 s) and gives:

::

    SIGNOFF PASS palpa_rrg_eco: 31 passed; not applicable: rebuilt, levels, faults

with ``record`` passing (17 of 17 figures as in runs/signoff.csv) and the
frozen check passing: setup at ss +0.047 ns, hold +0.058 ns, 2.05% of the
standard cells changed, power 157.5 mW.

So ``signoff run --release`` shows nothing open on either design. Outside
the command, the own clock check's skew inside a tile at ss misses its
0.5 ns target on both (rows ``clock_skew`` and ``clock_skew_eco`` of
signoff/pending), and ``make signoff`` from a clean checkout has not run in
one go. After the release, ``make`` at commit 61aa7bb rebuilt every ECO pass
of both designs identically and both sign-offs gave SIGNOFF PASS again
(runs ``make-rebuild-frozen`` and ``make-rebuild-kit``, record
``make-signoff-clean``).
