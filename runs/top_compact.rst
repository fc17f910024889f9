Compact top: floorplan, grid and clock trunk
=============================================

These runs took the top ``cep_top`` of the compact outline from the floorplan
to the final report and the late repair (``make floorplan-top place-top
cts-top global-route-top route-top final-top eco-top``) and settled its
arrangement, which the specification gives under Compact outline. Every run
starts from the same synthesized netlist of release 1.1. The partitions are
the compact partition's placed abstract (``make place-quad abstract-quad``,
views from its placement, 646.08 x 559.44 um). The top reads the partition's
timing from the hand-off models of release 1.1's base partition, whose arcs
are those of the same RTL, so every timing figure here rests on a trial view
of the partition and is an estimate. The partition's routed views will replace
both.

Timing is read at the slow corner (1.08 V, 125 C) in the func mode with 5%
OCV and the specification's uncertainty. Placement runs have ideal clocks and
placement estimates, later stages the built tree. Densities are those of
``scripts/strip_density.py`` on the placed DEF (cell area over the rows of the
region, which the floorplan cuts at every macro and keep-out), printed by
``make report-top``. Overflow counts the gcell edges over the global router's
derated capacity at the end of global routing, after its repairs. Every
overflowing edge of these runs still had free tracks. No run was signed off,
and the GDS was not merged (below).

Results
-------

The die is 2,763.36 x 1,772.82 um in every run (4,898,940 um², 1.559:1).

===  ===============================================  ==========  ==========  ========  ========  =========
run  change                                           S1 columns  S2 columns  placed    overflow  global
                                                      (%)         (%)         WNS (ns)  (edges)   route WNS
===  ===============================================  ==========  ==========  ========  ========  =========
K1   the plan's bands, no constraint on the queues    53/40/30    44/4        +0.352    --        --
K2   every register of a bank held in its column      --          --          -5.557    --        --
K3   K2 with the logic that only a bank feeds         53/53/53    47/48       -2.299    --        --
K4   only the queues held, in a box mid-strip         57/49/52    53/43       +1.083    67        +1.54
K5   pin channel 59.84 um, S1 255 um                  57/52/54    55/46       +1.061    15        +1.18
K6   pin channel 69.84 um, S1 250 um, gaps 59.76 um   --          --          +1.057    274       --
K7   gaps of 49.92 um kept free of cells              --          --          +0.193    52        --
K8   gap after column 0 of 99.84 um, others 39.84 um  57/51/52    53/45       +0.769    7         +0.98
K9   K8 at placement density 0.50                     --          --          +0.209    13        --
K10  K8 with spare cells                              56/51/51    52/44       +0.443    3         +1.19
K11  wider via arrays, TopMetal2 pairs                --          --          +1.070    9         +1.46
K12  rows under 40 um removed                         --          --          +1.060    16        +1.32
K13  readout and host ports west of clk               58/50/52    53/46       +0.739    10        +1.68
K15  trunk taps north of the queue boxes              58/50/52    53/46       +0.739    7         +1.56
K16  TopMetal1 straps of 6 um (final)                 58/50/52    53/46       +0.735    30        +1.58
K17  K16 with TopMetal1 straps every 40 um            58/50/52    53/46       +0.741    22        +1.64
===  ===============================================  ==========  ==========  ========  ========  =========

The columns of S1 are those of bank columns 0, 1 and 2, and those of S2 of
banks 6 and 7 (columns 1 and 2). K14 changed only the trunk (below), and
K15 and K16 kept K13's placement settings, K16 with its new grid.

K16 is the present state, which ``make place-top cts-top global-route-top
route-top final-top eco-top`` rebuilds (it was built twice, with equal
results):

======================================  ============================================
figure                                  K16
======================================  ============================================
placed cells                            24,978 (548,263 um², 46 spare modules)
placement density                       31.4% of the core less the keep-outs
detailed routing                        0 violations, 0 antenna violations
trunk check                             PASS, 35 nets, 2,822 um on Metal4, 4,606 um
                                        on Metal5
setup WNS, flow's final report          +1.38 ns (slow), TNS 0
hold WNS, flow's final report           +0.09 ns (fast)
late repair, scaled extraction          hold -0.042 to +0.078 ns, 139 nets rerouted,
                                        setup +0.990 ns
queue head to pick (DR15 paths)         +1.38 to +2.58 ns (slow, routed)
collision loop into ``w_data``          +2.42 to +3.51 ns (slow, routed)
lane, source stage to queue             +2.77 to +5.80 ns (slow, routed)
floorplan and scan check                PASS
======================================  ============================================

The three path rows were read by a timing session on K16's final database
with its extracted parasitics, bank by bank. The strips of K16
(``3_strips.rpt``)::

   S1 column 0              487.61  1233.02   909.53  1159.53     169960   4430      98050    57.7%
   S1 column 1             1233.02  1988.35   909.53  1159.53     172204   3789      86418    50.2%
   S1 column 2             1988.35  2733.60   909.53  1159.53     169023   3895      88394    52.3%
   S2 column 0             1272.94  1988.35  1619.07  1742.58      81127   1902      42745    52.7%
   S2 column 1             1988.35  2733.60  1619.07  1742.58      84511   1701      38630    45.7%
   strip S1: 250.00 um high, 296139 um2 of cells on 625402 um2 of rows, 47.4%
   strip S2: 123.51 um high, 112183 um2 of cells on 320708 um2 of rows, 35.0%
   bank 3: 564 registers, 84.2% in its own column (S1 column 1), queues 100.0% of 304

The south strip is at 16.0%, the pin channel at 27.1%, the areas beside rows
A, B and C at 15.6%, 7.3% and 25.6%, S1 west of the columns at 20.4% and S2
west at 19.9%.

Queues and their banks (K1 to K4)
---------------------------------

K1 placed the plan's bands: pin channel 39.84 um, S1 260 um, S2 143.51 um,
gaps of 39.84 um. Left free, the placer gathered every bank's queues in the
side area beside the source stages that fill them (bank 3's queue registers at
x 220 to 382 um, its bank at 1,283 to 1,968 um), and kept the pipelines at
the banks. Bank 7's registers stood 3.2% in its own column, because the macro
placer had left a soft blockage over all of S2 above bank 7 (and over parts of
the port strip and the pin channel) besides those over the keep-outs. Its
placed slack met (+0.352 ns) only because no queue path was yet the longest,
but the pick and the compares of every bank had to reach queues up to 1.7 mm
away, which the design review (DR15) rules out.

K2 held every register of a bank in its column. The placer then kept every
other cell out of those columns, and the shared logic and the lanes had only
the gaps and the side area left: the core reset reached the banks through
about 60 buffers (-5.557 ns, recovery). K3 also held the logic that only a
bank feeds, and the clear flags of the banks still met in one register across
the die through cells pushed into the gaps (-2.299 ns).

K4 holds only the queues, with the logic that only they feed (3,392 cells),
in a box in the middle of the strip in front of each bank, sized at 60% of
its area, and removes the soft blockages outside the keep-outs
(``flow/cep_top/compact/strips.tcl``)::

   strips: queues of banks 0, 1, 39440 um2 of cells, in 557.61 961.58 1243.10 1057.48 um
   strips: 3392 cells held in 5 boxes

Every queue register has stood in its own column since, and the pipelines
next to their pin edges. The worst placed path went back to the SRAM read
(+1.083 ns).

The pin channel and the gaps (K4 to K9)
---------------------------------------

K4's global route overflowed in the pin channel: 361 edges at the first
route, 67 after the repairs, at the entries of the side area and the gap of
row A after column 0, with the source stages' and the host's map nets on
them. The links of partitions 1 to 3 run west along the channel to the source
stages beside row A, and 40 um holds about 110 horizontal tracks there. K5
gave the channel 59.84 um (S1 255 um) and left 15 edges, 6 of them in the
channel. K6 gave it 69.84 um and widened every gap to 59.76 um. Those gaps then
held rows, the placer put cells there, and their pins took the vertical
Metal2 tracks that the wires between the strips needed (274 edges, 504 on
Metal2). K7 kept the gaps free of cells but left 52 edges, in the gap of row
B after column 0: bank 3's write-back and read registers had moved towards
the readout engine beside row C, so their nets crossed row B there. A region
adjustment of Metal2 in the gaps, meant to give back the tracks that pin
access reserves there, lowered the router's Metal2 resource instead and
raised the overflow to 83 edges on K7's placement. It was not kept.

K8 widened only that gap to 99.84 um and kept the others at 39.84 um, whose
rows the grid generator removes: 7 edges of one track each were left, two of
them in the pin channel and most over the via stacks under the TopMetal1
straps, where the router counts 5 to 7 vertical tracks instead of about 18.
A lower placement density (K9, 0.50) and more rounds of the global router on
K8 did not remove them.

Spare cells, grid and rows (K10 to K12)
---------------------------------------

K10 switched spare cells on (``flow/spares.tcl``): 46 modules of 14 cells in
46 tiles, the 46 flops in the chains, which stayed under 500::

   cep_top: chains 16:484 17:484 18:484 19:484 20:484 21:484 22:484 23:484 24:484 25:484 26:484 27:484 28:78
   cep_top: spares: 46 modules in 46 tiles of 150 um, 644 cells, 46 flops

Its detailed route ended with 1,420 Metal5 spacing faults, all of the same
net, where the 2.8 um Metal5 stripes of the first compact grid came within
0.17 um of the Metal5 pads of the rail via stacks. The stripes are 2.6 um
from K11 on, 0.27 um clear of the pads on either side. A solution of the
top's own grid on K10's placement (below) gave 90.6% per square micron of cut
on one rail stack at the foot of the pin channel: the channel's rows had no
VDD strap on TopMetal2 above them and were fed through that stack. K11 lays
the TopMetal2 straps in VSS and VDD pairs 2 um apart, placed so that a pair
runs through the channel. K11's grid check then reported 1,001 supply shapes
connected to nothing, the rails of the rows between the partitions and in the
gaps of 39.84 um, which no strap of both nets reached. A cell placed there
would have had no supply. K12 removes every row narrower than 40 um
(``ROW_MIN_WIDTH``), and the grid check has been clean since.

Ports, trunk and the final grid (K12 to K16)
--------------------------------------------

K12 left 16 edges, 10 of them in one column of strip S2 in front of bank 6,
crossed by the readout stream on its way from the FIFO beside row C to its
ports east of ``clk``. K13 places the readout ports west of ``clk``, beside
the readout engine, and the host ports further west (10 edges, each at a
strap's via stacks, none along the readout stream's old way).

K10 and K13 failed the trunk check after routing (the first line from K10,
the second from K13)::

   trunk: FAIL clk_trunk_north: 22.08 um on Metal3 at (1985.04, 1687.56)
   trunk: FAIL clk_trunk_tap0_buf_delay_net9067: 26.28 um on Metal3 at (966.00, 1086.96)

Balancing adds stages that step at most 40 um towards the buffer that feeds
the tap, and the north buffer and tap 3 stood 7.6 um apart in K10, the west
buffer 27 um above tap 0. In K13 the taps and their stages stood inside the
queue boxes, whose cells the placer packs close. K14 moved the taps and the
spine just north of the boxes, which still failed next to the west and north
buffers, and then stood those buffers a quarter of the way from the spine and
the root, and passed. It also showed that a bank's
group, found as the tap nearest to the bank's middle, put banks 6 and 7 on
groups 1 and 2 once the taps had moved. K15 takes the tap nearest to the
bank's SRAM clock buffer, which stands in front of its pin edge, and gives
the same groups as before in the base outline::

   bank 6    group 3, lead 1.816 -> 0.841 ns, 9 stages
   trunk: PASS

K15 routed with no violation and met timing (+1.50 ns setup, +0.03 ns hold in
the flow's report, hold +0.010 ns in the late repair's scaled extraction,
nothing repaired). Its grid read 51.8% per square micron of cut on the rail
stacks (Via1 to Via4, 10 cuts) and 48.7% on TopVia1. K16 widens the TopMetal1
straps to 6 um, so a rail stack holds 14 cuts and a TopVia1 array 2 x 6.
K17 set those straps 40 um apart instead of 30 um (a pitch of 80 um), to leave
fewer via stacks across Metal2 to Metal4. It left 22 edges instead of 30 and
read 38.8% per square micron of cut on the rail stacks, but its tree left the
buffer of the free ``ro_clk`` registers driving nine loads against the limit
of eight, which the late repair may not touch, so K16 was built again and is
kept (its rebuild gave the same clock report).

Supply grid of K16
------------------

The top's own grid of K16 was solved by OpenROAD's solver
(``scripts/merged_ir.tcl``, fed at the ten taps, one contact per cell supply
pin, ``build/em_trial``), with each instance drawing its power in the peak
workload from release 1.1's power at 125 C (``build/hot``): the power of the
cells that the compact netlist no longer holds under the same name (2,960 of
27,430, buffers of the repairs) is shared over the top's other cells by
scaling them by 1.064, and each partition draws release 1.1's 14.48 mW at its
pins. These are estimates. ``scripts/em_check.py`` judges them per cut, and
the figure per square micron of cut is worked out here from its table (27.7
times the per-cut use on Via1 to Via4, 5.67 times on TopVia1), at 1.25 x
peak:

=============  ==================  ==========  ==================  ==========  ===================================
via layer      K15 worst per cut   per area    K16 worst per cut   per area    K16's worst
=============  ==================  ==========  ==================  ==========  ===================================
Via1 to Via3   1.87%, 10 cuts      51.8%       1.16%, 14 cuts      32.1%       rail stack (VSS)
Via4           1.87%, 10 cuts      51.8%       1.49%, 54 cuts      41.3%       bank 7's VSS Metal4 pin (6 x 9)
TopVia1        8.59%, 4 cuts       48.7%       4.10%, 12 cuts      23.2%       Metal5 stripe on the west strap
=============  ==================  ==========  ==================  ==========  ===================================

The worst via is then at 41.3% per square micron of cut, under the aim of
about 45%, and the worst of all wires and vias per cut is the VSS TopMetal2
at an east tap (22.72%). The drop of the top's own grid at the peak workload
is 0.494% (VDD) and 0.649% (VSS, at ``u_quad1``) against the top's share of
1.0%. The merged grid with the partitions' own grids and their currents was
not solved here.

The via arrays cost routing capacity. K16's placement settings were run
once more through global routing with the base outline's grid widths (1.8,
1.8 and 4.0 um, TopMetal2 alternating) in a side build:

==========  ===================  ===================  ========
layer       base widths          K16                  change
==========  ===================  ===================  ========
Metal2      186,476              177,466              -4.8%
Metal4      451,357              428,129              -5.1%
Metal5      549,940              535,209              -2.7%
TopMetal1   52,964               48,566               -8.3%
overflow    6 edges              30 edges
==========  ===================  ===================  ========

(The router's resources in tracks times gcells.) The wider TopMetal1 straps
take 8.3% of TopMetal1 and, through their wider via stacks, about 5% of
Metal2 and Metal4, and the wider Metal5 stripes 2.7% of Metal5. The 24 more
overflowing edges stand at those stacks, one track each, and every one still
had free tracks.

Clock
-----

Routed clock figures of K16 (``6_clock_trunk.rpt``)::

   slow: 5808 clk registers, insertion delay 2.390 ns (mean), late 2.176 to 2.901 ns, skew 0.932 ns
   slow: u_quad0  clk pin 0.743 ns, its registers 2.186 ns, -0.204 ns from the mean
   slow: group 1, 1261 registers, mean 2.282 ns, SRAM clock lead 0.712 to 0.762 ns
   slow: group 3, 739 registers, mean 2.487 ns, SRAM clock lead 0.833 to 0.923 ns

Balancing on placement estimates left the group means within 0.10 ns of
each other and the partitions' registers 0.01 to 0.11 ns before the top's
mean (slow). Routed, the groups spread over 0.21 ns (group 3 latest) and the
partitions' registers stand 0.15 to 0.20 ns before the mean at the slow
corner, against -0.095 to +0.007 ns in release 1.1. The skew of the top's registers is 0.93 ns at the slow corner
(0.61 ns in release 1.1).

Final arrangement
-----------------

The bands are the plan's, with the pin channel at 69.84 um because the
partitions' links run along it to the source stages beside row A, and strips
S1 and S2 at 250 and 123.51 um, which place S1's columns at 50% to 58%.
Each bank's queues stand in a box in its own column, so the DR15 paths stay
short, and the gaps between the banks hold no cells. The gap after column 0
is 99.84 um, because it carries the trunk and the wires between S1 and the
area beside row C. The side area lies west, the only place left by the
partition row, and holds the source stages, the host decoder and the readout
engine, with the readout and host ports above it. The grid's via arrays are
sized for both readings of a cut layer's limit, and its TopMetal2 straps stand
in pairs so both nets feed the pin channel.

Checks and their failures
-------------------------

``scripts/strip_density.py`` fails on a DEF that it cannot read whole (a
missing section, an unplaced component, a cell outside every region) and,
with ``--own-column-min``, on a bank whose registers stand outside its column.
On a copy of K16's placement with bank 3's ``r_half`` register unplaced it
failed (``unplaced component``), and on K16 itself with
``--own-column-min 0.9`` it failed on banks 0, 1, 3, 4, 6 and 7
(``bank 6 keeps 66.0% of its registers in S2 column 0, under 90%``). It also
failed on K10's placement while the narrow gap between rows B and C had no
region of its own (101 cells outside every region); rows standing back to
back now share that gap.

``scripts/check_floorplan.py`` holds the compact bank rows (orientation,
straight rows, one x a column, rows B and C back to back, the gaps after each
column). On K10's placement with bank 6 turned to N it failed (``bank 6 is N,
not FS``), and with bank 7 moved 20 um west it failed (``bank column 2 is not
one x in every row``). On release 1.1's placement with ``VARIANT=base`` it
passes.

Sign-off's placement, macros and goals checks were run on K16's routed DEF
(``signoff run signoff/cep_top.toml --only placement,macros,goals``): placement
3 of 3 and macros 11 of 11 passed, and of the goals the die area (4,898,940
um²) and the aspect ratio (1.5587) passed, while the two rate goals failed for
want of the bench, which that run left out.

The base outline was rebuilt through placement and the clock tree with the
changed shared scripts, and its placed DEF and its DEF after the clock tree
are byte for byte release 1.1's.

Open
----

* The global route of K16 ends with 30 edges one track over the router's
  derated capacity, each with free tracks, not with none. Detailed routing
  closed with no violation.
* No GDS was merged (``make gds-top``): this build holds only the placed
  partition, whose abstract has no GDS. Fill ran, density fill did not.
* Sign-off was not run on the compact top. Every timing figure rests on the
  base partition's hand-off models and the placed partition's abstract.
* The supply figures are an estimate on release 1.1's instance powers and
  were solved by one solver only. The merged grid was not solved.
* The routed clock is less balanced than release 1.1's (skew 0.93 ns,
  partitions up to 0.20 ns early at the slow corner). Balancing runs on
  placement estimates only.
* Placement of each bank's other registers is not held: 64.7% to 94.1% of
  each bank's registers stand in its own column. The write-back registers
  (``w_data``, ``w2_data``, ``w3_data``), the word registers and most of the
  memory test of banks 0, 1 and 6 stand west of their columns, drawn towards
  the readout engine and the memory test sequencer, and bank 7's write-back
  registers in bank 6's column. Their paths meet timing (collision loop
  +2.42 ns at worst), but only the queues are held.
