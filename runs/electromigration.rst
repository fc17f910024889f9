Electromigration
================

The supply grids of ``cep_quad`` and ``cep_top`` are checked for current
density on every strap and via. The rule is the specification's (IR drop and
electromigration): every element stays under 60% of the technology LEF's
DCCURRENTDENSITY at 1.25 times the peak workload's currents. The currents are
those of each level's own grid, solved again with one contact for each cell's
supply pin at the peak workload's power with leakage at 125 C. Up to release
1.0 they were those of the level's sign-off IR run, at 25 C.

Method
------

Currents
~~~~~~~~

``make em-quad`` and ``make em-top`` (``flow/em.mk``) solve each level's grid
alone, with the DEF that the level's sign-off run wrote
(``layout/final.def``), fed as sign-off's IR run feeds it:

* The partition is fed over every shape of its own supply pins, the
  TopMetal1 straps over their whole length (``MERGED_SOURCES=pins``).
* The top is fed at the ten TopMetal2 taps of its sign-off configuration
  alone, and each partition draws its level's total power at its TopMetal1
  pins through the partition's LEF abstract.

Every cell draws its power at 125 C from ``build/hot/LEVEL/instances.tsv``
(Merged supply grid record, Power at 125 C). ``scripts/level_powers.py``
writes the power of each instance and the level of each instance, and gives
each partition placement of the top the total of the partition's table. The
solver script is the merged grid's (``scripts/merged_ir.tcl``), which reads
the one-contact copy of the cell LEF (``scripts/cell_contacts.py``). Sign-off's
own solution joins each cell's supply terminal to every rail node under the
cell with 1 mOhm links, which short the rail under the cells, and the
one-contact copy removes them (Merged supply grid record, Metal1 rails). The
grid is solved by both solvers of the merged grid, the place-and-route tool's
and OpenROAD 26Q2, and each solution is checked on its own. The solver script
stops on a macro without a power, so a partition missing from the top's table
cannot drop out.

Each level's drop is judged too, at the peak workload's power, against the
level's share in its sign-off limits (``ir_drop_pct``, 0.6% for the
partition and 1.0% for the top), by ``scripts/merged_drop.py``.

The check
~~~~~~~~~

Each solution writes, for each supply net, every resistor of the grid with
its current in amperes (``VDD.current.csv`` and ``VSS.current.csv``). The
file gives the two end nodes and their layers, but no width. The check
(``scripts/em_check.py``, run by ``make em-quad``, ``make em-top`` and ``make
merged-grid``) takes the rest from the level's DEF and the LEFs:

* A segment's width is that of the special-net wire that holds both of its
  ends. Where shapes overlap, the narrowest is taken. Segments in the SRAM's
  Metal4 supply pins take the pin's width from the SRAM's LEF.
* A via is the DEF via of the net on that cut layer whose cuts hold one of
  its nodes, and its cut count is the via's ROWCOL. The solver sometimes puts
  a via's nodes on the nearest grid node of each layer, off the cuts (up to
  10 um away at the top's TopVia2 arrays). Such a via is the array that
  stands where the wire holding the lower node crosses the wire holding the
  upper one. Where one array is met by more than one resistor, the currents
  are added.
* A segment may also lie inside a via's landing pad on a metal layer (the
  cut array grown by the via's enclosure on that layer), where a solver
  splits an array in two. Its width is the pad's extent across the segment.
* Each current is multiplied by 1.25 and divided by the LEF limit for that
  layer, times the width for a wire or the cut count for a via.

The check fails on any element at or over 60%, on a layer that the LEF gives
no limit, on a segment or via that it cannot place in the DEF, and on a
missing file or a line that it cannot parse.

The solver meshed the standard cells' own Metal1 supply pins together with
the rails in sign-off's solution, often with diagonal segments (4,960 on VDD
and 5,519 on VSS in Q11). Those segments lie inside the library's pin metal
and were counted but not judged. With one contact for each cell there are
none in any solution, and every segment was found on a rail, stripe, strap,
via pad or SRAM pin.

``make em-signoff-quad`` and ``make em-signoff-top`` still run the check on
sign-off's own currents, as release 1.0 did.

Limits
------

The technology LEF gives each layer one average value and no WIDTH or
CUTAREA table.

=============  ===================  ==========
layer          LEF limit            60% bar
=============  ===================  ==========
Metal1         1 mA/um              0.6 mA/um
Metal2 to 5    2 mA/um              1.2 mA/um
Via1 to Via4   0.4 mA per cut       0.24 mA
TopVia1        1.4 mA per cut       0.84 mA
TopMetal1      15 mA/um             9 mA/um
TopVia2        10 mA per cut        6 mA
TopMetal2      16 mA/um             9.6 mA/um
=============  ===================  ==========

Up to release 1.1, cut-layer values were read per cut, as the sign-off
command's notes and the comments of the sky130 technology LEF read them. The
LEF language itself defines a cut layer's value per square micron of cut.
Under that reading the limits of Via1 to Via4 (0.19 um cuts) are 27.7 times
lower and that of TopVia1 (0.42 um cuts) 5.7 times lower. The check now reads
both (`Per-area reading`_).

Partition results
-----------------

The final run is ``make -j 1 em-quad em-top merged-grid`` on the outputs of
the partition's sign-off run Q11 and the top's run R12 (release 1.0, commit
7b6c73d) with the power at 125 C, in 163 s for all three (Merged supply grid
record, Results). Both solutions of the partition pass. OpenROAD's reports
(``build/em/cep_quad/openroad``) end::

   PASS  em  worst 12.00% of the LEF limit (VDD Metal1)
   PASS  drop VDD 0.046% (0.550 mV) at clkbuf_2_1__f__00046_, limit 0.6%
   PASS  drop VSS 0.041% (0.491 mV) at load_slew1922, limit 0.6%

The first solver's reports end in ``PASS  em  worst 7.17% of the LEF limit (VDD
Metal5)`` and a VDD drop of 0.045%.

Worst use of each layer over both nets, in percent of the LEF limit at 1.25
times. Before is release 1.0's ``make em-quad`` on sign-off's currents of Q11
(``build/r10_em_before``). The second column is the one-contact solve at
25 C, run once by hand with ``EM_POWER=build/signoff/%/power/instances.tsv``
into ``build/em_typical``, which parts the two causes.

==================  ==================  ==================  ==================  ==================
layer               before, sign-off's  one contact, 25 C   one contact,        one contact,
                    currents, 25 C      (OpenROAD)          125 C (OpenROAD)    125 C (first
                                                                                solver)
==================  ==================  ==================  ==================  ==================
Metal1              11.50% (VDD)        11.94% (VDD)        12.00% (VDD)        5.39% (VDD)
Via1 to Via3        1.40%               1.42%               1.43%               1.43%
Metal4 (SRAM pins)  1.58% (VSS)         1.58%               1.60%               0.17%
Via4                1.40%               1.42%               1.43%               1.43%
Metal5              2.32% (VDD)         2.32%               2.34%               7.17%
TopVia1             2.04% (VDD)         2.04%               2.07%               2.02%
TopMetal1           0.00%               0.00%               0.00%               0.00%
drop VDD at peak    0.036% (0.436 mV)   0.045% (0.546 mV)   0.046% (0.550 mV)   0.045% (0.546 mV)
drop VSS at peak    0.026% (0.311 mV)   0.041% (0.487 mV)   0.041% (0.491 mV)   0.041% (0.486 mV)
==================  ==================  ==================  ==================  ==================

The drop before is the worst drop of each net in the log of sign-off's IR
check of Q11. The worst element is a VDD Metal1 rail segment beside the via
stack at (291.80, 283.50) um, 0.0528 mA at 1.25 times on the 0.44 um rail
(12.00%). With the rail no longer shorted under the cells, the drop rose by a
quarter on VDD and by half on VSS, and the worst Metal1 segment by 0.4% of the
limit. The heat added under 1% of each figure. The first solver has no rail
node between two via stacks, so its Metal1 figure is low (Merged supply grid
record). Its Metal5 worst is a 0.19 um piece that the check measures at the
0.2 um extent of a via's landing pad, the narrowest shape that holds it. The
grid has no Metal2 or Metal3 wires, only the via stacks through them, which
only the first solver meshes (at most 0.27%).

Release 1.0's partition (Q11) gave 11.50% on sign-off's currents. The
partition of runs Q8 and Q9, before its 10 off-cut VSS vias were placed at
their wires' crossing, gave 17.18% (VSS Metal1).

Read per square micron of cut, the worst Via1 to Via4 use would be 40% and the
worst TopVia1 use 12%.

Top
---

Both solutions of the top pass. OpenROAD's reports
(``build/em/cep_top/openroad``) end::

   PASS  em  worst 25.12% of the LEF limit (VSS TopMetal2)
   PASS  drop VDD 0.644% (7.722 mV) at u_quad2, limit 1%
   PASS  drop VSS 0.640% (7.674 mV) at u_quad1, limit 1%

The first solver's reports end in ``PASS  em  worst 21.73% of the LEF limit (VSS
TopMetal2)``, ``PASS  drop VDD 0.867% (10.408 mV) at u_quad2, limit 1%`` and
0.845% on VSS.

=========  =========  ================  ===============  ===============  ===============  ==================================================
net        layer      before, sign-off  one contact,     one contact,     one contact,     place (OpenROAD, 125 C)
                      currents, 25 C    25 C (OpenROAD)  125 C            125 C (first
                                                         (OpenROAD)       solver)
=========  =========  ================  ===============  ===============  ===============  ==================================================
VDD        Metal1     14.47%            12.55%           12.63%           7.83%            standard-cell rail at (2,228.88, 1,168.02) um
VDD        TopMetal1  11.13%            11.14%           11.33%           12.22%           u_quad0's TopMetal1 pin at x 71.56 um
VDD        TopMetal2  16.82%            16.83%           17.12%           17.70%           west tap at y 370.24 um
VDD        TopVia1    9.36%             9.38%            9.59%            5.80%            east edge at (2,905.98, 612.24) um, 4 cuts
VDD        TopVia2    7.15%             7.16%            7.29%            8.00%            east edge, 25 cuts
VSS        Metal1     17.77%            10.98%           11.05%           7.74%            standard-cell rail at (1,778.64, 1,081.08) um
VSS        Metal4     7.67%             7.70%            7.90%            1.58%            bank SRAM pin at x 54.14 um
VSS        TopMetal1  18.42%            18.43%           18.75%           12.65%           u_quad3's TopMetal1 pin at x 2,915.60 um
VSS        TopMetal2  24.67%            24.70%           **25.12%**       21.73%           east tap at y 310.24 um
VSS        TopVia2    10.53%            10.54%           10.72%           7.78%            over u_quad3's pin at x 2,915.60 um, 10 cuts
both       drop       0.63%             0.633% (VDD)     0.644% (VDD)     0.867% (VDD)     VDD at ``u_quad2``'s pins
=========  =========  ================  ===============  ===============  ===============  ==================================================

Every other layer stays under 8% in every solution. The worst element is the
VSS TopMetal2 strap beside the east tap at y 310.24 um, 40.19 mA at 1.25 times
on 10 um, where the partitions' VSS current leaves for the east taps. The one
contact brought the top's Metal1 rails down from 14.47% and 17.77% to 12.55%
and 10.98%, since the links had sent the rails' current through the gaps
between cells. The straps moved by under 0.05% of the limit with it and the
vias by under 0.3%, and the heat added up to 2% of each figure. The top's drop
is the partitions' pins on VDD (``u_quad2``) and on VSS (``u_quad1``, 0.640%
OpenROAD, 0.845% first solver), against the top's share of 1.0%. The first
solver's drop is a third above OpenROAD's, as it was on R10 (Merged supply
grid record). Read per square micron of cut, the top's worst Via1 to Via4
(Via4 1.69%) would be 47% and its worst TopVia1 (9.59%) 54%.

Of the TopVia2 resistors, 312 (VDD) and 401 (VSS) have their nodes off the
cuts; each was placed at the crossing of the wires that hold its nodes. With
the earlier rule (a via within 3 um of a node), 100 of them could not be
placed in run R9 and the check failed. The crossing rule was seen to fail on
a copy of the partition's currents in which one TopVia1 resistor was moved
10 um east, off every TopMetal1 strap (``no TopVia1 via of VSS at (26.085,
323.96) or (26.8, 321.93)``, exit 1).

Release 1.1
-----------

The grid stage of release 1.1's ``make signoff`` (runs Q12 and R14, commit
a69cad5) gave, at 1.25 times the power at 125 C:

=========  ==============================  ==============================  ==============================
level      worst element, OpenROAD         worst element, first solver     drop at peak, OpenROAD and first
=========  ==============================  ==============================  ==============================
cep_quad   12.00% (VDD Metal1)             7.17% (VDD Metal5)              VDD 0.046% and 0.045%,
                                                                           VSS 0.041% and 0.041%
cep_top    25.11% (VSS TopMetal2)          21.72% (VSS TopMetal2)          VDD 0.644% and 0.867%,
                                                                           VSS 0.639% and 0.845%
=========  ==============================  ==============================  ==============================

Every figure passes its bar (60%) and its level's share of the drop (0.6% and
1.0%).

Merged grid
-----------

The merged grid of both levels, fed only at the ten taps, is the Merged
supply grid record. At 125 C its worst element is 22.20% of the LEF limit
(the VSS TopMetal2 strap at the east tap, OpenROAD's solution). The
partitions' Metal1 rails reach 15.70% and their TopMetal1 straps 5.65%.

Per-area reading
----------------

The check reads every cut layer's DCCURRENTDENSITY per cut and, as the LEF
language defines it, per square micron of cut. The cut area of a via array is
the sum of its cuts, taken from the cut shapes of its definition: CUTSIZE
times ROWCOL for a DEF via made from a via rule, the cut rectangles of a DEF
via that lists its shapes, and the cut rectangles of a technology LEF via. A
supply via whose definition gives no cut shape that the check can read stops
the check. The vias of both levels give these limits:

============  =========  ===========  ===================  =====
layer         cut (um)   60%, per     60%, per square      ratio
                         cut          micron, for one cut
============  =========  ===========  ===================  =====
Via1 to Via4  0.19       0.24 mA      0.00866 mA           27.7
TopVia1       0.42       0.84 mA      0.148 mA             5.67
TopVia2       0.90       6 mA         4.86 mA              1.23
============  =========  ===========  ===================  =====

``--cut-reading both`` judges a cut layer under both readings, and
``--cut-reading cut`` judges it per cut and lists the per-area figure.
``flow/em.mk`` takes the reading from ``EM_CUT_READING``, which is ``both``
unless ``VARIANT`` is ``base``. The base outline keeps release 1.1's grid, so
its per-area figures are listed and not judged. Every call of the check
(``make em-quad``, ``make em-top``, ``make merged-grid`` and the checks on
sign-off's own currents) and the merged hand-off take this reading, and the
reports are made again when it changes. Each layer line of the report and of
``em.tsv`` carries the per-area figure beside the per-cut one, the PASS or
FAIL line names the reading that binds, and ``vias.tsv`` lists every via
array with its current, cuts, cut area and both figures.

Release 1.1 under both readings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j 1 em-quad em-top merged-grid VARIANT=base`` was run on the outputs
of release 1.1's ``make signoff`` (Q12 and R14, commit a69cad5). Make was
told to take every input but the check as up to date (``-o``), so the grid
solutions of that run were reused and only the checks ran, in 65 s. Every
report passed with the release's per-cut figures, which are identical to the
release's in every report and in the per-cut columns of both solvers' merged
``em.tsv``.

Worst array of each cut layer per square micron of cut, over both nets, at
1.25 times the peak workload and 125 C:

=========================  ============  ==========  ==========  =======
grid (solver)              Via1 to Via3  Via4        TopVia1     TopVia2
=========================  ============  ==========  ==========  =======
cep_quad (first solver)    39.70%        39.70%      11.46%      none
cep_quad (OpenROAD)        39.64%        39.64%      11.73%      none
cep_top (first solver)     41.71%        41.71%      32.81%      9.87%
cep_top (OpenROAD)         41.86%        46.80%      54.35%      13.23%
merged (first solver)      42.32%        42.31%      34.44%      9.68%
merged (OpenROAD)          42.63%        **97.17%**  **99.81%**  9.79%
=========================  ============  ==========  ==========  =======

Via1 to Via3 peak in the 10-cut stacks on a Metal1 rail under a TopMetal1
strap, each carrying up to 0.062 mA at 1.25 times (VSS at the east end of
``u_quad3`` in the merged grid). The top's Via4 and TopVia1 figures are the
bank SRAMs' arrays nearest a tap: 0.243 mA on 36 cuts at bank 0's west end
(VSS) and 0.537 mA on 4 cuts at bank 3's east end (VDD). The merged grid's
worst arrays in OpenROAD's solution are the map SRAM's in ``u_quad0``, where
its first VDD TopMetal1 strap meets the lowest VDD stripe over the SRAM:
0.3367 mA on 24 Via4 cuts (0.8664 um2) at (73.945, 394.44) um and 0.9860 mA
on 4 TopVia1 cuts (0.7056 um2) at (71.56, 394.44) um. In that solution 26
arrays reach 45% and 9 reach 60%, eight over the map SRAM of ``u_quad0`` and
one over that of ``u_quad3``.

These arrays carry more than their SRAM draws. Each partition's own solve
puts 4.38 mA (at 1.25 times) through the Via4 arrays of its map SRAM on VDD,
the SRAM's own current. In the merged grid the first solver puts 4.57 mA
through those of ``u_quad0`` and OpenROAD 15.12 mA, while ``u_quad2`` has
4.38 mA in both. The rest is partition current that crosses the SRAM between
TopMetal1 straps through its supply pins, which OpenROAD joins to the macro's
terminal (see Not checked).

With both readings judged, ``make -k -j 1 em-quad em-top merged-grid
VARIANT=compact`` on the same outputs (66 s) exited with 2. The check of
OpenROAD's merged solution ended::

   over: VDD TopVia1 99.81% per square micron of cut (0.9860 mA on 0.7056 um2) at (71.560, 394.440)
   over: VDD Via4 97.17% per square micron of cut (0.3367 mA on 0.8664 um2) at (73.945, 394.440)
   over: VDD TopVia1 77.19% per square micron of cut (0.7625 mA on 0.7056 um2) at (71.560, 414.440)
   ...
   FAIL  em  9 elements at or over 60% (0 per cut, 9 per square micron of cut), 0 errors; reading per square micron of cut binds

The other five reports passed, the per-area reading binding in each, the
worst being the top's own grid at 54.35% (VDD TopVia1, OpenROAD).

Map SRAM arrays, trial
~~~~~~~~~~~~~~~~~~~~~~

The map SRAM's arrays were tried wider on copies of the partition's DEF and
grid script in ``build/grid_trial``, not on the flow's scripts. OpenROAD's
grid generator rebuilt the supply nets from each copy (the unchanged script
gave the release's special nets exactly), the result was merged with release
1.1's top and solved by both solvers, and the check judged both readings.
Worst map SRAM array of either net, per square micron of cut:

=============================================  ============  ==========  ==========  ==========  ==========
SRAM grid (Metal5 stripes, TopVia1 rows)       cuts, Via4    OpenROAD    OpenROAD    first       first
                                               and TopVia1   Via4        TopVia1     solver      solver
                                                                                     Via4        TopVia1
=============================================  ============  ==========  ==========  ==========  ==========
1.8 um at 20 um (release 1.1)                  24, 4         97.17%      99.81%      18.24%      34.44%
4.2 um at 20 um                                54, 16        63.67%      35.66%      12.20%      17.11%
4.2 um at 20 um, ``-max_rows 3`` on TopVia1    54, 12        52.63%      41.73%      11.45%      21.44%
4.2 um at 20 um, ``-max_rows 2`` on TopVia1    54, 8         47.00%      52.92%      10.31%      29.21%
3.0 um at 10 um                                36, 12        74.90%      42.77%      27.76%      17.89%
=============================================  ============  ==========  ==========  ==========  ==========

The generator kept the stripes' centre lines at every width. Wider arrays
lower every figure of the first solver. In OpenROAD's solution the VDD
current through the Via4 arrays of ``u_quad0``'s map SRAM is 15.12 mA in the
release, 12.86 to 13.99 mA with 4.2 um stripes and 21.82 mA at 10 um pitch,
and with 4.2 um stripes it gathers where a TopMetal2 VDD strap of the top
feeds the partition's strap over the SRAM (y 494.44 um). More TopVia1 cuts
there pass more current into the Via4 array below, so no trial brought both
layers under 45% in that solution. These are figures of release 1.1's
floorplan, and the compact grid is judged on its own run.

Failing inputs of the per-area reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each was run once by hand into ``build/em_bad_cut`` on the partition's
currents of release 1.1 (first solver), or on the merged grid's tables for
the hand-off. For the second and third, one VDD via of the partition's DEF was
renamed to the technology LEF's single-cut ``Via1_XX``. Each exited with 1.

========================================================  ==================================================================
input                                                     result
========================================================  ==================================================================
the SRAM pin via of the partition's DEF without CUTSIZE   ``VIAS via4_5_2810_1800_4_6_480_480: no CUTSIZE, so its cut area``
                                                          ``is unknown``
the technology LEF's ``Via1_XX`` without its cut shape    ``SPECIALNETS VDD: via Via1_XX of the technology LEF: no cut``
                                                          ``shape, so its cut area is unknown``
the same ``Via1_XX`` with its cut shape                   read as one cut of 0.0361 um2:
                                                          ``over: VDD Via1 125.16% per square micron of cut``
                                                          ``(0.0181 mA on 0.0361 um2) at (691.800, 510.300)``, ``FAIL  em``
the merged hand-off of release 1.1, reading ``both``      ``FAIL  current density 99.81% VDD TopVia1 u_quad0 (openroad),``
                                                          ``bar 60%, reading per square micron of cut``
OpenROAD's merged ``em.tsv``, one per-area figure gone    ``missing figure: current density per square micron of cut VDD``
                                                          ``TopVia1 outside the partitions (openroad)``
========================================================  ==================================================================

Compact outline
---------------

Release 1.2 builds the compact outline by default (``VARIANT=compact``), so
``flow/em.mk`` judges every cut layer under both readings there
(``build/em/cut_reading`` holds ``both``). The compact grid widens its straps
and stripes so that the via arrays under them hold more cuts (specification,
Compact outline). The wider arrays are what the per-area reading needs. An
array of 14 Via1 cuts may carry 3.36 mA at the bar when read per cut, but
only 0.121 mA when read per square micron of cut:

==========================  =====  =======  ==========  =======  =============
array                       cuts,  cuts,    cut area,   60%,     60%, per
                            base   compact  compact     per cut  square micron
==========================  =====  =======  ==========  =======  =============
rail stack, Via1 to Via4    10     14       0.5054 um2  3.36 mA  0.121 mA
rail stack, TopVia1         4      6        1.0584 um2  5.04 mA  0.889 mA
map SRAM pin, Via4          24     102      3.6822 um2  24.5 mA  0.884 mA
map SRAM stripe, TopVia1    4      54       9.5256 um2  45.4 mA  8.00 mA
bank SRAM pin, Via4         36     54       1.9494 um2  13.0 mA  0.468 mA
top Metal5 stripe, TopVia1  8      12       2.1168 um2  10.1 mA  1.78 mA
partition pin, TopVia2      10     15       12.15 um2   90 mA    72.9 mA
ring at a tap, TopVia2      25     25       20.25 um2   150 mA   121.5 mA
==========================  =====  =======  ==========  =======  =============

The rail stacks are alike in both levels. The partition's arrays come from
``PDN_STRAP_WIDTH`` (6 um) and ``PDN_SRAM_STRIPE_WIDTH`` (8 um) in
``flow/cep_quad/compact.mk``, the top's from the ``GRID_*`` widths in
``flow/cep_top/compact.mk`` (Metal5 stripes of 2.6 um over the rows and
2.8 um over the banks, TopMetal1 straps of 6 um). TopVia2 gains cuts only
where the wider TopMetal1 straps meet it, since the two readings differ there
by a factor of 1.23 alone.

Results
~~~~~~~

The grid stage of the release candidate's ``make signoff`` at commit af2d026
(runs Q17 and R19) ran ``make -j 1 em-quad em-top merged-grid`` in 282 s.
All six reports passed, and the per-area reading binds in each. OpenROAD's
reports end::

   PASS  em  worst 28.36% of the LEF limit (VDD Via1); reading per square micron of cut binds
   PASS  drop VDD 0.050% (0.595 mV) at u_map_read.out_row\[8\]$_DFF_PN0_, limit 0.6%
   PASS  drop VSS 0.024% (0.289 mV) at u_map_read.out_entry\[29\]$_DFF_PN0_, limit 0.6%

for the partition (Q17), and for the top (R19)::

   PASS  em  worst 42.17% of the LEF limit (VSS Via4); reading per square micron of cut binds
   PASS  drop VDD 0.465% (5.579 mV) at u_quad2, limit 1%
   PASS  drop VSS 0.619% (7.426 mV) at u_quad1, limit 1%

Worst use of each layer over both nets at 1.25 times the peak workload and
125 C, per cut (per unit width for a wire) and per square micron of cut, in
percent of the LEF limit. The places are OpenROAD's.

Partition, run Q17:

============  ========  ========  =========  =========  ================================================
layer         per cut,  per cut,  per area,  per area,  place
              OpenROAD  first     OpenROAD   first
                        solver               solver
============  ========  ========  =========  =========  ================================================
Metal1        13.44%    8.92%                           VDD rail beside the stack at (591.80, 351.54) um
Via1 to Via3  1.02%     1.02%     28.36%     28.23%     VDD rail stack at (591.80, 351.54) um, 0.0573 mA
Metal4        1.41%     0.16%                           VSS pin of the map SRAM
Via4          1.02%     1.02%     28.36%     28.23%     the same rail stack
Metal5        2.00%     5.38%                           VSS stripe over the map SRAM
TopVia1       0.68%     0.68%     3.87%      3.85%      the same rail stack
TopMetal1     0.00%     0.00%                           fed over its whole length
============  ========  ========  =========  =========  ================================================

Top, run R19 (partitions drawing their power at their pins):

============  ==========  ========  ==========  =========  ==========================================
layer         per cut,    per cut,  per area,   per area,  place
              OpenROAD    first     OpenROAD    first
                          solver                solver
============  ==========  ========  ==========  =========  ==========================================
Metal1        13.58%      11.26%                           VDD rail at (1,634.64, 1,092.42) um
Via1 to Via3  1.44%       1.44%     39.97%      39.84%     VSS rail stack in strip S1 at
                                                           (1,369.76, 1,088.64) um, 0.0808 mA
Metal4        8.86%       1.65%                            VSS pin of bank 7, east end
Via4          1.52%       1.44%     **42.17%**  39.84%     that pin's array, 54 cuts, 0.3288 mA at
                                                           (2,676.57, 1,504.30) um
Metal5        8.71%       7.59%                            VSS stripe over bank 7's pin
TopVia1       4.30%       3.47%     24.37%      19.67%     VSS, Metal5 stripe to the west ring at
                                                           (49.76, 652.04) um, 12 cuts, 0.7223 mA
TopMetal1     10.79%      12.50%                           VSS west ring below the tap at y 645.24 um
TopVia2       6.46%       7.49%     7.98%       9.24%      VSS west tap, 25 cuts
TopMetal2     **23.66%**  21.30%                           VSS strap at the east tap, y 285.24 um,
                                                           37.86 mA
============  ==========  ========  ==========  =========  ==========================================

Metal2 and Metal3 carry only the via stacks and stay under 1% in every
solution. The worst via per square micron of cut is 42.17% in the top and
28.36% in the partition, against 54.35% and 39.64% in the base outline (R18).
The first solver's worst per-area array in the top is a rail stack, because
it puts less current through the banks' pins than OpenROAD does (1.65%
against 8.86% on Metal4). The grid stage of R17 (commit 99648d6, Q15 and
R17) had passed as well, and no figure here differs from it by more than
0.12% of the limit.

Drop of each level's own grid at the peak workload (Q17 and R19), against
its share:

=========  ====  ====================  ====================  ======
level      net   OpenROAD              first solver          share
=========  ====  ====================  ====================  ======
cep_quad   VDD   0.050% (0.595 mV)     0.049% (0.594 mV)     0.6%
cep_quad   VSS   0.024% (0.289 mV)     0.025% (0.295 mV)     0.6%
cep_top    VDD   0.465% (``u_quad2``)  0.646% (``u_quad1``)  1.0%
cep_top    VSS   0.619% (``u_quad1``)  0.819% (``u_quad1``)  1.0%
=========  ====  ====================  ====================  ======

The top's drop is that of the partitions' pins, as in the base outline. The
merged grid (Merged supply grid record, Compact outline) reads 48.05% per
square micron of cut at worst, on the Via4 array of ``u_quad3``'s map SRAM,
and 21.54% per cut.

Base outline
~~~~~~~~~~~~

``make signoff VARIANT=base`` at commit 1785115 (runs Q16 and R18) rebuilt
release 1.1's outline and gave its figures again, per cut and per square
micron of cut alike. Every report of its grid stage passed on the per-cut
reading, which binds in the base outline, with the per-area figure listed
beside it and not judged. In OpenROAD's solutions the partition reads 12.00%
(VDD Metal1) and 39.64% per square micron of cut (VDD Via1), and the top
25.11% (VSS TopMetal2) and 54.35% per square micron of cut (VDD TopVia1). The
drops at peak are those of release 1.1 (partition 0.046% on VDD, top 0.644%
on VDD in OpenROAD and 0.867% in the first solver). The merged grid of the
base outline still reads 99.81% per square micron of cut (Merged supply grid
record), so the base outline does not meet the per-area reading.

Not checked in the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make em-signoff-quad`` and ``make em-signoff-top``, the check on
  sign-off's own currents, were not run on the compact outline.
* In the top's own solve each bank SRAM's current enters through the
  solver's links to every node on its pins, as in the base outline, and
  OpenROAD puts about five times the first solver's current on bank 7's
  Metal4 pin (8.86% against 1.65%). No hand calculation decides between
  them, and the worse figure stands.
* What is listed under `Not checked`_ for the base outline holds here too.

Failing inputs
--------------

On release 1.0, the check was run on a copy of Q11's currents in
``build/em/bad/ir``, in which the current of the worst VSS Metal1 segment was
raised from 6.048e-05 A to 3.000e-04 A with ``sed`` on that one line. It
exited with 1::

   over: VSS Metal1 85.23% (0.3750 mA on 0.440 um) at (459.470, 309.960) to (461.355, 309.960)
   FAIL  em  1 elements at or over 60%, 0 errors

It also failed, with exit 1, on a copy whose current on line 100 was made
unreadable, on a copy of the technology LEF without the TopVia1 limit, and on
a folder with no current files.

The level targets were each run once by hand on a bad input into
``build/em_bad``, and make exited with 2 each time. ``em_share=0.04`` sets the
partition's drop share to 0.04% in place of its limit, and
``EM_POWERS_cep_top=`` leaves out the partitions' power from the top's table.
The top's solve was the OpenROAD one of VDD alone. The merged DEF has no
block pins, so ``MERGED_SOURCES=pins`` on it was run with the solver alone,
which exited with 1.

====================================  =============================================================================
input                                 result
====================================  =============================================================================
``make em-quad EM_BAR=5``             ``over: VDD Metal5 7.17% (0.0287 mA on 0.200 um) at (290.775, 283.500) ...``,
                                      ``FAIL  em  42 elements at or over 5%, 0 errors`` (first solver)
``make em-quad em_share=0.04``        ``FAIL  drop VDD 0.045% (0.546 mV) at clkbuf_2_1__f__00046_, limit 0.04%``,
                                      ``FAIL  merged drop  0 errors``
the top's VDD solve, no block power   ``4 macros have no power, first u_quad0 u_quad1 u_quad2 u_quad3``
the merged DEF fed at its own pins    ``VDD has no block pin to feed it`` (``merged_ir.tcl``, exit 1)
====================================  =============================================================================

Not checked
-----------

* The current along the partition's TopMetal1 straps in the partition's own
  solve: it feeds every strap over its whole length, as sign-off does, so the
  strap segments carry no current (0.00% above). The merged grid judges them.
* In the top's own solve, each partition's and each bank SRAM's current
  enters through the solver's links from the macro's terminal to every node
  on its pins, the same as in sign-off's run. The figures on the partitions'
  TopMetal1 pins (18.75% at most) therefore rest on that arrangement. The
  merged grid, which has the partitions' own grid in place, gives those
  straps at most 5.65%.
* The level drop above is this check's, not sign-off's. Sign-off's own IR
  check still runs with the links at 25 C (partition 0.036%, top 0.63% in Q11
  and R12).
* Internal and switching power are at 25 C, and the leakage bound holds for
  the typical process (Merged supply grid record, Not checked).
* In the merged grid, OpenROAD joins each SRAM's supply pins to the macro's
  terminal, so partition current crosses the map SRAM of ``u_quad0`` through
  its pins (15.12 mA on VDD against the SRAM's own 4.38 mA, first solver
  4.57 mA). How much of that the SRAM's own metal would carry is not known
  from its LEF, and the worse figure stands.
* A technology LEF via given by a via rule or by polygons is not read; a
  supply net that uses one fails the check. No such via is used.
* The per-area figures of the base outline are listed, not judged.
* The bank SRAMs' arrays were not tried wider. OpenROAD's grid generator had
  not finished the top's grid from its DEF after 15 minutes, and the trial
  was stopped.
* ``make em-signoff-quad`` and ``make em-signoff-top`` take the reading but
  were not run again.
