Partition clock tree, routing and sign-off
==========================================

These runs took ``cep_quad`` from the placement of Q4 (699.84 x 517.86 um,
7,890 cells) through clock tree, global and detailed routing with antenna
repair, fill, GDS and the views for the top, and then through sign-off. They
are rebuilt by::

   make cts-quad route-quad final-quad views-quad signoff-quad NUM_CORES=8

Each stage keeps its database under ``build/cep_quad``. ``cts-quad`` and
``route-quad`` start again from their own stage when one of their scripts,
the settings or the constraints is newer than that stage's database. Layout
timing in this record is read at the slow corner (1.08 V, 125 C) and hold at
the fast corner, both with 5% OCV and the specification's uncertainty.
Sign-off figures are from ``signoff run signoff/cep_quad.toml``, whose
extraction and timing are its own.

Clock tree
----------

The tree builder sees only the registers and the 19 clock gates. Before it
runs, the map SRAM's two clock pins (``A_CLK`` and ``A_BIST_CLK``) are moved
to a net of their own (``flow/cep_quad/detach_sram_clock.tcl``). After it,
``flow/cep_quad/sram_clock.tcl`` drives that net from the clock port through
a branch of its own, which runs south from the port at the north-east corner
and then west under the SRAM's keep-out to its pins. The branch has one
buffer every ``SRAM_CLOCK_HOP`` um.

The SRAM must see the clock ``SRAM_CLOCK_LEAD`` (0.8 ns) before the mean of
the registers at the slow corner, for the SRAM's input hold and its read path
(Glockner-CEP specification, Clock tree and Timing budgets). The script
measures both arrivals on the placement estimate and puts one sg13g2_buf_2 at
a time between the port and the root of the register tree until the lead is
reached. If the branch comes too early, a buffer goes into the branch
instead. The lead is accepted from 0.75 to 0.9 ns, because a step is about
0.1 ns and a narrower window made the script add a buffer on each side in
turn. The branch and the lead buffers are then marked dont_touch, so that
repair leaves them.

With the tree in place the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival, and setup and hold are repaired at both corners with a hold
margin of 0.1 ns. The rest of the SRAM's input hold is mended there by delay
cells.

Results
-------

==========================================  =============  =============  =============
figure                                      Q5             Q6             Q7
==========================================  =============  =============  =============
tree cells                                  buf_1 family   buf_4 to 16    buf_4 to 16
SRAM branch                                 6 x buf_8      6 x buf_8      4 x buf_16
tree buffers                                327            258            258
tree levels                                 12             8              8
register tree latency before the lead (ns)  1.85 to 1.91   1.17 to 1.23   1.17 to 1.23
buffers added for the lead                  3 in branch    3 at root      1 at root
lead at the slow corner, placed (ns)        0.833          0.818          0.852
stage reached                               clock tree     sign-off       sign-off
setup WNS, slow (ns)                        +1.748         +1.988         +1.964
hold WNS (ns)                               +0.100         +0.091         +0.090
global route overflow                       not run        0              0
router violations, DRC markers              not run        0, 0           0, 0
placed cells                                not run        8,469          8,465
sign-off                                    not run        FAIL           PASS
==========================================  =============  =============  =============

Q5 figures are the flow's own after the tree's repair (placement estimate,
layout mode). Q6 and Q7 figures are sign-off's, worst over the func, capture
and mbist modes. Setup TNS is 0 in every run. Sign-off's own figures for Q7:

=================================  ===================
figure                             Q7
=================================  ===================
clock latency, slow (mean)         1.357 ns
clock skew                         0.083 ns
port skew                          0.052 ns
clock slew at typical              58 ps
cell area                          163,688 um2
utilisation (macros counted)       70.1 %
wire                               344 mm, 62,776 vias
power, peak workload               14.85 mW
static IR drop                     0.044 % (0.53 mV)
=================================  ===================

Q5: the tree's own cells
~~~~~~~~~~~~~~~~~~~~~~~~

With the stock buffer choice the tree was built from the sg13g2_buf_1 family
alone, in 12 levels, with a latency of 1.85 to 1.91 ns and a skew of 54 ps.
The tree builder put about a third of that latency down to the small cells.
The SRAM branch then arrived 1.14 ns ahead, and the script had to slow it by
three buffers. The partition's latency is what the top's tree must match for
every partition, so ``CTS_BUF_LIST`` names sg13g2_buf_4, buf_8 and buf_16.
Q6 had a tree of 8 levels and 1.17 to 1.23 ns, with the same skew.

Q6: first routed run
~~~~~~~~~~~~~~~~~~~~

Hold repair after the tree added 322 buffers and delay cells, 323 endpoints
having missed the 0.1 ns margin. Global routing ended without overflow
(first routes 1,056 tracks over on 538 gcell edges, none after three extra
rounds), with 26% of the resources used. Its repair found 16 hold endpoints
and added 2 buffers. Detailed routing ended with no violation after five
rounds, and the 6 antenna faults it left were repaired by jumpers. The rows
were filled with fill cells only.

Sign-off passed every check but one::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cep_quad: run once with --record, and commit it

The figures of record are written by the run itself, so Q7's sign-off was
made with ``--record``.

Q7: faster SRAM branch
~~~~~~~~~~~~~~~~~~~~~~

In Q6 the six sg13g2_buf_8 of the branch took 0.72 ns, so three buffers at
the root delayed the whole register tree to reach the lead. The branch is
now four sg13g2_buf_16, 240 um apart, at 0.51 ns. One buffer at the root then
gives the lead, and the partition's latency falls from 1.52 to 1.36 ns at
the slow corner. Setup moved by 24 ps and hold by 1 ps. Sign-off gave
``SIGNOFF PASS cep_quad: 28 passed`` and wrote 22 figures to
``runs/signoff.csv``. The clock script was then tidied without a change of
function, the stages from the clock tree on were made again, and every stage's
database came out with the same checksum. Sign-off was run once more, with
``--record``, on those files.

SRAM timing in Q7
-----------------

These figures were read with OpenSTA in openroad on sign-off's layout and
parasitics of Q7, in the func mode, one corner a session.

=======================================  ============  ============
figure                                   slow          fast
=======================================  ============  ============
register mean clock arrival              1.357 ns      0.565 ns
SRAM ``A_CLK`` arrival (early to late)   0.49 to 0.54  0.22 to 0.24
lead                                     0.84 ns       0.33 ns
worst SRAM input hold (``A_DIN[31]``)    +0.36 ns      +0.12 ns
worst SRAM input setup (``A_MEN``)       +5.81 ns      +7.40 ns
SRAM read to its registers (setup)       +2.14 ns      +6.13 ns
=======================================  ============  ============

The read path, +0.92 ns on the placement of Q2 with the clocks ideal, gains
the lead. Of the 326 hold cells in the netlist, 258 are sg13g2_dlygate4sd1_1.
The worst hold endpoint of the partition is not at the SRAM but at the map
write inputs, ``map_data[14]`` to ``u_map_read.write_data[14]`` (+0.090 ns,
fast corner), whose minimum input delay of 0 counts from the mean clock
arrival.

Views for the top
-----------------

``make views-quad`` writes ``cep_quad.lef`` and ``cep_quad_slow.lib``,
``cep_quad_typ.lib`` and ``cep_quad_fast.lib`` beside the results, each
Liberty file in a session with one corner loaded, from the routed database
and the flow's extracted SPEF, with the constraints less their
set_driving_cell lines. ``make abstract-quad`` does the same from
``6_final`` once it exists, and from the placement before that. The
clock-to-output of ``pos_valid`` at its smallest load is 2.01 ns (slow),
1.27 ns (typical) and 0.85 ns (fast), so each view carries its own corner and
the partition's clock latency. The LEF carries the antenna areas of the
partition's pins.

Not checked
-----------

* DRC ran without the density rules (sign-off notes "density was not
  checked"), and the SRAM is a black box to DRC and LVS.
* IR drop is sign-off's run with both nets held at the whole length of their
  TopMetal1 pins, so it leaves out the drop along those straps. The merged
  grid of both levels was not run, and current density was not checked.
* The strict copy of the kit's antenna deck was not run on the partition's
  GDS.
* Timing across the partition's edge is judged at the top from these views.
  Flat timing of both levels was not run.

Compact outline
---------------

Run Q13 is the partition of the compact outline, from the netlist of release
1.1 (commit a69cad5's synthesis) with its spare cells (Spare cells record)
and its widened supply grid, built at commit 718297e by ``make place-quad`` and ``make
views-quad`` with four threads and signed off by ``signoff run
signoff/cep_quad.toml -j 4 --record`` (26 minutes). The outline is 646.08 x
559.44 um, 144 rows of 1,326 sites, 361,443 um2 against the limit of
362,500 um2, with the map SRAM in the north-west corner in R0.

Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make place-quad`` placed 8,050 cells (1,516 scan flops, 140 spare cells) at
a placement density of 59.8% (``make check-quad``), and the placed timing at
the slow corner, with ideal clocks, scan flops, clock gates, 5% OCV and the
specification's uncertainty, is +1.260 ns in both the layout and the func
mode, far inside the plan's bar of 5% of the period (-0.435 ns). The same
outline without spares and with release 1.1's grid had placed 7,931 cells at
59.1% and +1.254 ns.

The global route of Q13 had 1,593 tracks over on 882 gcell edges after its
first routes, 1 after five rounds, and none in its final report. Its tightest
area, (388.8, 331.2) to (417.6, 360.0) um, is filled to 79% of what detailed
routing can fill, and lies where the SRAM's pin edge meets the logic east of
it. The map ``doc/images/cep_quad_compact_congestion.png`` (``make
congestion-quad``) is Metal5 after a global route of the placed DEF by
OpenROAD's router, not the flow's: the area over the SRAM is full because its
Metal5 is taken out of the router's capacity, and the band along the SRAM's
pin edge comes near full. Outside the SRAM the gcells of 7.2 um have a median
use of 24%, 95% of them stay under 59%, and 40 exceed 80%, all but two of
them in that band or just below it.

=======  ==========  ==========  =========
layer    resource    demand      usage
=======  ==========  ==========  =========
Metal2   19,689      8,642       43.9%
Metal3   42,408      15,371      36.2%
Metal4   48,634      13,105      26.9%
Metal5   63,453      10,875      17.1%
=======  ==========  ==========  =========

Slack at each stage
~~~~~~~~~~~~~~~~~~~

=====================================  ===========  ===========  ======================================
stage of Q13                           setup (ns)   hold (ns)    source
=====================================  ===========  ===========  ======================================
placement                              +1.260       --           placement estimate, ideal clocks
clock tree, after the lead and repair  +1.75        +0.10        placement estimate, built tree
global route                           +1.92        --           flow report
final                                  +1.99        --           flow report
late repair                            +1.927       +0.079       one extraction, nothing to repair
sign-off                               +1.907       +0.084       slow and fast corners, worst mode
=====================================  ===========  ===========  ======================================

The tree has 257 buffers in 7 levels over 1,516 sinks (the ten spare flops
among them), 1.17 to 1.25 ns and 76 ps of skew. The SRAM branch of 5 cells
gives a lead of 0.824 ns at the slow corner. Hold repair after the tree
added 319 buffers for 320 endpoints. Detailed routing ended with no
violation, after two antenna diodes from the global route.

Sign-off
~~~~~~~~

``SIGNOFF PASS cep_quad-compact: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, its figures written to ``runs/signoff.csv``.

============================  =====================  ===================
figure                        Q13 (compact)          Q12 (base)
============================  =====================  ===================
setup slack, slow corner      +1.907 ns              +1.891 ns
hold slack, fast corner       +0.084 ns              +0.090 ns
clock latency, slow           1.337 ns               1.437 ns
clock skew                    0.118 ns               0.111 ns
port skew                     0.062 ns               0.060 ns
power, peak workload          14.29 mW               14.25 mW
static IR drop                0.027%                 0.036%
placed cells                  8,599                  8,517
cell area                     163,940 um2            163,093 um2
wire                          351 mm, 64,795 vias    362 mm
router violations, DRC        0, 0                   0, 0
die                           361,443 um2            362,419 um2
============================  =====================  ===================

Mutants reached 100% of all and 95% of the control mutants with both
benches (96.7% and 90.0% with the design's own bench). ``make models-quad``
then wrote the hand-off models at slow, typical and fast from Q13's
parasitics, ``make scan-sim-quad SCAN_STAGE=6_final`` flushed all four
chains, and ``make equiv-quad`` proved the partition's netlist equal to its
RTL.

Supply grid
~~~~~~~~~~~

The technology LEF gives each cut layer one DCCURRENTDENSITY. Read per cut,
as the project's EM check reads it, Via1 to Via4 allow 0.4 mA and TopVia1
1.4 mA a cut. Read per square micron of cut, as the LEF language defines
it, they allow 0.4 mA x 0.0361 um2 and 1.4 mA x 0.1764 um2, 27.70 and 5.669
times less. Release 1.1's merged grid would put the Via4 and TopVia1 arrays
over the map SRAM of ``u_quad0`` at 97% and 100% of the figure per square
micron. The top's current runs from one TopMetal2 strap to the next through
the partition's TopMetal1 straps, and over the SRAM part of it goes down
through the SRAM's Metal4 pins, in and out through the few cuts at the
ends of that path.

The compact grid widens the TopMetal1 straps from 4 to 6 um
(``PDN_STRAP_WIDTH``) and the SRAM's Metal5 stripes from 1.8 to 8 um
(``PDN_SRAM_STRIPE_WIDTH``), at the same pitches. ``base`` keeps 4 and
1.8 um, and its floorplan grid was drawn again with the changed script and
came out the same.

=====================================  =========  ==========
via array                              base       compact
=====================================  =========  ==========
Via1 to Via4 under each strap          1 x 10     1 x 14
TopVia1, logic Metal5 stripes          1 x 4      1 x 6
Via4, SRAM stripes on its Metal4 pins  4 x 6      17 x 6
TopVia1, SRAM stripes                  1 x 4      9 x 6
=====================================  =========  ==========

The straps now cover 12 of every 50 um of TopMetal1 instead of 8, which the
partition does not route but the top may cross. Their via stacks stand on
every rail, and the global route of the compact outline with each grid (Q13,
and a trial with release 1.1's grid, placed and routed the same way) gives
the tracks that the wider stacks take:

=======  ====================  ====================  ========
layer    release 1.1's grid    compact grid          change
=======  ====================  ====================  ========
Metal2   21,320                19,689                -7.7%
Metal3   42,452                42,408                -0.1%
Metal4   52,417                48,634                -7.2%
Metal5   65,286                63,453                -2.8%
=======  ====================  ====================  ========

The SRAM's stripes take 16 of every 20 um of Metal5 over the SRAM alone,
where no signal crosses and the router has no capacity. Metal5 over the
logic keeps its stripes of 1.8 um every 75.6 um.

``make em-quad`` on Q13 (power at 125 C from ``make hot-power``, fed over
the TopMetal1 pins) passes in both solvers: worst element 13.44% (VDD
Metal1, OpenROAD) and 8.92% (first solver), drop 0.050% on VDD and 0.024%
on VSS against the share of 0.6%. The check reads a cut layer per cut, so
the figure per square micron of cut was taken by hand from each solution's
current and cut count (per cut figure times 27.70 or 5.669):

========  ============  =================  ===================  ===========================
layer     per cut       per square micron  current at 1.25 x    place (OpenROAD)
========  ============  =================  ===================  ===========================
Via1-4    1.02%         28.3%              0.0573 mA, 14 cuts   VDD stack at (591.80, 351.54)
TopVia1   0.68%         3.9%               0.0573 mA, 6 cuts    the same stack
========  ============  =================  ===================  ===========================

Both solvers give the same cut figures. Release 1.1's partition gave 1.43%
and 2.07% per cut (39.6% and 11.7% per square micron) in the same check.

The merged grid of the compact outline needs the compact top, which was not
built here. As a stand-in, release 1.1's merged grid was solved again by
hand with the partition of Q12 (release 1.1's placement) carrying the
compact grid, drawn by the changed script on that outline, and its top of
R14 unchanged, by both solvers at 1.25 times the peak power at 125 C. Worst
cut figure in the four partitions:

===========================  =========================  =========================  =========================
cut layer                    release 1.1's grid,        compact grid, OpenROAD     compact grid, first
                             OpenROAD                                              solver
===========================  =========================  =========================  =========================
Via1 to Via3                 1.54% / 42.7% (10 cuts)    1.16% / 32.1% (14 cuts)    1.13% / 31.3%
Via4                         3.51% / 97.2% (SRAM)       1.46% / 40.4% (SRAM,       1.13% / 31.3%
                                                        102 cuts, 0.598 mA)
TopVia1                      17.61% / 99.8% (SRAM)      3.13% / 17.7% (stack)      2.38% / 13.5%
===========================  =========================  =========================  =========================

Each cell gives the figure per cut, then per square micron of cut. With 8 um
stripes the SRAM's Via4 arrays carry more current than with 1.8 um (0.598
against 0.337 mA), since the path through the SRAM's pins has fewer ohms,
but over four times the cuts. A first trial with 5 um stripes gave 57.6% per
square micron there (60 cuts, 0.500 mA), too near the bar.

Not checked in the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The merged grid of the compact top with this partition: the stand-in above
  keeps release 1.1's top and partition outline. The compact top's TopMetal2
  straps set how much of its current crosses the partition, so the SRAM's
  figure must be read again in ``make merged-grid`` once the compact top is
  signed off.
* The figures per square micron of cut are taken by hand from ``em.tsv``,
  because the project's EM check still judges the per-cut reading alone.
* The congestion map is OpenROAD's global route, not the flow's, whose
  figures are those of the table.
