Release 1.0
===========

The release runs are ``signoff run signoff/palpa_rrg.toml --release`` on the
frozen design (build/final2, run ``eco-stages2``) and ``signoff run
signoff/palpa_rrg_eco.toml --release -D frozen=build/final2`` on the ECO'd
design (build/eco3, run ``kit-eco-pass3``), each with its own ``--out``, on
the release commit. ``--release`` adds the release bars: nothing may be
open.
