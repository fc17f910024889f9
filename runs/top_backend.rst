Top-level clock tree and routing runs
=====================================

These runs took the placed top ``cep_top`` through its clock trunk, the local
trees, timing repair, global and detailed routing, fill, the final report and
the GDS with the partitions merged in (``make cts-top global-route-top
route-top final-top gds-top``). The scripts are ``flow/cep_top/clock_trunk.tcl``
(the trunk, before the tree builder), ``flow/cep_top/clock_balance.tcl``
(balancing and repair, after it), ``flow/cep_top/global_route.tcl`` (layers
and antenna diodes, before global routing) and
``flow/cep_top/clock_report.tcl`` (clock figures of the routed design).
``scripts/check_trunk.py`` holds the routed trunk to its width and layers.

Timing is read at the slow corner (1.08 V, 125 C) and the fast corner with
propagated clocks, 5% OCV and the specification's uncertainty, in the layout
mode of the constraints. Figures up to global routing come from the flow's own
estimates. The clock figures of the routed runs come from the flow's extracted
parasitics (``6_final.spef``, one set read for both corners) and give the
mean of the early and late arrival. Hold is repaired with a margin of 0.1 ns.

Results
-------

Runs C1 to C3 and R1 to R3 start from placement T6, on the partition's placed
views, which carry no insertion delay. T7 and T8 are placed again with the
same settings, on the views of two successive routed partitions, copied from
the partition's build to ``build/pd_top``. In both, the partition's registers
see the clock 1.32 to 1.39 ns (slow) and 0.58 to 0.61 ns (fast) after its
``clk`` pin. Runs R4 to R8 start from T8. R8 is the present state, which
``make place-top cts-top global-route-top route-top final-top gds-top``
rebuilds.

======  ===============  ========  ====  ========  ===========  ==========  ===  ======
run     stage reached    setup     TNS   hold      hold cells   overflow    DRC  cells
                         WNS (ns)        WNS (ns)  (in strip)   (edges)
======  ===============  ========  ====  ========  ===========  ==========  ===  ======
C1      clock tree       +0.973    0     +0.100    1,770        not run     --   --
                                                   (1,105)
C2      clock tree       +0.973    0     +0.100    747          not run     --   --
C3      clock tree       +1.361    0     +0.100    341          not run     --   --
R1      detailed route   +1.520    0     +0.100    463          2, spare    0    --
R3      final            +1.53     0     +0.100    667 (219)    2, spare    0    --
T7      final            +1.41     0     +0.100    505 (51)     0           0    27,091
R6      GDS              +1.79     0     +0.100    616 (60)     3, spare    0    27,126
R8      GDS              +1.79     0     +0.100    619 (61)     2, spare    0    27,139
======  ===============  ========  ====  ========  ===========  ==========  ===  ======

Setup WNS is the flow's figure after the last repair of the stage (after
extraction for R3, T7, R6 and R8). Hold is the repair's end at its margin. Hold
cells count every cell that hold repair added, and in brackets those in the
30 um port strip along the south edge. Overflow counts the gcell edges over
the router's derated capacity at the end of global routing. Where they are
marked spare, every such edge still had free tracks, and no edge was short
of tracks. DRC is the detailed router's count after its last pass. The cell
count leaves out fill. R8 holds 23,395 placed cells (placement density 22.3%,
placed WNS +1.194 ns in both modes), the clock trees, 619 hold cells and
1,582 antenna diodes.

Sign-off
~~~~~~~~

``signoff run signoff/cep_top.toml --only slack,electrical,clocks`` on T7
passed the clocks and electrical checks and failed slack in the shift mode
alone:

=====================  ==============  ==============  ===================
mode                   setup, slow     hold, fast      hold, slow
=====================  ==============  ==============  ===================
func, capture, mbist   +1.426 ns       +0.068 ns       +0.206 ns
shift                  -11.333 ns      +0.068 ns       +0.206 ns
=====================  ==============  ==============  ===================

Its clock figures were a latency of 2.005 ns, a skew of 0.480 ns, a port skew
of 0.252 ns and a clock slew of 42.9 ps. The shift failure runs from
``scan_en`` to the SCE pins of 6,134 scan flops::

   10.0000   11.0335 ^ input external delay
   ...
    8.0000    8.0000   max_delay
                     -11.3328   slack (VIOLATED)

In the shift mode ``scan_en`` carries an input delay of 10 ns against
``ro_clk``, and the bound of 8.0 ns from ``ro_clk`` to ``clk`` applies to its
paths into the ``clk`` flops, so no layout can meet it. The layout mode leaves
this setup unrepaired by its exception, and repair built the ``scan_en`` tree
as a chain of about 30 small buffers and inverters (7.9 ns at the slow
corner), which fits the 40 ns shift period after the 10 ns input delay but
not the 8.0 ns bound.

The routing check of sign-off on T7 failed with 1,273 opens and 2,416 shorts,
all at the partitions' pins, for example::

   net3725 (u_quad0/cfg_mode3x3 on Metal4 at 561.120 577.980 um does not reach partition_diode_0/A)

The partition had been built again after T7 was placed, and 331 of its 380
pins had moved, so sign-off read a LEF whose pins no longer lay under T7's
wires (``cfg_mode3x3`` at x = 561.12 um against T7's 534.24 um). T8 was
placed on that partition.

On R6 sign-off's routing and antenna checks passed, and slack passed all 90
items: the constraints had meanwhile taken ``scan_en``'s second clock
reference off the bound between the clocks, and R6's POST_CTS step read them.
Electrical failed on one port::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: ro_rst_n

Timing repair after the tree had put the reset pin of
``u_reset_ctrl.u_store_reset.stage2`` straight on the ``ro_rst_n`` port net.
R7 held every port net fixed during the repairs, and then its router could not
repair the antennas of three port nets (``host_data[13]`` among them). R8
releases the port nets once global routing is done (POST_GLOBAL_ROUTE), and
ends with no antenna violation and ``ro_rst_n`` on its own buffer alone.

``signoff run signoff/cep_top.toml --only routing,antenna,slack,electrical``
on R8 passed all four checks (routing 6 of 6 items, antenna, electrical 37 of
37, slack 90 of 90):

=====================  ==============  ==============  ===================
mode                   setup, slow     hold, fast      hold, slow
=====================  ==============  ==============  ===================
func, capture, mbist   +1.841 ns       +0.074 ns       +0.177 ns
shift                  +2.106 ns       +0.074 ns       +0.177 ns
=====================  ==============  ==============  ===================

Its signal wire is 2.14 m long, 0.60 m of it on Metal5 and 0.08 m on TopMetal1.

The trunk
---------

``clk`` enters at x = 1,490.4 um on the north edge. A root buffer in the north
band drives a Metal4 run down the middle gap of bank row B to a centre buffer
on the spine. The spine (Metal5) reaches a west and an east buffer, each
halfway between two bank groups, so the four group taps lie at the same wire
length from the root. The taps stand in the middle of the bank band at each
group's centre. The spine runs eight rows (30.24 um) above them, because on one
row the spine and the west net, which run side by side between the west
buffer and the centre, were routed in steps around each other (R1).

The drops to the partitions' ``clk`` pins hang on the same nets as the taps:
``u_quad1`` on the spine, the others on the west and east nets. Each drop
buffer stands above bank row A over the gap nearest its partition's pin (the
east end of the row for ``u_quad3``), at the x in the gap farthest from the
TopMetal1 straps, and drives the pin down the gap. The SRAM clock pins (A_CLK,
B_CLK and the BIST clocks of one bank) hang on their own buffer in front of
the bank's pin edge, also on the west and east nets, so they see the clock one
tree earlier than the registers.

Every net from the port to the partitions' pins and the taps, and every buffer
that balancing adds there, carries the non-default rule ``clk_trunk_double``
(twice the width and spacing of each layer). Global routing keeps clock nets
that reach no register or macro clock pin on Metal4 and Metal5. The drops
reach a macro clock pin and are held by the rule's width alone, and the trunk
check holds their layers.

Below each tap the tree builder builds the local tree. The registers that no
clock gate drives move behind a buffer of their own (``clk_tap<g>_free``), and
the tree builder is given the tap nets, these nets, the gated nets and
``ro_clk``. After the tree, ``clock_balance.tcl`` adds buffers ahead of trunk
buffers, one stage at a time and 40 um apart, and stops within half a stage of
each target:

#. the free registers of each tap to the gated ones,
#. every tap to the latest of the taps and of the partitions' registers as
   they stand without delay,
#. each drop until its partition's registers (pin plus the view's
   max_clock_tree_path at 0.1 ns slew) meet the mean of the top's registers
   at both corners, erring early,
#. each SRAM buffer until its bank's clock leads its group's registers by
   0.8 ns at the slow corner.

The view's min_clock_tree_path is not used, because it is the partition's own
map SRAM, which is clocked early. The port budgets are then read again against
the built tree, and timing is repaired at both corners.

Routed clock figures of R8 (``reports/.../6_clock_trunk.rpt``):

==================================================  ==================  ==================
figure                                               slow                fast
==================================================  ==================  ==================
insertion delay, mean of the top's registers        2.201 ns            0.935 ns
top registers, late arrival                         2.131 to 2.538 ns   0.906 to 1.079 ns
skew of the top's registers (late max - early min)  0.610 ns            0.259 ns
partitions' registers against that mean             -0.095 to +0.007    -0.010 to +0.039
group means (four bank groups)                      2.168 to 2.265 ns   0.927 to 0.961 ns
SRAM clock lead on its group's registers            0.677 to 0.798 ns   0.298 to 0.340 ns
``ro_clk`` registers                                0.635 to 0.715 ns   0.270 to 0.301 ns
==================================================  ==================  ==================

The partitions' pins see the clock at 0.72 to 0.82 ns (slow) and 0.31 to
0.36 ns (fast). The trunk holds 36 nets from the port to the four partitions
and four taps, 4,120 um on Metal4 and 4,229 um on Metal5, with 252 um of pin
access.

The insertion delay is set by the partitions. Their registers lie 1.39 ns
behind their pins at the slow corner, and the earliest drop reaches a pin at
0.6 ns, so the taps were raised by five to seven stages (about 0.7 ns) to meet
them. The skew of 0.61 ns at the slow corner lies inside the taps' trees:
gated nets of one and two levels below their gates, and the free registers'
own trees, which the tree builder built apart.

Run records
-----------

C1, the first trunk
~~~~~~~~~~~~~~~~~~~

The trunk was built as above, with the partitions' drops delayed by delay
cells (sg13g2_dlygate4sd3_1) to the registers' mean at the slow corner alone.
The tree builder's own figures were good (tap trees 0.35 to 0.44 ns, skew
under 25 ps each), but the registers spread over 0.78 ns::

   tap0 g0 d3       n=  131 min 1.258 mean 1.264 max 1.273
   tap1 g1 d7       n=  611 min 1.764 mean 1.864 max 1.962
   tap1 g1 d8       n=   90 min 1.941 mean 1.989 max 2.036

(slow late arrival, by tap, gates above the register and depth). Registers
without a gate were half a nanosecond ahead of the gated ones, because the tap
tree and each gate's tree are built apart and the gate's CLK pin counts as a
leaf. Hold repair added 1,770 cells, 1,105 of them in the port strip, in front
of the partitions' patch pins::

   0.334    0.640 ^ clk_trunk_drop0_delay7998/X (sg13g2_dlygate4sd3_1)
   0.072    0.712 ^ clk_trunk_drop0/X (sg13g2_buf_16)
   0.122    0.834 ^ u_quad0/clk (cep_quad)
   ...
            0.130   slack (MET)

At the fast corner the delay cell put ``u_quad0/clk`` 0.13 ns after the mean
that the patch inputs count from, so these paths fell under the 0.1 ns margin.
The drops now take buffers only and stop when either corner comes within half
a stage of its target, from below (C2: 747 hold cells). In C3 the free
registers moved behind their own buffer. A first try measured the free
buffer's own pin rather than its registers and came out 0.19 ns late on
``ro_clk``. C3 measures the registers, and hold cells fell to 341.

R1 to R3, the first routes
~~~~~~~~~~~~~~~~~~~~~~~~~~

C3 routed globally with 2 gcell edges over their derated capacity, both with
free tracks (tightest 87%, at the pin of ``u_quad2/clk``). Detailed routing
ended with no violation. The trunk check failed with 24 faults: pin access on
Metal2 and Metal3 beside the buffers, which the check then allowed within 5 um
of a pin of the net, and 0.13 um pieces at the minimum width on the spine::

   trunk: FAIL clk_trunk_spine: 0.13 um on Metal5 at (1042.08, 1138.62) is 0.200 um wide, under 2 x 0.20 um

The spine and the west net shared one row between x = 750 and 1,120 um and
stepped around each other every 30 um, with a taper at each step. The spine
moved eight rows above the taps (R2). One piece was left, a taper written at a
via under the end of a wide wire. The check now accepts a narrow piece under
1 um that the net's wide wires and via pads on its layer cover whole, and
failed it before that rule.

R1 and R2 held the trunk nets to Metal4 and Metal5 one by one, with a per-net
layer command that the router has and OpenROAD lacks. R3 uses the clock layer
range of ``set_routing_layers`` instead, which covers every clock net that
reaches no register or macro pin, and the check passed::

   trunk: 32 nets from clk to 4 partitions and 4 group taps, 5242 um on Metal4, 3582 um on Metal5, 173.7 um of pin access
   trunk: PASS

T7 and T8, on the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the routed partition's views, the partitions' registers, at 2.2 ns
without any delay in their drops, were later than the top's (1.6 to 1.8 ns).
Balancing now first raises the taps to the latest of the groups and the
partitions (T7: 5 to 7 stages a tap). The drops then needed none but the
centre one (3 stages), and the SRAM buffers five or six to bring their lead
from 1.4 to 0.8 ns.

On T8 the first route (R4) failed the trunk check on a balancing stage::

   trunk: FAIL clk_trunk_tap2_delay7887: 4.80 um on Metal2 at (1870.08, 1144.20)

The stages stood side by side, so the nets between them lay within one gcell,
where global routing sets no layers. The stages now stand 40 um apart along
the way to the buffer that feeds them (R5). R5 failed on one jog::

   trunk: FAIL clk_trunk_drop1: 0.96 um on Metal3 at (1479.36, 817.32)

The middle gap of bank row A holds a TopMetal1 strap at x = 1,489.76 um, whose
via stacks to the rails close Metal4 at every row, and the drop had come down
on top of it. Each drop now takes the x in its gap farthest from the straps
(R6: 727.92, 1,504.56, 2,253.36 and 2,942.64 um), and R6 passed. R7 and R8
changed only the handling of the port nets (see `Sign-off`_).

R11 and R12, fill, hold margin and the late repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R11 rebuilt the top from its clock tree with three changes. The hold repair
keeps 0.1 ns in hand again (it had kept 0.2 ns in R10 for the gap between
two Liberty revisions, which flat timing no longer reads). Before fill, each
row keeps only its stretches of cells (``flow/cep_top/fill_rows.tcl``), so
the wide empty areas hold no filler; the reason is the run time of
sign-off's drc (see Sign-off of cep_top, Run time of the drc check). And a
late repair stage now runs on the routed database (``make eco-top``,
``flow/eco.tcl``): it extracts the layout once, scales the capacitance for
each corner as sign-off does (1.12 slow, 0.88 fast), and repairs only if a
hold, setup, slew, capacitance or fanout figure misses; the nets whose pins
changed or whose cells moved lose their wires and are routed again, and the
rows are filled again. On R11 it found three hold endpoints below zero, the
worst a scan hop of bank 5's BIST read register::

   eco: before hold -0.008 setup 1.568 slew 0 capacitance 0 fanout 0
   eco: 124 nets rerouted
   eco: after hold 0.087 setup 1.568 slew 0 capacitance 0 fanout 0

The repair added 62 hold buffers (repair margin 0.02 ns), and detailed routing
of the touched nets ended with no violation. Sign-off then gave +0.080 ns of
hold at the fast corner and +1.634 ns of setup (R10: +0.139 and +1.135). The
class of this miss is timing: the flow's repair at global route reaches its
margin, and routing and extraction take a few picoseconds more from some
scan hops than the margin covers.

R11's drc ended in every part within 60 minutes and marked one pSD.b notch
of 0.11 um where two rows sharing a rail ended one site apart, at
x = 2,161.44 and 2,161.92 um. The first version of the row cut also left the
rows that the macros had cut whole but one at each height. R12 (the flow of
commit 7b6c73d) handles each row apart and ends every stretch on a row end
or on a grid of 4.8 um that keeps 2.4 um clear of them, so rows sharing a
rail end together or at least 2.4 um apart. Measured on the merged GDS
with a plain space check of the NWell and pSD layers, R11's layout gives its
19 and 1 notches and R12's none, and R12's sign-off drc marked nothing. R12
holds more filler than R11 because its stretches end on the grid and its
cut rows are cut at all.

===============================  ==========  ==========  ==========
figure                           R10         R11         R12
===============================  ==========  ==========  ==========
hold repair margin (ns)          0.2         0.1         0.1
late repair hold buffers         --          62          58
filler cells                     465,315     18,054      30,727
rows after the cut               381         4,391       4,315
===============================  ==========  ==========  ==========

The port strip overflow of the trial route
------------------------------------------

The trial global route of T2 overflowed on 60,133 gcell edges in the port
strip after hold repair had put about 2,400 cells there. Its constraints were
not read again after the tree, so each input delay still counted from the
ideal clock edge while the partitions' pins saw the propagated clock. Every
patch input then missed hold by the clock's insertion delay, and the repair
padded all of them in the strip, where their buffers stand. C3's database was
timed with the SDC written before the tree (``3_place.sdc``) and with the one
read again after it (``4_cts.sdc``)::

   3_place.sdc: patch input hold endpoints under 0.1 ns: 1000, worst -1.157251
   4_cts.sdc: patch input hold endpoints under 0.1 ns: 0, worst INF

The flow now sets ``::clock_tree_built``, reads the constraints again after
balancing and repairs only then, and every later stage reads the SDC written
there, whose input delays carry a ``-reference_pin``. The partition's views
were not the cause: with views that carry the insertion delay the drops lead
by it, and R8's port strip holds 61 hold cells.

Antenna protection
------------------

Before global routing an sg13g2_antennanp is placed beside every input pin of
the four partitions and beside every gate that a partition drives, on the
nearest row (R8: 1,582 diodes, most of them in the port strip), and
legalised. The router's antenna repair found 128 violations after the first
detailed route and none after its third round. The routed partition's LEF
carries antenna gate areas, which the placed one lacked.

Sign-off's antenna check reads the top with the partitions as LEF views, and
the kit's own antenna deck credits a diode to every layer of its net once any
layer joins it. ``make antenna-strict`` runs a copy of the kit's deck,
derived in the build folder, in which a diode protects a gate only on the
layers whose metal already joins it, on the merged GDS of R10 (the top with
the four partitions' own GDS): 0 markers in 31 rules, 27 minutes on one
thread. The partition's GDS alone also gives 0 markers. An inverter whose
input carries a 120 um2 Metal1 wire and no diode
(``scripts/antenna_bad_gds.py``) gives 14 markers (Ant.b on every layer) and
fails the target.

The trunk check
---------------

``scripts/check_trunk.py ROUTED.def LEF...`` traces each partition's ``clk``
pin and each group tap's input back through buffers to the ``clk`` port, and
requires every wire of those nets to lie on Metal4 or Metal5 at twice the
layer's minimum width or more. A piece within 5 um of a pin of its own net
counts as pin access. ``make route-top`` runs it. It was run on three broken
copies of R3's DEF (``build/pd_top/trunk_fail``), and failed each:

=======================================  ====================================================================================================
broken input                             result
=======================================  ====================================================================================================
the rule's Metal4 width set to 0.20 um   52 faults, such as ``clk_trunk_drop0: 254.10 um on Metal4 at (745.44, 579.18) is 0.200 um wide, under 2 x 0.20 um``
a west net run of 306.6 um on Metal3      ``clk_trunk_west: 306.60 um on Metal3 at (383.04, 833.28)``
``u_quad2/clk`` taken off its drop       ``no trunk from clk to u_quad2/clk: u_quad2/clk has no net``
=======================================  ====================================================================================================

Open
----

* Sign-off's clocks check was last run on T7, and passed. On R6 it was
  stopped before its end to make room for R7.
* The trunk's layer changes use the rule's default single-cut vias (20 ohm a
  cut). The balancing was done on placement estimates, and the routed figures
  above include them.
* The skew of the top's registers (0.61 ns at the slow corner) lies inside
  the tap trees. The tree builder builds gated nets apart from the tap trees,
  and its own even-out step changed no cell on C2.
* Density fill was not run, only filler cells in the rows' stretches of
  cells (sg13g2_fill_1 to sg13g2_fill_8); sign-off's drc does not judge
  density for a block. The kit's DRC deck runs on the top inside sign-off's
  drc check, with each partition as a black box; the layer-by-layer antenna
  deck ran on the merged GDS (above).
* The balancing figures rest on the routed partition's views as copied for
  T8. A new partition needs ``make place-top`` and the later targets again,
  since its pins set the top's port positions.
