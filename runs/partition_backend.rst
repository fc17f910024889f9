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
