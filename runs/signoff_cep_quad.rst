Sign-off of cep_quad
====================

The partition's whole sign-off run on the layout of run Q8 (RTL of commit
3f7db6e), made with ``signoff run signoff/cep_quad.toml -j 8 --record``. The
lines below are the run's own check lines and verdict, copied from its log;
the notes under each check are left out.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  placement    3 of 3 items passed, 7 s
   PASS  structure    6 of 6 items passed, 11 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 17 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  crossings    10 of 10 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  corners      18 of 18 items passed, 206 s
   PASS  electrical   37 of 37 items passed, 207 s
   PASS  slack        78 of 78 items passed, 207 s
   PASS  macros       7 of 7 items passed, 242 s
   PASS  lvs          10 of 10 items passed, 310 s
   PASS  routing      6 of 6 items passed, 357 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  bench        15 of 15 items passed, 394 s
   PASS  rtl          6 of 6 items passed, 402 s
   PASS  clocks       20 of 20 items passed, 448 s
   PASS  exceptions   3 of 3 items passed, 448 s
   PASS  constrained  33 of 33 items passed, 448 s
   PASS  sdc          42 of 42 items passed, 450 s
   PASS  drc          3 of 3 items passed, 461 s
   PASS  gatesim      24 of 24 items passed, 520 s
   PASS  power        3 of 3 items passed, 553 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  mutants      2 of 2 items passed, 769 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS cep_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Main figures of the run (report.json):

=========================  ==============
figure                     value
=========================  ==============
setup slack, slow corner   +1.891 ns
hold slack, worst corner   +0.090 ns (fast)
clock latency              1.437 ns
clock skew                 0.111 ns
port skew                  0.060 ns
power, peak workload       14.25 mW
static IR drop             0.036% (limit 0.6%)
placed cells               8,517
synthesized cells          6,758
die area                   362,419 um2
=========================  ==============

The project's electromigration check on the same run's currents (``make
em-quad``) gives a worst element of 11.50% of the technology LEF's limit at
1.25 times the currents (VDD Metal1), against the bar of 60%.

Run Q9
------

The same layout rebuilt from a clean checkout on a replaced machine (commit
41744f1, eight layout threads), then ``signoff run signoff/cep_quad.toml -j 8
--record``. It ended in ``SIGNOFF PASS cep_quad: 28 passed`` with every
figure of ``runs/signoff.csv`` equal to Q8's (setup +1.891 ns, hold +0.090 ns,
14.25 mW, 20,216 timed endpoints), so the layout repeated exactly. Its
outputs feed the top's run R10, flat timing and the merged grid.

Runs Q10 and Q11
----------------

The locked limits now bound the die area (at most 362,500 um2), so every run
from Q10 on has a ``goals`` item (362,419 um2). Q10 judged Q9's layout again
after the layout flow had written its GDS anew (the same DEF, a new file), so
that the top could take the partition as judged: ``SIGNOFF PASS cep_quad: 30
passed``, ``record`` comparing every figure with Q9's.

Q11 is the partition's run in the final ``make signoff`` from a clean
checkout of commit 7b6c73d, with ``--record``. Its layout is again Q8's (the
same DEF checksum, and the late repair stage found nothing to repair: hold
+0.082 ns and setup +1.851 ns on its own extraction). It ended in
``SIGNOFF PASS cep_quad: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``, with setup +1.891 ns, hold +0.090 ns, 14.25 mW and 0.036%
of IR drop, as before. The release run of the same checkout, ``signoff run
signoff/cep_quad.toml --release``, ended in ``SIGNOFF PASS cep_quad: 30
passed``.

Run Q12
-------

Q12 is the partition's run in the ``make signoff`` of release 1.1, from a
clean checkout of commit a69cad5 with an empty build folder, with
``--record``. The layout is Q11's (the same routed DEF), and the testbench now
holds the checks and the second bench of the Mutants record. It ended in
``SIGNOFF PASS cep_quad: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` in 795 s, against Q11's 662 s, most of the difference being
the mutants check with the second bench (793 s into the run, 15 of 15 bench
items). Setup +1.891 ns, hold +0.090 ns, 14.25 mW and 0.036% of IR drop are
Q11's. Mutants: 30 of 30 and 19 of 20 with both benches (29 of 30 and 18 of
20 with the design's own bench, which binds at a release), and line and
branch coverage 100%.

Its parasitics then gave the partition's hand-off models (stage
``models-quad``, 7 s), which the top's layout and sign-off read (Partition
timing models at the top). The release run of the same checkout,
``signoff run signoff/cep_quad.toml --release``, ended in
``SIGNOFF PASS cep_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Run Q17
-------

The partition of release 1.2's ``make signoff`` (commit af2d026, with run R19
at the top), in 835 seconds::

   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cep_quad-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its routed partition and figures are Q13's: setup +1.907 ns, hold +0.084 ns,
14.29 mW, die 646.08 x 559.44 um (361,443 um2). The release run of the same
checkout ended in ``SIGNOFF PASS cep_quad-compact: 30 passed`` (32 minutes,
beside the top's sign-off), its record check comparing Q17's figures.

Runs Q14 to Q16
---------------

Q14 and Q15 are the partition of the first two ``make signoff`` runs of the
compact outline from clean checkouts (commits 1dc0f1d and 99648d6). Both ended
in ``SIGNOFF PASS cep_quad-compact: 29 passed`` with Q13's figures (setup
+1.907 ns, hold +0.084 ns, 14.29 mW), and each wrote the same figures to
``runs/signoff.csv``. After Q15 the same checkout ran the release bars,
``signoff run signoff/cep_quad.toml --release``, which ended in
``SIGNOFF PASS cep_quad-compact: 30 passed`` (33 minutes), its record check
comparing 25 figures.

Q16 is the base outline rebuilt by ``make signoff VARIANT=base
SIGNOFF_RECORD=`` from a clean checkout of commit 1785115. Its routed DEF is
byte for byte Q12's, and the record check held every figure to release 1.1's::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cep_quad-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run Q13
-------

Q13 judged the compact outline (``cep_quad-compact``, the configuration's
default variant) on its first layout, with the spare cells and the widened
grid, by ``signoff run signoff/cep_quad.toml -j 4 --record`` in 26 minutes.
Its check lines and verdict::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 7 s
   PASS  placement    3 of 3 items passed, 8 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  lvs          10 of 10 items passed, 342 s
   PASS  crossings    10 of 10 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  grid         7 of 7 items passed, 498 s
   PASS  routing      6 of 6 items passed, 558 s
   PASS  macros       7 of 7 items passed, 632 s
   PASS  rtl          6 of 6 items passed, 744 s
   PASS  antenna      1 of 1 items passed, 755 s
   PASS  coverage     3 of 3 items passed, 784 s
   PASS  drc          3 of 3 items passed, 867 s
   PASS  bench        15 of 15 items passed, 869 s
   PASS  power        3 of 3 items passed, 876 s
   PASS  parasitics   3 of 3 items passed, 950 s
   PASS  corners      18 of 18 items passed, 950 s
   PASS  electrical   37 of 37 items passed, 950 s
   PASS  slack        78 of 78 items passed, 950 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  exceptions   3 of 3 items passed, 1073 s
   PASS  clocks       20 of 20 items passed, 1074 s
   PASS  constrained  33 of 33 items passed, 1074 s
   PASS  sdc          42 of 42 items passed, 1075 s
   PASS  gatesim      24 of 24 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1581 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cep_quad-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals item holds the die of 361,443 um2 to the limit of 362,500 um2, and
the aspect (1.155) is recorded. The figures are in the Partition clock tree,
routing and sign-off record, Compact outline.
