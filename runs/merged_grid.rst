Merged supply grid
==================

Each level's sign-off IR run feeds its own supply pins: the partition run
holds every TopMetal1 strap at the supply over its whole length, and the top
run sees each partition as a macro drawing its current at those pins. In the
block, current enters a partition's TopMetal1 strap only where a top TopMetal2
strap crosses it, so neither run sees the drop along those straps or the
current in them. The specification (Merged grid) therefore judges the block on
one grid of both levels, fed only at the ten TopMetal2 taps.

Both limits stand at 1.25 times the peak workload's power. The Glockner-CEP
block implementation specification gives them under Targets: "Static IR drop
at most 2% per rail at 1.25 times peak workload power" and "Supply current
density under 60% of the technology LEF DC limit on every strap and via, at
1.25 times peak". The specification (IR drop and electromigration) carries
them over unchanged. The grid is judged here at 1.25 times the peak
workload's power, against 2% of 1.2 V (24 mV) for the drop of every cell pin
and 60% of the LEF limit for every strap and via of both levels. This is the
same as 1.6% at the peak workload's own power.

Method
------

``make merged-grid`` (``flow/em.mk``) runs these steps on the outputs of both
levels' sign-off runs. The DEFs are those that sign-off exported from the
final databases of both levels.

#. ``scripts/merge_grid.py`` copies the top's DEF (``layout/final.def``) and
   replaces each ``cep_quad`` placement by the partition's own components and
   supply wiring (``VDD``, ``VSS``), moved to where the partition stands. Only
   unturned (R0) placements are taken; the four partitions stand so. Signal
   nets, filler and tap cells are left out, and so are the block pins of both
   levels. The partition's vias keep their definitions under a prefix. It
   also writes the map of each merged cell to its instance path, and each
   partition's outline (``regions.txt``).
#. Each merged cell gets the power of its own level at the peak workload
   and the rated junction, from ``build/hot/LEVEL/instances.tsv`` (see
   `Power at 125 C`_). A cell without a row stops the merge. The make
   variable ``EM_POWER`` names other tables, where ``%`` stands for the level
   (``EM_POWER=build/signoff/%/power/instances.tsv`` takes the sign-off power
   runs' own, at 25 C).
#. ``scripts/cell_contacts.py`` writes a copy of the standard-cell LEF
   (``build/merged/cells.lef``) in which every supply pin is one 0.26 um
   contact in the middle of the cell's rail strip. Both solvers read this
   copy. The reason is given under `Metal1 rails`_.
#. ``scripts/merged_ir.tcl`` solves one net. It reads the technology LEF, the
   cell copy, the SRAM LEFs and the merged DEF, so the resistances are the
   technology LEF's (0.135 ohm a square on Metal1, 0.103 on Metal2 to Metal5,
   0.021 on TopMetal1, 0.0145 on TopMetal2; 20 ohm a cut on Via1 to Via4, 4 on
   TopVia1, 2.2 on TopVia2). Any block pin of the net is kept as metal and is
   no longer a pin. Each of the net's five taps, as the top's sign-off
   configuration lists them (``[power]`` sources), becomes a source square of
   the tap strap's width (10 um), slid along the strap to stay on it. These
   are the only sources. A cell with a power whose supply pin has no shape
   stops the run. The solver writes the voltage of every cell's supply pin and
   the current of every resistor.
#. ``scripts/merged_drop.py`` takes the worst drop over every cell pin of each
   net and of each level (the top's cells and each partition) at 1.25 times
   the solution and judges it against 2% of 1.2 V.
#. ``scripts/em_check.py`` (the project's EM check, see the Electromigration
   record) judges every resistor at 1.25 times its current against 60% of the
   LEF limit, with widths and cut counts from the merged DEF. It also reports
   the worst element of each layer inside each partition's outline and
   outside all of them.
#. ``scripts/merged_handoff.py`` gathers the figures of both solvers into
   ``build/merged/handoff.rpt``, with the workload's test and busy window read
   from both levels' sign-off activity runs and the power of each level. It
   fails on any missing figure: every net and level must have a drop, and every
   net must have a worst element inside and outside the partitions on Metal1,
   Via1 to Via4, Metal4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, from
   both solvers. Metal2 and Metal3 carry only the via stacks and are reported
   where a solver meshes them.

``make picture-drop`` draws the drop map ``doc/images/merged_drop.png`` with
``scripts/drop_map.py`` from OpenROAD's solution: the worst pin drop in each
10 um bin at 1.25 times the peak workload, one panel for each net, with the
partitions, the SRAMs and the net's taps outlined.

The grid is solved twice. The first solver is the place-and-route tool's
(``router`` in ``flow/em.mk``, named in the tools record); the second is
OpenROAD 26Q2, the engine of sign-off's IR check. They mesh the grid
differently: the first splits each via array in two and has no node on a
Metal1 rail between two via stacks (15,583 Metal1 segments on VDD in the final
run); the second meshes every rail at each cell's contact (49,421). Both
solve at the peak workload's power. Every cell is a current source of its
power over 1.2 V, so the grid is linear, and drop and current at 1.25 times
the power are 1.25 times those of the solution. Each solution is judged on its
own, and the worse figure of the two stands for the block.

As a check of the feeding, the top's sign-off DEF of run R10 alone was solved
the same way (its partitions as macros drawing the power of their own run):
OpenROAD gave 0.63% on VDD at the peak workload, the figure of the top's own
sign-off IR check, and the first solver gave 0.85%. ``make em-top`` now
solves the top's own grid so on every run (Electromigration record). On R12
at 25 C (``EM_POWER=build/signoff/%/power/instances.tsv``, by hand) OpenROAD
gave 0.633% on VDD, as sign-off's 0.63%, and the first solver 0.853%.

Workload and power
------------------

=========  ===================================  ===========================================  ==================
level      internal and switching power         activity                                     at peak workload,
                                                                                             125 C
=========  ===================================  ===========================================  ==================
cep_top    top's sign-off run R12, power run    test ``peak_workload`` of the top-level      47.211 mW (cells)
           at the typical corner, 1.20 V, 25 C  testbench, busy window 22,681 to 161,886 ns
cep_quad   partition's sign-off run Q11, same   the same test and window, in a partition of  14.484 mW each
           corner                               the top-level testbench
all                                                                                          105.148 mW
=========  ===================================  ===========================================  ==================

The busy window is the stretch over which the test measures 4.000 events a
cycle, one for each quadrant in every cycle, so the four partitions work
alike and each merged partition draws the partition run's power. At 1.25
times the grid carries 131.435 mW.

Power at 125 C
~~~~~~~~~~~~~~

The sign-off power runs give each instance's leakage at the typical corner
(1.20 V, 25 C), but the die runs at a junction of 125 C (Glockner-CEP block
implementation specification, Interfaces and floorplan). ``make hot-power``
(``flow/em.mk``, ``scripts/hot_leakage.py``) therefore copies each level's
``power/instances.tsv`` into ``build/hot/LEVEL/instances.tsv`` with the same
columns. Internal and switching power are kept, each leakage is replaced by a
bound at 125 C and 1.20 V, and the total is summed again. Every grid run of
``flow/em.mk`` reads these copies.

The kit's only standard-cell views at 125 C are ``slow_1p08V_125C`` and
``slow_1p35V_125C``, and its SRAM views at 125 C are ``slow_1p08V_125C``
alone. The bound is built from them in three steps.

#. A standard cell takes the largest leakage that the flow platform's
   ``sg13g2_stdcell_slow_1p35V_125C.lib`` gives it, over its state-dependent
   ``leakage_power`` values and its ``cell_leakage_power``. Leakage grows with
   the supply, so the value at 1.35 V bounds the one at 1.20 V. The platform's
   copy is the one that the layout flow and sign-off read (revision 0.1.3).
#. An SRAM (``RM_IHPSG13_1P_512x32_c2_bm_bist`` in each partition,
   ``RM_IHPSG13_2P_512x32_c2_bm_bist`` in the banks) has no view above
   1.08 V, so its ``cell_leakage_power`` in the kit's ``slow_1p08V_125C`` view
   (``libs.ref/sg13g2_sram/lib``) is multiplied by the largest ratio of the
   1.35 V to the 1.08 V value (each the cell's largest) over the standard
   cells of the platform's views. That ratio is 4.558 (``sg13g2_tielo``). The
   tie and decap cells lie between 3.8 and 4.6, and every other cell between
   1.41 and 1.64. The SRAMs become 5.956 uW (single port) and 8.690 uW (two
   port), against 1.307 uW and 1.906 uW at 1.08 V.
#. The ``slow`` views are characterized at the slow process corner. The kit's
   models for ngspice were solved at 125 C on the inverter ``sg13g2_inv_1``
   with the ``mos_ss`` section of ``cornerMOSlv.lib``, at 1.35 V, and gave
   202.2 pW and 731.1 pW for its two input states, against 205.9 pW and
   760.9 pW in ``slow_1p35V_125C``. The typical process leaks more, so every
   bound is multiplied by the ratio of the off current at the ``mos_tt``
   section to that at ``mos_ss``, for the low-voltage nmos (0.74/0.13 um) and
   pmos (1.12/0.13 um) at 125 C, 1.20 V and zero gate voltage. The ratio is
   8.67 for the nmos and 6.03 for the pmos, and the larger, 8.67, is used.
   The typical inverter solved at 1.20 V leaks 3.47 nW at most, against its
   bound of 6.60 nW.

``make hot-power`` printed (``build/hot/leakage.rpt``)::

   level                     leakage 25 C  bound 125 C  total before  total after
   cep_quad                     0.0022 mW    0.2333 mW     14.253 mW    14.484 mW
     cep_quad SRAMs             0.0002 mW    0.0517 mW             -            -
   cep_top                      0.0098 mW    1.2462 mW     45.975 mW    47.211 mW
     cep_top SRAMs              0.0026 mW    0.6029 mW             -            -
   block (4 blocks)             0.0187 mW    2.1793 mW    102.987 mW   105.148 mW

The block's leakage goes up from 0.019 mW to a bound of 2.18 mW, and its
power at the peak workload from 102.99 mW to 105.15 mW (2.1%). The rows of
``cep_top`` hold its own cells and SRAMs, and the block adds four
partitions. The script stops on a cell that the views do not hold, on a
view at another temperature or supply, on a row that it cannot read, when
ngspice is missing or fails, when the slow inverter lies more than 10% from
the view, and when the bound of the inverter falls below its typical
solution.

The fast process corner is not bounded by these figures. Its off current at
125 C and 1.20 V is 37.62 times the slow one (nmos), 4.34 times the typical
factor, and gives 9.45 mW of leakage and 112.42 mW in all. A merged grid of
that power was run once by hand: ``scripts/hot_leakage.py`` with
``--process-factor 37.62`` wrote its tables into ``build/hot_fast``, and
``make merged-grid EM_POWER=build/hot_fast/%/instances.tsv
MERGED_DIR=build/merged_fast`` gave 1.154% drop (VDD ``u_quad2``, first
solver) and 23.47% current density (VSS TopMetal2 at the east tap, OpenROAD)
at 1.25 times, both within their limits.

Results
-------

The final run is ``make -j 1 em-quad em-top merged-grid``, as the grid stage
of ``make signoff`` runs it, on the outputs of the top's sign-off run R12 and
the partition's run Q11 (release 1.0, commit 7b6c73d), with the power at
125 C above and the cell contacts. It built the power copies, both levels'
own grids (Electromigration record) and the merged grid in 163 s, one job at
a time, where the grid stage of the release took 116 s. An earlier run of the
same step, with the same figures, took 217 s while other work shared the
machine. ``build/merged/handoff.rpt`` ends::

   PASS  drop 1.094% (13.126 mV) VDD u_quad2 (router), limit 2%
   PASS  current density 22.20% VSS TopMetal2 outside (openroad), bar 60%
   PASS  merged hand-off

The release's merged grid, at 25 C, is kept in ``build/r10_merged_before``.
Every drop and current density rose by at most 2% of itself, as the power did.

==========================================  =================  =================
figure at 1.25 times the peak workload      release 1.0, 25 C  125 C
==========================================  =================  =================
power of the block (1.25 times)             128.734 mW         131.435 mW
worst VDD drop (first solver, ``u_quad2``)  12.911 mV, 1.076%  13.126 mV, 1.094%
worst VDD drop (OpenROAD, ``u_quad2``)      12.066 mV, 1.006%  12.266 mV, 1.022%
worst VSS rise (first solver, ``u_quad1``)  12.521 mV, 1.043%  12.730 mV, 1.061%
worst VSS rise (OpenROAD, ``u_quad1``)      12.635 mV, 1.053%  12.842 mV, 1.070%
worst current density (OpenROAD)            21.81%, 34.90 mA   22.20%, 35.51 mA
worst current density (first solver)        21.59%             21.96%
partitions' Metal1 rails (OpenROAD)         15.57%             15.70%
partitions' TopMetal1 straps (OpenROAD)     5.55%, 3.33 mA     5.65%, 3.39 mA
==========================================  =================  =================

Drop at 1.25 times the peak workload and 125 C, worst cell pin of each level:

=====  =========  ===================  ===================  ===========================
net    level      first solver         OpenROAD             limit
=====  =========  ===================  ===================  ===========================
VDD    top        12.139 mV, 1.012%    11.235 mV, 0.936%
VDD    u_quad0    9.109 mV, 0.759%     8.456 mV, 0.705%
VDD    u_quad1    12.456 mV, 1.038%    11.557 mV, 0.963%
VDD    u_quad2    13.126 mV, 1.094%    12.266 mV, 1.022%
VDD    u_quad3    11.947 mV, 0.996%    11.180 mV, 0.932%
VDD    worst      **1.094%**           1.022%               2% (24 mV), PASS
VSS    top        11.876 mV, 0.990%    11.949 mV, 0.996%
VSS    u_quad0    12.379 mV, 1.032%    12.456 mV, 1.038%
VSS    u_quad1    12.730 mV, 1.061%    12.842 mV, 1.070%
VSS    u_quad2    11.779 mV, 0.982%    11.934 mV, 0.994%
VSS    u_quad3    8.931 mV, 0.744%     9.131 mV, 0.761%
VSS    worst      1.061%               **1.070%**           2% (24 mV), PASS
=====  =========  ===================  ===================  ===========================

The worst pins are those of the clock buffer
``u_quad2/clkbuf_2_1__f__00046_`` at (1,774.80, 343.98) um on VDD and of the
cell ``u_quad1/u_map_sram.u_macro_52`` at (1,051.20, 362.88) um on VSS, the
same as at 25 C. Both lie in the row of partitions, which the TopMetal2
straps above feed only where they cross the partitions' TopMetal1 straps. The
top's worst pins are those of antenna diodes in the channels between the
partitions (``partition_diode_791`` on VDD, ``partition_diode_395`` on VSS).
Fed at the partitions' pins, the top's own grid gives 0.644% on VDD at peak
(OpenROAD, 0.867% with the first solver), that is 0.81% at 1.25 times
(Electromigration record).

Current density at 1.25 times and 125 C, worst element of each layer over
both nets and both solvers, in percent of the LEF limit. Inside means inside
a partition's outline, which also holds the top's TopMetal2 straps over it.

==========  ============================  ==============================  ============================  ==============================
layer       inside, figure that stands    where (solution)                outside                       where (solution)
==========  ============================  ==============================  ============================  ==============================
Metal1      15.70% (first solver 12.36%)  VDD rail, u_quad0 (OpenROAD)    12.66% (7.83%)                VDD rail of the top (OpenROAD)
Via1-Via3   1.54% (1.53%)                 VSS, u_quad3 (OpenROAD)         1.40% (1.39%)                 VDD (OpenROAD)
Metal4      11.67% (2.24%)                VSS map SRAM pin, u_quad0       8.25% (1.57%)                 VSS bank SRAM pin (OpenROAD)
Via4        3.51% (1.53%)                 VDD, u_quad0 (OpenROAD)         1.76% (1.39%)                 VSS (OpenROAD)
Metal5      16.51% (7.64%)                VDD over the map SRAM, u_quad0  8.16% (6.95%)                 VDD, east edge (OpenROAD)
TopVia1     17.61% (6.08%)                VDD over the map SRAM, u_quad0  10.38% (5.71%)                VDD, east edge (OpenROAD)
TopMetal1   5.65% (4.45%)                 VDD strap, u_quad0 (OpenROAD)   13.01% (12.56%)               VSS west ring (OpenROAD)
TopVia2     5.43% (5.01%)                 VDD, u_quad0 (OpenROAD)         7.93% (7.85%)                 VSS west ring (OpenROAD)
TopMetal2   13.12% (12.95%)               VSS strap, u_quad3 (OpenROAD)   **22.20%** (21.96%)           VSS east tap (OpenROAD)
==========  ============================  ==============================  ============================  ==============================

The figure in parentheses is the first solver's on the same side. The worst
element of the block is the VSS TopMetal2 strap beside the east tap at y
310.24 um, 35.51 mA at 1.25 times on 10 um (22.20%), where the partitions'
VSS current leaves for the east taps. The partitions' TopMetal1 straps carry
at most 3.39 mA at 1.25 times on their 4 um width (5.65%).

Current of each tap at the peak workload, in mA, before and after (the same
feed squares as the integration notes' tap table):

===  ====  ========  ==============  ==============  ==============  ==============
net  edge  y (um)    first solver,   first solver,   OpenROAD,       OpenROAD,
                     25 C            125 C           25 C            125 C
===  ====  ========  ==============  ==============  ==============  ==============
VDD  west  370.24    27.58           28.07           27.16           27.64
VDD  west  970.24    12.77           13.07           12.50           12.78
VDD  west  1,570.24  9.02            9.26            9.82            10.08
VDD  east  610.24    22.65           23.10           23.01           23.47
VDD  east  1,210.24  13.79           14.12           13.34           13.66
VSS  west  670.24    21.41           21.84           22.29           22.74
VSS  west  1,270.24  13.27           13.60           12.46           12.76
VSS  east  310.24    27.63           28.11           27.92           28.41
VSS  east  910.24    13.82           14.13           12.95           13.24
VSS  east  1,510.24  9.69            9.94            10.20           10.47
===  ====  ========  ==============  ==============  ==============  ==============

Each net's taps carry 85.82 mA at 25 C and 87.62 mA at 125 C in both
solutions. The top's own grid at 125 C puts up to 32.15 mA on the VSS tap at
310.24 um.

The drop map was drawn from OpenROAD's solution on R10 and Q9 and was not
drawn again for R12 or for 125 C, whose worst pin drops lie within 0.2 mV of
R10's. In that map the partitions lie between 3.5 and 12.7 mV at 1.25 times
and the bank band mostly between 3 and 6 mV. ``u_quad0`` is the lowest on
VDD and ``u_quad3`` on VSS, each nearest the side with three taps of its
net.

Release 1.1
~~~~~~~~~~~

The grid stage of release 1.1's ``make signoff`` (runs R14 and Q12, commit
a69cad5) ran the same steps in 197 s. The power at 125 C is 46.995 mW for
the top and 14.484 mW for each partition, 104.931 mW in all (131.164 mW at
1.25 times), where R12 had given 105.148 mW. ``build/merged/handoff.rpt``
ends::

   PASS  drop 1.094% (13.125 mV) VDD u_quad2 (router), limit 2%
   PASS  current density 22.19% VSS TopMetal2 outside (openroad), bar 60%
   PASS  merged hand-off

The partitions' Metal1 rails stay at 15.70% (OpenROAD) and the worst VSS
rise at 1.070% (OpenROAD, ``u_quad1``).

Compact outline
---------------

Release 1.2 builds the compact outline by default (``VARIANT=compact``). Its
merged grid is made and solved by the same steps, from the compact levels'
sign-off outputs and the compact top's ten taps (``[power]`` sources of
``signoff/variant/cep_top.compact.toml``), and each cut layer is judged per
cut and per square micron of cut (Electromigration record, Compact outline,
which also gives the via arrays). The hand-off report fails when either
reading reaches 60%.

The grid stage of the release candidate's ``make signoff`` at commit af2d026
(runs Q17 and R19) ran in 282 s, one job at a time. That ``make signoff``
first stopped at the top's sign-off, whose output folder held files that
sign-off had not written, and the top's sign-off and every later stage were
started again by hand in the same build. ``build/merged/handoff.rpt`` ends::

   PASS  drop 0.984% (11.814 mV) VSS u_quad1 (router), limit 2%
   PASS  current density 21.54% VSS TopMetal2 outside (router), bar 60%, reading per cut
   PASS  current density 48.05% VDD Via4 u_quad3 (openroad), bar 60%, reading per square micron of cut
   PASS  merged hand-off

The grid stage of R17 (commit 99648d6, Q15 and R17) had passed too, and no
figure of it differs from these by more than 0.1% of the limit.

Against the base outline, as its rebuild R18 gives it (see `Base outline`_),
at 1.25 times the peak workload and 125 C:

====================================  =====================  =====================
figure                                base outline, R18      compact outline, R19
====================================  =====================  =====================
power of the block (1.25 times)       131.164 mW             135.561 mW
worst VDD drop                        1.094% (``u_quad2``)   0.793% (``u_quad1``)
worst VSS rise                        1.070% (``u_quad1``)   0.984% (``u_quad1``)
worst element per cut                 22.19% (TopMetal2)     21.54% (TopMetal2)
Via1 to Via3 per square micron        42.63%                 42.62%
Via4 per square micron                97.17% (not judged)    48.05%
TopVia1 per square micron             99.81% (not judged)    25.64%
TopVia2 per square micron             9.79%                  9.26%
partitions' Metal1 rails              15.70%                 13.98%
====================================  =====================  =====================

Each figure is the worse of the two solvers.

Power of the compact levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The activity is the same test and busy window as in the base outline
(``peak_workload``, 22,681 to 161,886 ns, 4.000 events a cycle), from the
sign-off runs Q17 and R19. ``build/hot/leakage.rpt`` of that build::

   level                     leakage 25 C  bound 125 C  total before  total after
   cep_quad                     0.0022 mW    0.2343 mW     14.294 mW    14.526 mW
     cep_quad SRAMs             0.0002 mW    0.0517 mW             -            -
   cep_top                      0.0102 mW    1.2815 mW     49.072 mW    50.343 mW
     cep_top SRAMs              0.0026 mW    0.6029 mW             -            -
   block (4 blocks)             0.0191 mW    2.2189 mW    106.249 mW   108.448 mW

The grid carries 135.561 mW at 1.25 times. Against release 1.1 (and its
rebuild R18) the top draws 3.35 mW more at 125 C and each partition
0.042 mW more. The SRAMs' bounds are the same, and a fast-process die would
leak 9.63 mW in the block.

Drop
~~~~

Drop at 1.25 times the peak workload and 125 C, worst cell pin of each level:

===  =======  =================  =================  ================
net  level    first solver       OpenROAD           limit
===  =======  =================  =================  ================
VDD  top      6.067 mV, 0.506%   6.001 mV, 0.500%
VDD  u_quad0  7.426 mV, 0.619%   7.267 mV, 0.606%
VDD  u_quad1  9.519 mV, 0.793%   9.224 mV, 0.769%
VDD  u_quad2  9.264 mV, 0.772%   8.947 mV, 0.746%
VDD  u_quad3  7.351 mV, 0.613%   7.156 mV, 0.596%
VDD  worst    **0.793%**         0.769%             2% (24 mV), PASS
VSS  top      9.320 mV, 0.777%   9.112 mV, 0.759%
VSS  u_quad0  11.459 mV, 0.955%  11.053 mV, 0.921%
VSS  u_quad1  11.814 mV, 0.984%  11.405 mV, 0.950%
VSS  u_quad2  10.901 mV, 0.908%  10.523 mV, 0.877%
VSS  u_quad3  8.196 mV, 0.683%   8.014 mV, 0.668%
VSS  worst    **0.984%**         0.950%             2% (24 mV), PASS
===  =======  =================  =================  ================

The worst pins are the flop ``u_quad1/u_sums.out_col_sum[39]`` at (810.72,
226.80) um on VSS and ``u_quad1/u_map_read.out_row[8]`` at (1,346.16,
412.02) um on VDD. In the base outline the worst rail was VDD at 1.094%
(``u_quad2``). The top's worst pins are an antenna diode in the channels
on VSS (``partition_diode_251``) and a clock buffer of group 3 on VDD.

Current density
~~~~~~~~~~~~~~~

Worst element of each layer over both nets at 1.25 times and 125 C, in
percent of the LEF limit, inside the partitions' outlines and outside them.
Each cell gives the worse solver's figure and, in parentheses, the other's.
A cut layer has a second column read per square micron of cut.

============  ===============  ================  ================  =================
layer         inside, per cut  inside, per area  outside, per cut  outside, per area
============  ===============  ================  ================  =================
Metal1        13.98% (10.04%)                    14.85% (11.24%)
Via1 to Via3  1.39% (1.34%)    38.41% (37.12%)   1.54% (1.44%)     42.62% (39.84%)
Metal4        11.84% (2.11%)                     8.96% (1.64%)
Via4          1.73% (1.39%)    **48.05%**        1.54% (1.44%)     42.62% (39.84%)
                               (38.41%)
Metal5        15.17% (7.32%)                     8.80% (7.59%)
TopVia1       2.91% (2.32%)    16.49% (13.16%)   4.52% (3.11%)     25.64% (17.64%)
TopMetal1     3.94% (3.29%)                      12.60% (12.56%)
TopVia2       3.99% (3.91%)    4.93% (4.82%)     7.50% (7.40%)     9.26% (9.14%)
TopMetal2     13.46% (13.18%)                    **21.54%**
                                                 (21.17%)
============  ===============  ================  ================  =================

Metal2 and Metal3 stay under 1%. The worst element per cut is the VSS
TopMetal2 strap beside the east tap at y 285.24 um (34.46 mA at 1.25 times on
10 um, first solver), where the partitions' VSS current leaves for the east
taps, as in the base outline. The worst array per square micron of cut is
the Via4 array of ``u_quad3``'s map SRAM at (2,480.82, 536.02) um, under
the VDD TopMetal2 strap at y 537.24 um, 0.7077 mA on 102 cuts (3.682 um2) in
OpenROAD's solution, and the VSS array of ``u_quad0``'s map SRAM at (45.85,
526.02) um reads 45.17%. The first solver puts 0.085 mA on the first of
these (5.74%) and gives its worst per-area figure (39.84%) on a rail stack of
the top. Outside the partitions the worst arrays are the rail stacks
(42.62%, VSS at (1,249.76, 672.84) um, OpenROAD) and the VSS TopVia1 array
from a Metal5 stripe to the west ring at (49.76, 652.04) um (25.64%).

As in the base outline, OpenROAD joins the map SRAM's supply pins to the
macro's terminal, so partition current crosses the SRAM through its pins and
reaches the arrays over it (Electromigration record, Not checked). In the
base outline that put 0.3367 mA on 24 cuts and read 97.17% per square micron
of cut. The compact arrays carry about twice that current on 102 cuts.

Base outline
~~~~~~~~~~~~

The grid stage of ``make signoff VARIANT=base`` at commit 1785115 (runs Q16
and R18, 227 s) gave release 1.1's figures again. The power is 104.931 mW at
125 C, and ``build/merged/handoff.rpt`` ends::

   PASS  drop 1.094% (13.125 mV) VDD u_quad2 (router), limit 2%
   PASS  current density 22.19% VSS TopMetal2 outside (openroad), bar 60%, reading per cut
   listed  current density 99.81% VDD TopVia1 u_quad0 (openroad) per square micron of cut, not judged
   PASS  merged hand-off

The base outline keeps release 1.1's grid, so its per-area figure is listed
and not judged.

Not checked in the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The drop map (``doc/images/merged_drop.png``) was drawn for the base
  outline and not for the compact one.
* The fast process corner was not run on the compact grid.
* What is listed under `Not checked`_ for the base outline holds here too.

Metal1 rails
------------

The first run of this record, on the outputs of R10 and Q9 with the cells'
supply pins as the library draws them, gave the partitions' Metal1 rails
47.27% of the LEF limit in OpenROAD's solution and 12.25% in the first
solver's. The worst element was a piece of a VSS rail in ``u_quad3`` with
0.166 mA.

**Hand calculation.** The rail is the VSS rail of ``u_quad3`` at y 340.20 um
(279.72 in the partition), between the via stacks under the VSS TopMetal1
straps at x 2,715.60 and 2,765.60 um (466.80 and 516.80 in the partition).
It is 0.44 um wide, so with 0.135 ohm a square (technology LEF, Metal1) it
has 0.307 ohm/um. Its cells draw their power over 1.2 V (run Q9):

=========  ================================  ==========  ========  ========
instance   ``u_quad3/...``                   centre, um  power     current
=========  ================================  ==========  ========  ========
b3_18776   ``u_moments.out_col[0]`` flop     2,719.44    6.905 uW  5.754 uA
b3_17065   ``rebuffer1322``                  2,728.80    0.1 nW    0
b3_17056   ``rebuffer1308``                  2,730.72    0.1 nW    0
b3_19071   ``u_sums.out_col[4]`` flop        2,731.44    4.995 uW  4.163 uA
b3_18829   ``u_moments.out_row[6]`` flop     2,740.08    4.993 uW  4.161 uA
b3_15658   ``_10425_``                       2,752.08    0.3 nW    0
b3_18780   ``u_moments.out_col[3]`` flop     2,756.88    7.783 uW  6.486 uA
b3_19218   ``u_sums.out_valid`` flop         2,762.16    6.171 uW  5.142 uA
all                                                                25.71 uA
=========  ================================  ==========  ========  ========

Every solution reports the pin voltage of the outermost cells, A (b3_18776,
x 2,719.44) and B (b3_19218, x 2,762.16). Between them the rail is 42.72 um,
13.11 ohm. The VSS current that flows east through a point x of the rail is::

   I(x) = (V(A) - V(B)) / 13.11 ohm
          + sum over cells west of x of I(cell) (x(cell) - x(A)) / 42.72 um
          - sum over cells east of x of I(cell) (x(B) - x(cell)) / 42.72 um

For OpenROAD's worst piece (2,747.45 to 2,749.335 um) the cells' part is
+3.18 - 0.80 = +2.38 uA. With each solution's own pin voltages:

========================  =======  =======  ===========  ===========  =================  ================
solution                  V(A)     V(B)     V(A) - V(B)  hand         solver's figure    at 1.25 times,
                          mV       mV       over R, uA   calculation  for the piece, uA  hand / solver
========================  =======  =======  ===========  ===========  =================  ================
first solver              4.602    4.208    30.06        32.44 uA     30.12              9.22% / 8.56%
OpenROAD, first run       4.667    4.541    9.61         11.99 uA     166.40             3.41% / 47.27%
OpenROAD, cut contacts    4.937    4.529    31.13        33.51 uA     33.53              9.52% / 9.53%
========================  =======  =======  ===========  ===========  =================  ================

OpenROAD's first figure is 14 times what its own voltages drive through the
rail, and 6.5 times all the current of the cells between the stacks. It also
breaks Kirchhoff's current law along the rail: the pieces on either side
(2,746.30 to 2,747.45 and 2,749.335 to 2,749.57 um) carry 0.43 uA and 0.23 uA,
and no cell there draws more than 6.5 uA. OpenROAD's first figure is wrong.

**Cause.** The grid netlist that OpenROAD writes (``write_pg_spice``, which
wrote every resistor and then stopped with an error before the current sinks)
shows each cell's terminal joined by 1 mOhm to every rail node under its
supply pin::

   R524389 Node_Metal1_2747710_340200 Node_Metal1_2749335_340200 R=4.985795e-01
   R524668 Node_Metal1_2749335_340200 ITermNode_Metal1_2756583_340502 R=1.000000e-03
   R525977 ITermNode_Metal1_2756583_340502 Node_Metal1_2764250_340200 R=1.000000e-03

A cell's supply pin is a strip along its whole width that lies on the rail, so
these links short the rail under every cell: b3_18780's terminal ties 2,749.335
to 2,764.25 um together. Only the gaps between cells keep the rail's
resistance, so in the solution the rail carries far more of the partition's
east-west current than its metal would, and all of it passes through the gaps. The piece at 2,747.45
lies in such a gap, between b3_18829 and b3_18780. The EM check counted the
links as cell-pin segments and did not judge them.

**Fix.** ``scripts/cell_contacts.py`` cuts every supply pin in the solvers'
copy of the cell LEF to one 0.26 um contact in the middle of its strip, so a
terminal meets its rail at one node and the rail keeps its own 0.307 ohm/um
between cells. The fingers that reach into the cell are dropped; they carry
only the cell's own current, which now enters the rail at the cell's middle.
The corrected solution matches the hand calculation to 0.02 uA. The first
solver's results did not change (drop and current density to the last digit),
since its mesh puts no rail node under a cell.

**The first solver.** Its only rail resistor between the stacks
(2,716.625 to 2,764.575 um) carries 30.12 uA, the current that the voltage
difference of its end nodes drives. Its voltages and figure agree with the
hand calculation's first term, but with no node between the stacks it does
not show the cells' part. Next to the east stack the rail also carries the
cells' current from the west: 45.16 uA in OpenROAD's corrected solution
(2,762.16 to 2,765.60 um) against the first solver's 30.94 uA. Its Metal1
figures are therefore low by up to the current of the cells in one span, and
OpenROAD's corrected figures stand for Metal1.

Before and after the cut contacts, on R10 and Q9 at 1.25 times (OpenROAD;
the first solver unchanged):

=====================================  ===============================  ===============================
figure                                 first run                        cut contacts
=====================================  ===============================  ===============================
resistors, VDD / VSS                   418,978 / 417,226                133,507 / 133,991
worst VDD drop                         11.638 mV, 0.970%                12.095 mV, 1.008%
worst VSS rise                         12.305 mV, 1.025%                12.668 mV, 1.056%
Metal1, VDD / VSS                      30.51% / 47.27%                  15.58% / 14.58%
Via1 to Via3, VDD / VSS                2.92% / 3.04%                    1.42% / 1.52%
TopMetal2, VSS                         22.04%                           21.88%
worst element                          47.27%, VSS Metal1, u_quad3      21.88%, VSS TopMetal2, east tap
=====================================  ===============================  ===============================

With the rails no longer shorted, the drop in OpenROAD's solution rises by 3%
to 4% and comes within 7% of the first solver's.

Failing inputs
--------------

Each was run once by hand, into ``build/merged_bad`` for the first six and
into ``build/merged_work`` for the rest; each exited with 1 (make with 2).

============================================================  ==========================================================================
input                                                         result
============================================================  ==========================================================================
the top's DEF with ``u_quad1`` turned S                       ``block u_quad1 stands S; only N (R0) is merged``
the top's power rows without ``u_host.run``                   ``no power for u_host.run$_DFFE_PN0P_``
a feed point 10 um off the tap strap (VDD, y 380.24)          ``no TopMetal2 wire of VDD at 1.0 380.24``
a power row for a cell that the merged DEF lacks              ``... names no_such_cell, which the merged DEF does not hold``
one VSS voltage made unreadable                               ``cannot parse ...``, ``FAIL  merged drop  1 errors``
no VSS voltage file                                           ``cannot read ...``, ``FAIL  merged drop  1 errors``
one VDD pin's voltage set to 1.170 V                          ``FAIL  drop VDD 3.125% (37.500 mV) at ANTENNA_1, limit 2%``
cell LEF, VSS strip of ``sg13g2_nor3_2`` cut to 4.0 um        ``sg13g2_nor3_2 VSS: 0 strips across the cell`` (``cell_contacts.py``)
cell copy without the VSS contact of ``sg13g2_nor3_2``        ``2 supply pins of VSS have no shape, first _21293_/VSS _21315_/VSS``
                                                              (``merged_ir.tcl`` in OpenROAD)
``em.tsv`` of OpenROAD without VSS TopVia2 outside            ``missing figure: current density VSS TopVia2 outside the partitions
                                                              (openroad)``, ``FAIL  merged hand-off  1 errors`` (``make merged-grid``)
partition's activity log without ``peak_busy_to_ns``          ``no FIGURE peak_busy_to_ns``, ``FAIL  merged hand-off  1 errors``
first solver's VDD drop of ``u_quad2`` set to 25 mV           ``FAIL  drop 2.083% (25.000 mV) VDD u_quad2 (router), limit 2%``
one VSS voltage made unreadable, for the drop map             ``VSS.voltage.csv:100: cannot parse '...,nan?'``, no picture
============================================================  ==========================================================================

The power at 125 C and the tap table were each run once by hand on a bad
input, into ``build/hot_bad`` and ``build/em_bad``. Each exited with 1, but
for the Python session, which called the script's check and caught its
error:

============================================================  ==========================================================================
input                                                         result
============================================================  ==========================================================================
``slow_1p35V_125C`` with ``sg13g2_inv_1`` ``A&!Y`` doubled    ``sg13g2_inv_1 A&!Y: the ss devices give 731.1 pW against 1521.7 pW in
                                                              ...inv_doubled.lib, over 10% apart``
no ngspice on the path                                        ``no ngspice on PATH``
a power row of the unknown cell ``sg13g2_nand2_9``            ``...slow_1p35V_125C.lib: no cell sg13g2_nand2_9``
a power row whose total reads ``nan?``                        ``nan.tsv:100: cannot parse 'FILLER_0_334 ... nan?'``
the typical inverter set to 10 nW in a Python session         ``sg13g2_inv_1: the bound 6598.7 pW is below the tt devices' 10000.0 pW``
the top's currents at 125 C with its powers at 25 C           ``top alone, OpenROAD, VDD: the taps carry 87.63 mA in all, the cells draw
                                                              85.82 mA`` (``integration_tables.py --section taps``)
============================================================  ==========================================================================

The EM check's own failing inputs, and those of each level's own grid, are in
the Electromigration record.

Not checked
-----------

* On the SRAMs' supply (Metal4 pins, Via4, Metal5 and TopVia1 over the map
  SRAM of ``u_quad0``) and on the top's Metal1 rails, OpenROAD's figures are
  1.6 to 5 times the first solver's (TopVia1 17.61% against 6.08%, Metal4
  11.67% against 2.24% at 125 C). No hand calculation decides there, and the
  worse figure stands.
* Sign-off's own IR runs use OpenROAD on each level's grid with the cells'
  supply pins as drawn, so they carry the same links, at 25 C. Their drop
  (partition 0.036%, top 0.63% at peak in Q11 and R12) stays as sign-off
  measured it. Each level's own grid was solved again with cut contacts at
  125 C, and the levels' EM checks now read those currents (Electromigration
  record).
* Internal and switching power are the sign-off power runs', at the typical
  corner of 1.20 V and 25 C. Only the leakage is taken at 125 C, and the
  change of internal power with temperature was not computed.
* The leakage bound holds for the typical process. The fast process corner
  was run once by hand, as above, and is not part of ``make merged-grid``.
* The SRAMs' growth from 1.08 V to 1.20 V is taken from the standard cells,
  since the kit gives no SRAM view at 125 C above 1.08 V. The process factor
  comes from one nmos and one pmos size at the minimum length, and other
  sizes, stacks and the SRAMs' own devices were not solved.
* Currents are static, at the peak workload's average power; no dynamic drop
  or peak current is computed.
* A cell's current enters its rail at the middle of the cell, not along its
  fingers, which moves at most 10 uA by at most half a cell's width.
* Filler and tap cells, which draw no current, are left out of the merged
  grid; their supply pins add no path that the rails do not already give.
