Partition timing models at the top
==================================

The top times each ``cep_quad`` instance by a Liberty model of the routed
partition. Up to release 1.0 the top's layout flow and its sign-off read the
models that the partition's layout flow wrote on its own extraction
(``6_final.spef``), while chip integration received the models that
``make handoff`` writes on the partition's sign-off parasitics (the slow
corner at maximum RC, the fast corner at minimum RC). The two differed by up
to 86 ps on the partition's port arcs (measured on Q9), against a top hold
slack of 80 ps.

Change
------

The top now reads the hand-off models in its layout flow (``QUAD_MODELS`` in
``flow/cep_top/config.mk``, also read by the clock balance and clock report
scripts) and in its sign-off (``quad_models`` under ``[vars]`` in
``signoff/cep_top.toml``). The partition's LEF and GDS still come from its
layout. Each model is written in a session of its own with one corner loaded.

The models need the partition's sign-off parasitics, so ``make signoff`` now
runs the levels in turn: the partition's layout, its sign-off, its models
(``make models-quad``, stage ``models-quad``), and then the top's layout and
sign-off. ``make place-top`` stops with a message when the partition's
sign-off parasitics are missing.

Slack with each model
---------------------

Sign-off timing (``--only parasitics,slack``) was run on the same top layout
with each model, selected by ``-D quad_models=``. The worst slack of the top
is a path between the top's own registers at every corner, so it is the same
with both models. The table gives, for each corner, the worst slack of the
paths that start or end at a partition pin, in ns. Modes func and shift are
shown, capture and mbist equal func.

R12 is release 1.0's top layout, built on the flow's models. R13 is the same
top rebuilt on the hand-off models, with the release's partition (Q11).

=======  =====  ======  ===============  ===========  ===========  ============
layout   mode   check   corner           flow model   hand-off     more
                                                      model        pessimistic
=======  =====  ======  ===============  ===========  ===========  ============
R12      func   setup   slow             +1.996       +2.042       flow
R12      func   hold    slow             +0.453       +0.401       hand-off
R12      func   hold    fast             +0.113       +0.116       flow
R12      shift  setup   slow             +2.913       +2.901       hand-off
R13      func   setup   slow             +1.973       +2.020       flow
R13      func   hold    slow             +0.504       +0.452       hand-off
R13      func   hold    fast             +0.136       +0.139       flow
R13      shift  setup   slow             +2.461       +2.449       hand-off
=======  =====  ======  ===============  ===========  ===========  ============

Neither model is the more pessimistic at every corner and check. The
hand-off model is worse by about 50 ps for hold at the slow corner and by
12 ps on the reset's path in shift, the flow's model by about 47 ps for
setup into the scan inputs and by 3 ps for fast hold. All of these paths keep
far more slack than the top's worst paths, so the choice moves no figure of
either run:

=======  ===========  ==========  ==========
layout   model        setup       hold
=======  ===========  ==========  ==========
R12      flow         +1.622      +0.080
R12      hand-off     +1.622      +0.080
R13      flow         +1.691      +0.064
R13      hand-off     +1.691      +0.064
=======  ===========  ==========  ==========

Release 1.1's ``make signoff`` (runs Q12 and R14, commit a69cad5) built the
partition's models from Q12's parasitics and then the top. R14's routed DEF is
byte for byte that of R13, and its sign-off gave the R13 figures above with
the hand-off models.

The layout itself does change with the model. In R13 the late repair stage
found hold at -0.102 ns on its own extraction (R12: -0.008 ns), all on scan
hops between the banks' queue registers, and inserted 63 hold buffers for
+0.086 ns. Sign-off then gave +0.064 ns.

Not checked
-----------

* The models are not compared with the partition's netlist inside the top
  (flat timing does that, see the flat timing record).
* The per-pin split above reads sign-off's own path list, which holds the
  worst path of every endpoint. Paths that are not the worst at their
  endpoint were not compared.
