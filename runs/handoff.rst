Hand-off views
==============

``make handoff`` builds, into ``build/handoff``, every view of ``cep_top``
and ``cep_quad`` that chip integration receives, and a ``MANIFEST`` that lists
them. The abstracts and timing models are written in router sessions from each
level's routed database (``6_final.odb``), and the GDS is the flow's own. The
netlists, parasitics and constraints are those of the sign-off run that judged
the database, copied unchanged. The targets are in ``flow/handoff.mk``, the
sessions in ``flow/handoff/`` and the checks and the manifest's generator in
``scripts/``. Nothing in ``build/handoff`` is committed.

=============  ==================================================  ====================================================
view           files in ``build/handoff``                          made from
=============  ==================================================  ====================================================
GDS            ``gds/cep_top.gds``, ``gds/cep_quad.gds``           the flow's ``6_final.gds``; the top's holds the
                                                                   partition's GDS merged in
LEF abstract   ``lef/LEVEL.lef``                                   a router session on ``6_final.odb``
Liberty model  ``lib/LEVEL_slow.lib``, ``_typ``, ``_fast``         a router session on ``6_final.odb`` for each corner
netlist        ``verilog/LEVEL.v``, ``verilog/LEVEL.pg.v``         sign-off's ``layout/final.v`` and ``final.pg.v``
parasitics     ``spef/LEVEL_max.spef``, ``spef/LEVEL_min.spef``    sign-off's slow and fast corner SPEF
constraints    ``sdc/LEVEL_MODE_CORNER.sdc``                       sign-off's ``timing/MODE/CORNER/effective.sdc``
spare cells    ``spares.tsv``                                      the routed ``6_final.def`` of each level whose
                                                                   variant places spares
model check    ``lib/model_check.txt``                             ``make handoff-check``
=============  ==================================================  ====================================================

Building
--------

::

    make -j 4 handoff HANDOFF_RUN_QUAD=Q11 HANDOFF_RUN_TOP=R12

Each view group has its own target (``handoff-gds``, ``handoff-lef``,
``handoff-lib``, ``handoff-netlist``, ``handoff-spef``, ``handoff-sdc``,
``handoff-check``, ``handoff-manifest``). Every router session runs on one
thread (``HANDOFF_THREADS``), so four jobs use four threads. ``make signoff``
runs the target as its stage ``handoff`` once both sign-off runs have ended.
In the final run (commit 7b6c73d) that stage built the views of Q11 and R12
from an empty ``build/handoff`` in 24 s on four jobs, and every check passed::

   gds: cep_quad placed 4 times, 206 cells under it against 206 in build/handoff/gds/cep_quad.gds
   gds: 99 library cells under cep_quad hold more than their shapes in build/handoff/gds/cep_quad.gds, such as RSC_IHPSG13_AND2X2
   lef: cep_top 2978.4 x 1863.54 um, 1247 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2; the DEF wires Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   model check: pass (16 figures)
   manifest: build/handoff/MANIFEST, 43 files, commit 7b6c73df2f7a03738c0daec60b9073958453621e-dirty

The manifest has one row for each of the 43 files, with the columns file,
level, kind, corner or mode, source file, source run, commit and sha256. The
source run is ``HANDOFF_RUN`` (or ``HANDOFF_RUN_QUAD`` and
``HANDOFF_RUN_TOP``), ``unrecorded`` when none is given. In the final run
the 21 files of ``cep_quad`` name Q11, the 21 of ``cep_top`` name R12 and the
model check names both. The commit is ``git rev-parse HEAD``, with ``-dirty``
when ``git status`` lists any change. The final run's manifest carries
``-dirty`` although no source of a view had changed: the checkout differed
from commit 7b6c73d only in ``runs/signoff.csv``, which both sign-off runs
rewrite with ``--record`` before the hand-off stage starts.

The generator writes no manifest, and fails, when a file is missing or empty,
when the folder holds a file that its table does not name, when a copy differs
from its source, or when a level's sign-off report lists another SHA-256 for
that level's ``6_final.def`` or ``6_final.gds`` than the results folder holds
now. That last test ties sign-off's outputs to the database that the models
are written from, since both are rebuilt by other work. A router session
stops when the odb's instance and pin counts differ from its DEF, and when
the parasitics leave a loaded driver without values.

Views
-----

Each Liberty model is written in a session with one corner loaded, with
sign-off's parasitics of that corner and the level's constraints less
``set_driving_cell``. No mode is named, so the test pins stay free as in the
layout flow, and the model holds the scan paths beside the functional ones.
``test_mode`` and ``scan_en`` therefore get hold arcs only, because their
setup is a false path in that mode. The model's delay arcs carry no derate and
its setup and hold arcs carry the constraints' 5% derates, so a session that
applies its own 5% derates to the instance, as sign-off does, gets the
database's figure. The router's model writer leaves out exceptions given with
``-through`` or ``-to`` (the clock crossings' ``set_max_delay``), which makes
the model tighter there. The top's models read the partition's hand-off
models of the same corner.

The LEF abstracts block every layer that the level wires, over the whole
outline (``cep_quad`` Metal1 to TopMetal1, ``cep_top`` Metal1 to TopMetal2).
The partition's supply pins are its 14 TopMetal1 straps a net. The top's are
every TopMetal2 shape of its grid, ring and straps (48 a net in R12), and
each strap
reaches both die edges. The ten taps of the IR analysis lie on them, which
the LEF check tests, but a connection elsewhere is outside that analysis.

The kit's calibrated extraction rules have one corner (``IHP_rcx_patterns``,
which the flow's platform also carries). The kit also holds minimum, nominal
and maximum rule files derived with open tools, which its own configuration
leaves commented out and which neither the flow nor sign-off reads. Sign-off
extracts once and writes the slow corner's file with capacitance at 1.12
times nominal and the fast corner's at 0.88, as the multiplier of
``*C_UNIT``, with resistance at nominal. The hand-off's maximum and minimum RC
files are those two, unchanged, so "maximum RC" means maximum capacitance at
nominal resistance. A reader that accepts only 1, 10 or 100 as that
multiplier needs the values rescaled. The router reads it: the net of
``pos_valid`` in ``cep_quad`` has 0.98, 0.87 and 0.77 fF in the slow, typical
and fast files.

The constraints are handed off for each mode and corner, because the port
budgets count from a register that sign-off picks at each corner. The files
name the instance pins of the hand-off netlists, and hold the case analysis,
derates and driving cells of the mode.

Model against database
----------------------

``make handoff-check`` times an input and an output port of each level twice
at the slow and fast corners: in the routed database with sign-off's
parasitics, and through the level's model in a wrapper with the same ports.
Both sessions read the same constraints, and each compared port is then set
to the clock's ideal edge, so that the slack is the path inside the level.
The check fails above 25 ps, on a path timed on one side only, and on a
session that stops or a figure file that is cut short or unparsed. The
figures below come from the hand-off stage of the final ``make signoff``, on
the databases of runs Q11 and R12 (``build/handoff/lib/model_check.txt``).
The largest difference is 1.1 ps. The negative hold slacks belong to the
ideal input edge and are no timing result. In release 1.1's ``make signoff``
(runs Q12 and R14, commit a69cad5) the stage built the same 43 files, and the
largest difference was 1.3 ps. There the partition's three models were built
first, from Q12's parasitics, for the top's layout and sign-off.

========  ======  ==========  =====  =============  ==========  ===============
level     corner  port        check  database (ns)  model (ns)  difference (ps)
========  ======  ==========  =====  =============  ==========  ===============
cep_quad  slow    pos_ready   setup  7.8347         7.8347      0.0
cep_quad  slow    pos_ready   hold   -0.7572        -0.7572     0.0
cep_quad  slow    pos_valid   setup  6.3670         6.3664      -0.6
cep_quad  slow    pos_valid   hold   1.8055         1.8054      -0.1
cep_quad  fast    pos_ready   setup  8.2038         8.2038      0.0
cep_quad  fast    pos_ready   hold   -0.3352        -0.3352     0.0
cep_quad  fast    pos_valid   setup  7.6072         7.6069      -0.3
cep_quad  fast    pos_valid   hold   0.6949         0.6948      -0.1
cep_top   slow    host_valid  setup  8.3157         8.3152      -0.5
cep_top   slow    host_valid  hold   -1.3357        -1.3357     0.0
cep_top   slow    host_ready  setup  4.7537         4.7542      +0.5
cep_top   slow    host_ready  hold   3.1991         3.1985      -0.6
cep_top   fast    host_valid  setup  8.4390         8.4380      -1.0
cep_top   fast    host_valid  hold   -0.6260        -0.6260     0.0
cep_top   fast    host_ready  setup  6.9434         6.9435      +0.1
cep_top   fast    host_ready  hold   1.2723         1.2712      -1.1
========  ======  ==========  =====  =============  ==========  ===============

The partition's figures equal those of Q9's build to the last digit, and
Q11's netlist has Q9's SHA-256. The top's database figures differ from R10's
by up to 0.22 ns (``host_valid`` setup at the slow corner, 8.3157 against
8.0923 ns), since the top was laid out again for R11 and R12, and the model
followed its database within 1.1 ps.

The check was run on bad models in a folder of their own
(``HANDOFF_LIB_DIR``), on the build of Q9 and R10:

=====================================================================  ===========================================
model                                                                  result
=====================================================================  ===========================================
``cep_quad_slow.lib`` with 30 ps added to every value of the late      ``pos_valid`` setup -32.1 ps, FAIL (the 30 ps
clock-to-output tables of ``pos_valid``                                and the session's 5% derate)
the same with 20 ps                                                    -21.6 ps, pass
``cep_quad_slow.lib`` standing as ``cep_quad_fast.lib``                -1,240.8 to +1,110.5 ps, FAIL on all four
a port name that the level lacks                                       the session stops, FAIL
=====================================================================  ===========================================

A model written with ``set_driving_cell`` kept is no bad input for this
router: at the slow corner of both levels it came out identical to the
hand-off's, byte for byte. The constraints are still filtered. A fast model
of ``cep_quad`` written with both corners loaded had the same port paths as
the one-corner model, but a ``minimum_period`` of 6.806 ns (the slow
corner's) in place of 2.954 ns. The check compares no period, so it would not
see that. One corner a session keeps it out.

The other checks were each seen to fail once. The GDS check failed on a top
GDS whose ``cep_quad`` cell had been emptied, the LEF check on the
partition's LEF without its obstructions, on the top's LEF held to the
partition's DEF and on a tap file with VDD and VSS swapped (all ten taps off
their pins). The manifest's generator failed with five problems, and wrote no
manifest, on a copy of the folder with an emptied SPEF, a removed SDC, an
extra Liberty file and a shortened netlist, held to a sign-off report that
listed another SHA-256 for the top's DEF. A session stopped on the
partition's odb read against its placed DEF (19,220 against 7,896
components), and on the top read with the partition's SPEF (26,745 loaded
drivers without parasitics).

Release 1.2
-----------

Release 1.2 hands off the compact outline (variant ``compact``). In the
``make signoff`` of commit af2d026, whose sign-off runs are Q17 and R19, the
stage ``handoff`` first stopped after 6 s for want of the top's sign-off
outputs, because the top's sign-off run had stopped at its start on an output
folder left by an earlier run. By then it had written both LEF abstracts and
the partition's GDS, and the LEF check had passed (the partition's Liberty
models come from the earlier stage ``models-quad``)::

   lef: cep_top 2763.36 x 1772.82 um, 1247 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2; the DEF wires Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   lef: pass

The top's sign-off and the stages after it were then started again by hand on
the same routed databases, and the stage built the rest in 23 s on four jobs.
Every check passed::

   spares: build/handoff/spares.tsv.tmp, 784 cells
   gds: cep_quad placed 4 times, 212 cells under it against 212 in build/handoff/gds/cep_quad.gds
   gds: 103 library cells under cep_quad hold more than their shapes in build/handoff/gds/cep_quad.gds, such as RSC_IHPSG13_AND2X2
   gds: pass
   model check: pass (16 figures)
   manifest: build/handoff/MANIFEST, 44 files, commit af2d026e9ff036e1413176d0de9db8f4b108599a

The target now also writes ``spares.tsv``, the table of every spare cell of
the levels whose variant places spares (``scripts/spare_table.py``, from
their routed DEFs). The manifest therefore lists 44 files, one more than the
43 of release 1.1:

========  =====  ==========================================================
level     files  views
========  =====  ==========================================================
cep_quad  21     GDS, LEF, three Liberty models, two netlists, two SPEF,
                 twelve SDC
cep_top   21     the same
both      2      model check, spare cells
========  =====  ==========================================================

Both routed databases were last written before the first attempt, and the
manifest's generator found the SHA-256 of each level's routed DEF and GDS
equal to the one its sign-off report lists, so the views of both attempts
come from the same databases. Every row names commit af2d026 without
``-dirty``. The source run of every row is ``unrecorded``, because
``make signoff`` builds the hand-off without ``HANDOFF_RUN``, so the runs Q17
and R19 are named here and not in the manifest.

``spares.tsv`` holds one row for each spare cell of a level, in that level's
own coordinates, so the partition's spares are listed once although the block
holds them four times:

========  ====  =======  =====  =====  ==========
level     rows  modules  flops  ties   other cells
========  ====  =======  =====  =====  ==========
cep_quad  140   10       10     30     100
cep_top   644   46       46     138    460
========  ====  =======  =====  =====  ==========

Every spare cell of both routed DEFs is fixed, which the script requires, and
each stands where it stood in its level's placed DEF (``3_place.odb.def``),
140 of 140 in the partition and 644 of 644 at the top, with the same
orientation.

The model check compared the same ports as before on the databases of Q17 and
R19 (``build/handoff/lib/model_check.txt``). The largest difference is
2.2 ps (``host_ready`` hold at the top's slow corner), against 1.3 ps in
release 1.1, and every figure is within the limit of 25 ps:

========  ======  ==========  =====  =============  ==========  ===============
level     corner  port        check  database (ns)  model (ns)  difference (ps)
========  ======  ==========  =====  =============  ==========  ===============
cep_quad  slow    pos_ready   hold   -0.5884        -0.5884     +0.0
cep_quad  slow    pos_ready   setup  7.9075         7.9075      +0.0
cep_quad  slow    pos_valid   hold   1.7025         1.7025      +0.0
cep_quad  slow    pos_valid   setup  6.4851         6.4844      -0.7
cep_quad  fast    pos_ready   hold   -0.2841        -0.2841     +0.0
cep_quad  fast    pos_ready   setup  8.2414         8.2414      +0.0
cep_quad  fast    pos_valid   hold   0.6756         0.6756      +0.0
cep_quad  fast    pos_valid   setup  7.6302         7.6297      -0.5
cep_top   slow    host_ready  hold   3.4387         3.4365      -2.2
cep_top   slow    host_ready  setup  4.5722         4.5711      -1.1
cep_top   slow    host_valid  hold   -1.3288        -1.3288     +0.0
cep_top   slow    host_valid  setup  8.2604         8.2604      +0.0
cep_top   fast    host_ready  hold   1.3728         1.3727      -0.1
cep_top   fast    host_ready  setup  6.8654         6.8648      -0.6
cep_top   fast    host_valid  hold   -0.6114        -0.6114     +0.0
cep_top   fast    host_valid  setup  8.4014         8.4014      +0.0
========  ======  ==========  =====  =============  ==========  ===============

The partition's figures equal those of Q15 to the last digit, since Q17's
routed DEF and netlist have Q15's SHA-256.

Not provided and open
---------------------

* No SPEF is extracted with the kit's open-tool minimum and maximum rule
  files, because they are not calibrated and sign-off does not read them.
  Typical parasitics are not handed off. The typical models read sign-off's
  typical file.
* The model check compares two ports of each level, at the slow and fast
  corners. Other ports, the typical models, periods, pulse widths and the
  clock-tree arcs are not compared.
* The partition's own views in the layout flow's results, which the top's
  layout and its sign-off read, are written from the flow's single extraction.
  Against the hand-off models they differ by up to 86 ps at the slow corner
  (``pos_valid`` clock-to-output earlier by 86 ps, ``pos_ready`` hold by
  70 ps) and 19 ps at the fast. These figures were measured on Q9, whose
  netlist Q11 repeats (the same SHA-256), and were not measured again. The
  top's sign-off figures rest on those views. Flat timing reads the netlists
  and is not affected.
* In the top's merged GDS of R12, 99 library cells under ``cep_quad`` (cells
  that the top or the bank SRAMs also use) hold their shapes twice, or beside
  the shapes of another version of that cell. The GDS check requires the
  partition cell itself to match the partition's own GDS exactly and takes
  more shapes in a library cell. Sign-off's drc reads that merged GDS.
* Sign-off's outputs stay in ``build/signoff`` only until its next run empties
  the folder, so the hand-off must be built before then. Sign-off records no
  commit, so the manifest's commit is that of the tree that built the
  hand-off.
* ``make signoff`` builds the hand-off with ``HANDOFF_RUN`` unset, so the
  manifest of a release build names no run (``unrecorded``). The runs are
  named in this record.
