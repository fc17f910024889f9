Glockner-CEP integration notes
==============================

``cep_top`` is the whole centroiding event processor of the readout ASIC, a
hard block in IHP SG13G2 with a 115 MHz core clock. It takes the four patch
streams of the sensor's quadrants on its south edge and the host and readout
streams on its north edge. Inside it stand four placements of the hardened
partition ``cep_quad``, eight bank SRAMs in three rows and the top's own
logic. Its function is given in Glockner-CEP specification and what is seen
at its ports in Glockner-CEP interface. These notes give what the chip needs
to place the block, feed it, clock it, reset it and test it.

The block is delivered in its compact outline, the variant ``compact`` that
make and the sign-off configurations build by default. Its die is
2,763.36 x 1,772.82 um and its partition 646.08 x 559.44 um. The outline's
bands, columns and grid are derived in Glockner-CEP specification, Compact
outline. Release 1.4 adds the speed grade ``g125`` of the same outline, with
the core clock at 125 MHz, and release 1.5 the power-recovered variant
``lp``. Their hand-offs differ from ``compact``'s as given in `Speed grade:
125 MHz`_ and `Power-recovered variant`_, and every other section describes
``compact``.

The chip team receives the views that ``make handoff`` builds into
``build/handoff`` from the routed databases and the sign-off outputs of both
levels. A manifest (``MANIFEST``) lists every file with its level, kind,
corner or mode, source file, source run, commit and SHA-256. How each view is
made and checked is given in the Hand-off views record.

=============  ================================================  ===============================
view           files, for LEVEL ``cep_top`` and ``cep_quad``     corners or modes
=============  ================================================  ===============================
GDS            ``gds/LEVEL.gds``, the top's with the partition
               merged in
LEF abstract   ``lef/LEVEL.lef``
Liberty model  ``lib/LEVEL_CORNER.lib``                          slow, typ and fast
netlist        ``verilog/LEVEL.v``, and ``verilog/LEVEL.pg.v``
               with the supply pins
parasitics     ``spef/LEVEL_max.spef``, ``spef/LEVEL_min.spef``  max RC (slow), min RC (fast)
constraints    ``sdc/LEVEL_MODE_CORNER.sdc``                     func, shift, capture and mbist,
                                                                 each at slow, typ and fast
spare cells    ``spares.tsv``, both levels in one table
model check    ``lib/model_check.txt``                           slow and fast
=============  ================================================  ===============================

Every figure names the run that made it. The block delivered since release
1.9 is that of runs R32 (the routed ``cep_top`` and its whole sign-off run)
and Q28 (the routed ``cep_quad`` and its own), one ``make signoff`` of commit
5ff228b, which ended in SIGNOFF PASS at both levels with every check of the
project passing on the same outputs (``runs/topmetal2_space.rst``). Release
1.9 changed the top's power grid for the kit's TopMetal2 wide-line rule, and
the top was laid out again; the partition's layout is that of Q26 and Q27.
The section Supply gives R32's and Q28's figures, and the sections Port
budgets and Scan give R32's slacks (their budgets table was printed from R30's
constraints, which are unchanged). The section Memory BIST gives R32's and
Q28's run of the memory test on the final netlists, and every other table and
figure below is still that of release 1.2's runs, not printed again from R30
or R32.
Run R19 is the routed ``cep_top`` and its
whole sign-off run, and run Q17 the routed ``cep_quad`` and its own. Both
come from one ``make signoff`` of commit af2d026, the release candidate of
release 1.2, which also ran flat timing across the hierarchy, the merged
supply grid, electromigration, the scan flush, the memory test on the final
netlists and the hand-off build on the same outputs. Both levels are signed
off. Q17 ended in SIGNOFF PASS cep_quad-compact (29 checks) and R19 in
SIGNOFF PASS cep_top-compact (30 checks). The top's sign-off run stopped at
its first start on an output folder left by an earlier run, and was started
again by hand with the stages that follow it, on the same routed databases.
The top was built and signed off on the partition's hand-off models.

The generated tables are printed by ``scripts/integration_tables.py``, which
reads the routed DEFs, the last sign-off outputs of the top, the outputs of
the merged grid and of the top's own grid, the scan flush outputs in the
build folder and the taps of ``signoff/variant/cep_top.compact.toml``. The
tables below were printed from the build of runs R19 and Q17. After a later
run, ``python3 scripts/integration_tables.py --section NAME`` prints the
table named below each one again (``VARIANT=base`` reads the base outline's
databases and taps instead). The section ``fill`` reads the GDS and needs
KLayout's Python module (``$PYTHON_EXE``).

Outline
-------

The block is a rectangle with its origin at the lower left corner of the
die. The floorplan's core is inset by 29.76 um on the west and east and by
30.24 um on the north and south, and the supply rings lie in that margin.

========  ===================  ======  ===================  ================
level     die (um)             aspect  core (um)            core origin (um)
========  ===================  ======  ===================  ================
cep_top   2,763.36 x 1,772.82  1.56    2,688.00 x 1,712.34  29.76, 30.24
cep_quad  646.08 x 559.44      1.15    636.48 x 544.32      4.80, 7.56
========  ===================  ======  ===================  ================

=========  ===============  ===========
partition  origin (um)      orientation
=========  ===============  ===========
u_quad0    29.76, 60.48     N
u_quad1    715.68, 60.48    N
u_quad2    1,401.60, 60.48  N
u_quad3    2,087.52, 60.48  N
=========  ===============  ===========

=============  ======  ====
cep_quad edge  layer   pins
=============  ======  ====
north          Metal4  96
south          Metal4  282
=============  ======  ====

Generated, ``--section outline``, from the routed DEFs of runs R19 and Q17.

The script measures the core over the placement rows. The top keeps a row
only where cells stand, and no row in a gap narrower than 40 um, so its
eastmost row ends 45.60 um from the east edge and the table gives a core
15.84 um narrower than the floorplan's. The floorplan's core and its Metal1
rails still end 29.76 um from the east edge.

The partitions stand in a row along the south edge, each behind its own
patch stream, at a pitch of 685.92 um (the partition and a channel of
39.84 um). North of them lies a pin channel of 69.84 um, and above it three
bank rows. Row A holds banks 0, 2 and 4 and row B banks 1, 3 and 5, in three
columns that face strip S1 between the two rows. Row C holds banks 6 and 7
over columns 1 and 2, back to back with row B, and faces strip S2 along the
north edge. The side area west of the columns holds the source stages, the
host decoder, the readout engine with its FIFO and the memory test
sequencer (Glockner-CEP specification, Compact outline). Each partition has
282 pins on its south edge and 96 on its north edge, all on Metal4, and only
the top's own wiring reaches them.

The block holds metal on every layer from Metal1 to TopMetal2. Signals are
routed on Metal2 to TopMetal1, and the top's own signal wiring in run R19
holds 403.3 mm of Metal2, 887.6 mm of Metal3, 455.3 mm of Metal4, 842.4 mm of
Metal5 and 114.6 mm of TopMetal1. TopMetal2 carries only the supply.

Pins
----

All 1,245 signal pins are Metal4 rectangles of 0.20 x 0.72 um that touch the
die edge. Each patch stream and the four scan chains of its partition enter
on the south edge in front of that partition. On the north edge the host
stream and then the readout stream with its clock and reset stand at the
west end, above the side area that holds their logic. ``clk`` and ``rst_n``
stand over the gap after bank column 0, where the clock trunk starts, and
the memory test, scan and test controls at the east end. The position of
every pin is in the LEF abstract.

=======================  ====  ====  ===  =====  ======  ====================  =================================================
interface                pins  in    out  edge   layer   x (um)                ports
=======================  ====  ====  ===  =====  ======  ====================  =================================================
patch stream 0           274   273   1    south  Metal4  36.96 to 645.60       ev0_patch, ev0_row, ev0_col, ev0_ready, ev0_valid
scan, partition 0        8     4     4    south  Metal4  66.72 to 646.56       scan_in, scan_out
patch stream 1           274   273   1    south  Metal4  722.88 to 1,331.52    ev1_patch, ev1_row, ev1_col, ev1_ready, ev1_valid
scan, partition 1        8     4     4    south  Metal4  752.64 to 1,332.48    scan_in, scan_out
patch stream 2           274   273   1    south  Metal4  1,408.80 to 2,017.44  ev2_patch, ev2_row, ev2_col, ev2_ready, ev2_valid
scan, partition 2        8     4     4    south  Metal4  1,438.56 to 2,018.40  scan_in, scan_out
patch stream 3           274   273   1    south  Metal4  2,094.72 to 2,703.36  ev3_patch, ev3_row, ev3_col, ev3_ready, ev3_valid
scan, partition 3        8     4     4    south  Metal4  2,124.48 to 2,704.32  scan_in, scan_out
host stream              35    34    1    north  Metal4  471.84 to 607.20      host_ready, host_valid, host_last, host_data
readout stream           35    1     34   north  Metal4  691.68 to 903.84      ro_ready, ro_data, ro_valid, ro_last
readout clock and reset  2     2     0    north  Metal4  692.64 to 693.60      ro_rst_n, ro_clk
core clock and reset     2     2     0    north  Metal4  1,244.64 to 1,245.60  clk, rst_n
memory test              15    2     13   north  Metal4  2,093.28 to 2,580.96  mbist_done, mbist_fail, mbist_mode, mbist_start
scan, top clk chains     24    12    12   north  Metal4  2,102.88 to 2,591.52  scan_in, scan_out
scan, ro_clk chain       2     1     1    north  Metal4  2,112.48 to 2,121.12  scan_in, scan_out
test controls            2     2     0    north  Metal4  2,229.60 to 2,230.56  test_mode, scan_en
all                      1245  1164  81
=======================  ====  ====  ===  =====  ======  ====================  =================================================

===========  =====  ========
port         edge   x (um)
===========  =====  ========
ro_rst_n     north  692.64
ro_clk       north  693.60
clk          north  1,244.64
rst_n        north  1,245.60
mbist_done   north  2,093.28
mbist_mode   north  2,101.92
mbist_start  north  2,158.56
test_mode    north  2,229.60
scan_en      north  2,230.56
===========  =====  ========

Generated, ``--section pins``, from the routed DEF of run R19.

Every signal port meets exactly one buffer inside the block, and sign-off's
electrical check found no port that meets logic without one (run R19). The
block is timed with every input driven by sg13g2_buf_2 and every output
loaded with 15 fF. A heavier load on an output slows the block's own path to
that port, which the chip must then time itself.

Supply
------

The block has one supply, VDD at 1.2 V, with its ground VSS. The SRAMs'
array supply is joined to VDD inside the block. The core ring lies in the
core margin with VDD outside and VSS inside it. The VDD ring is on TopMetal1
3.76 um from the east and west edges (lines of 10 um, 2 um apart) and on
TopMetal2 4.24 um from the north and south edges (lines of 8.5 um, 5.0 um
apart). TopMetal2 straps 10 um wide cross the die from the west edge to the
east edge in pairs, a VSS strap and a VDD strap 5.0 um apart, one pair every
120 um (the first VSS strap centred at y = 40.74 um and its VDD strap at
55.74 um), 15 straps of each net. Every strap ends flush with both edges.
The straps stand in pairs so that a strap of each net crosses the pin
channel north of the partitions and feeds its rows. The spaces of 5.0 um
are those of the kit's rule TM2.bR for TopMetal2 lines wider than 5.0 um
over runs of more than 50 um.

The chip feeds the block at ten of these strap ends, the taps. They are the
only feed points of the block's IR drop and current density analyses, and
``signoff/variant/cep_top.compact.toml`` gives them to sign-off's IR check.

===  ====  ========  ==========  =========  =======================  =====================  ========================  =========================
net  edge  y (um)    width (um)  layer      merged, P&R solver (mA)  merged, OpenROAD (mA)  top alone, OpenROAD (mA)  1.25 x worst (% of limit)
===  ====  ========  ==========  =========  =======================  =====================  ========================  =========================
VDD  west  295.74    10.00       TopMetal2  24.12                    23.77                  25.50                     19.9
VDD  west  895.74    10.00       TopMetal2  13.67                    13.73                  13.22                     10.7
VDD  west  1,495.74  10.00       TopMetal2  11.96                    12.03                  11.88                     9.4
VDD  east  535.74    10.00       TopMetal2  24.22                    24.28                  23.44                     19.0
VDD  east  1,135.74  10.00       TopMetal2  17.58                    17.74                  17.50                     13.9
VSS  west  640.74    10.00       TopMetal2  22.81                    22.00                  19.83                     17.8
VSS  west  1,240.74  10.00       TopMetal2  14.72                    13.82                  13.39                     11.5
VSS  east  280.74    10.00       TopMetal2  28.01                    27.56                  30.68                     24.0
VSS  east  880.74    10.00       TopMetal2  14.03                    15.06                  14.69                     11.8
VSS  east  1,480.74  10.00       TopMetal2  11.97                    13.10                  12.95                     10.2
===  ====  ========  ==========  =========  =======================  =====================  ========================  =========================

Generated, ``--section taps``, from the merged grid and the top's own grid
of ``make merged-grid em-top`` on the outputs of sign-off runs R32 and Q28,
with each cell's leakage bounded at the rated 125 C junction (run records
Merged supply grid, Electromigration and TopMetal2 wide-line space).

The y figure is the centre of the strap. The west edge is at x = 0 and the
east edge at x = 2,763.36 um. A tap's current is the sum of the currents in
the solver's resistors that leave its feed square, a square of the strap's
width at the edge. The currents are static, at the peak workload's power of
109.85 mW, which draws 91.54 mA from each rail at 1.2 V. That power is the
internal and switching power of sign-off's power runs (R32 and Q28, typical
corner of 1.20 V and 25 C, activity of the testbench run ``peak_workload``
over its busy stretch) with every cell's leakage replaced by its bound at
125 C and 1.20 V for the typical process (2.26 mW in all, against 0.02 mW at
25 C). In every solution the five taps of a net add up to that current within
0.01 mA, and the script stops if they are more than 1% off.

The two merged solutions solve one grid of both levels, in which every cell
of the partitions and of the top draws its own level's power. The P&R solver
is the place-and-route tool's own, and OpenROAD's is the engine of sign-off's
IR check. The third solution is the top's own grid solved alone by OpenROAD,
as sign-off's IR run feeds it, with each partition drawing its current at its
TopMetal1 pins. The last column is 1.25 times the largest of the three
currents over the LEF's DC limit of the 10 um strap (16 mA per um of
TopMetal2, so 160 mA). It bounds the strap at the tap from above, and the
chip's own feed to each tap carries the same current.

From the taps, the drop to the worst cell pin at the peak workload's power is
0.641% of VDD and 0.802% of VSS on the merged grid (both from the P&R solver,
where OpenROAD gives 0.619% and 0.774%), against the block's share of 1.6% at
the peak workload's power (Glockner-CEP specification, IR drop and
electromigration). The merged grid's report gives them at 1.25 times the power
(0.801% and 1.002% at worst). The top's own grid, which feeds each partition
at its pins, gives 0.473% of VDD and 0.632% of VSS (OpenROAD) and 0.657% and
0.834% (P&R solver), where sign-off's IR check of the top gave 0.62% at 25 C
(run R32). The taps were held at exactly 1.2 V and 0 V, so the chip's drop up
to the taps adds to these figures.

The supply pins of the routed DEF hold every TopMetal2 strap with both of its
ends, not only the ten taps. A chip that also feeds other strap ends changes
each tap's share of the current, and that case was not analysed.

Every via stack from Metal1 to the straps is an array, since Via1 to Via4
are 20 ohm a cut. The arrays of the compact grid are sized so that every via
stays under 60% of the technology LEF's DC limit whether that limit is read
per cut or per square micron of cut (Glockner-CEP specification, Compact
outline):

==========  =============================================  ========
level       via                                            cuts
==========  =============================================  ========
top         rail stack, Via1 to Via4                       1 x 14
top         rail stack, TopVia1                            1 x 6
top         Via4 at a bank's Metal4 supply pin             6 x 9
top         TopVia1, Metal5 stripe to TopMetal1 strap      2 x 6
partition   rail stack, Via1 to Via4                       1 x 14
partition   Via4 at the map SRAM's Metal4 supply pin       17 x 6
partition   TopVia1 under each TopMetal1 strap, over the   9 x 6
            map SRAM
==========  =============================================  ========

On the merged grid at 1.25 times the peak workload's power (runs R32 and Q28)
the worst via reads 48.23% of the limit per square micron of cut (VDD Via4 at
the map SRAM's Metal4 pin in ``u_quad3``, OpenROAD), and the worst wire or via
per cut 21.88% (the VSS TopMetal2 strap at the east tap at y = 280.74 um, P&R
solver), both under the bar of 60% (run record TopMetal2 wide-line space).

Clocks
------

======  ======  =======  ==========================  ====================================
clock   port    period   first cell behind the port  registers
======  ======  =======  ==========================  ====================================
clk     clk     8.70 ns  sg13g2_buf_16 (trunk root)  everything but the readout side
ro_clk  ro_clk  12.5 ns  sg13g2_buf_2                readout FIFO read side and ``ro_*``
======  ======  =======  ==========================  ====================================

The first cells are those of the netlist of run R19. In scan shift both ports
carry the tester's 40 ns clock. The uncertainties are those of Glockner-CEP
specification, Clocks and resets. No clock is generated or divided inside
the block.

The ``clk`` trunk starts at its root buffer under the port and runs at
double width on Metal4 and Metal5. It goes down the area beside bank row C
and the gap after bank column 0 to a spine in strip S1, which feeds the taps
of bank groups 0 to 2, and to a north buffer in strip S2, which feeds the tap
of group 3 (banks 6 and 7). Its drops come down the gaps of bank row A and
along the pin channel to a landing buffer over each partition's ``clk`` pin
(Glockner-CEP specification, Compact outline). ``ro_clk`` has a small tree
of its own beside the readout engine.

The port budgets count from the mean clock arrival at the block's own
registers, not from the clock port. A chip register on a path to or from a
port of the block should therefore see its clock edge when the block's
registers do, at the clock port's edge plus the insertion delay below. A chip
register that sees it earlier loses hold margin at the block's inputs, and
one that sees it later loses setup margin.

======  ======  =========  =========  =======================  ==============  ==============
clock   corner  registers  mean (ns)  earliest to latest (ns)  port registers  port skew (ns)
======  ======  =========  =========  =======================  ==============  ==============
clk     slow    5808       2.392      2.179 to 2.760           130             0.227
ro_clk  slow    78         0.697      0.692 to 0.703           49              0.006
clk     fast    5808       1.015      0.915 to 1.199           130             0.142
ro_clk  fast    78         0.287      0.282 to 0.292           49              0.006
======  ======  =========  =========  =======================  ==============  ==============

Generated, ``--section clocks``, from the functional mode of sign-off run R19.

The mean is the insertion delay from the clock port, driven by sg13g2_buf_2
like every input, over every register of the top on that clock, each taken
midway between its early and late arrival with 5% OCV. The next column gives
the earliest and the latest register. Strictly, the budgets count from one
reference register, which sign-off picks nearest the mean. Its clock arrives
at 2.392 ns (slow) and 1.015 ns (fast) for ``clk``, and at 0.696 ns and
0.289 ns for ``ro_clk``.

The port registers are the top's own registers on port paths, and the port
skew is the largest distance of one of them from the mean, as sign-off's
clocks check measures it (at most 0.5 ns in the functional modes). The patch
streams end in the partitions' input registers, which these columns do not
count. Those paths are timed through the partition's timing view at sign-off
and through both netlists in flat timing across the hierarchy (run record of
that name, on R19 and Q17), which passes in every mode and corner.

The readout clock ``ro_clk`` has no phase or frequency relation to ``clk``.
Data crosses only through the 16-word readout FIFO, whose Gray-coded
pointers pass two-flop synchronizers. The reset requests and acknowledges
and the memory test flag cross as levels, each through a two-flop
synchronizer. Every crossing is bounded by set_max_delay 8.0 ns with no hold
check. At the chip the two clocks are declared asynchronous, and the block's
crossings keep their own bounds. The testbench ran ``ro_clk`` at 12.5 ns
against ``clk`` at 8.70 ns, with both clocks running throughout.

Resets
------

``rst_n`` resets the core domain and ``ro_rst_n`` the readout domain. Both
are active low, asserted asynchronously and released through a two-flop
synchronizer on their own clock. The outcome of each reset at the ports is
given in Glockner-CEP interface, Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 40 40

   * -
     - core domain, ``rst_n``
     - readout domain, ``ro_rst_n``
   * - assertion
     - At once, in the top and in every partition, without a clock edge. The
       logic that drives the SRAM pins follows at the next one or two
       ``clk`` edges.
     - At once, ``ro_valid`` included, without a clock edge.
   * - during reset
     - ``ev<q>_ready`` and ``host_ready`` are 0. Configuration, counters,
       partitions and the accumulation pipeline are in their reset state,
       and ``mbist_done`` and ``mbist_fail`` are 0. The map and bank SRAMs
       keep their contents.
     - ``ro_valid`` is 0 and the frame is cut without a trailer. The core
       side abandons a READOUT and accumulation goes on.
   * - effect on the other domain
     - An open frame keeps the word on ``ro_*`` until it is taken, then ends
       with three aborted trailer words.
     - A READOUT taken during the reset gives a whole frame or none, as
       Glockner-CEP interface, READOUT and CLEAR, gives.
   * - release
     - Each level has its own synchronizer, so the partitions and the top
       may leave reset a cycle apart. The ready outputs rise within four
       ``clk`` edges after ``rst_n`` rises, and a transfer is taken in the
       first cycle in which they are 1.
     - ``ro_valid`` stays 0 until both domains are out of reset and their
       handshake has ended. The next READOUT gives a whole frame.

A reset ends only while both clocks run, because each synchronizer needs two
edges of its own clock and the handshake between the domains needs edges of
both. No minimum pulse width of the reset ports is timed. The testbench
applied core resets from an eighth of a ``clk`` period up and readout resets
of three ``ro_clk`` cycles and more, on the RTL and on the final netlist
without delays (sign-off run R19, runs ``core_reset`` and
``readout_reset``).

After power-up the block is brought up in this order, as the testbench does
it:

#. Hold ``rst_n`` and ``ro_rst_n`` at 0 with both clocks running, and
   ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0.
#. Release both resets and wait until ``host_ready`` and ``ev<q>_ready``
   are 1.
#. Load the map of every quadrant with MAP packets, because reset does not
   clear the map SRAMs.
#. Send CLEAR, because reset does not clear the counts either. It takes 512
   cycles, during which ``host_ready`` is 0.
#. Send WINDOW and MODE, then START with run at 1.

In ``test_mode`` the synchronizers are bypassed and each reset acts from its
port at once.

Port budgets
------------

Each figure is the delay outside the block, an input delay at an input and
an output delay at an output, counted from the mean register clock arrival of
the clock in brackets (see `Clocks`_). The functional, capture and memory
test modes share their budgets. In shift every port has a quarter of the
40 ns period.

======================  ===  =========================  =====================
interface               dir  func, capture, mbist (ns)  shift (ns)
======================  ===  =========================  =====================
host stream             in   4.3 (clk)                  10 (clk)
host stream             out  4.3 (clk)                  10 (clk)
memory test             in   4.35 (clk)                 10 (clk)
memory test             out  4.35 (clk)                 10 (clk)
patch stream 0 to 3     in   3.9 (clk)                  10 (clk)
patch stream 0 to 3     out  3.9 (clk)                  10 (clk)
readout stream          in   5 (ro_clk)                 10 (ro_clk)
readout stream          out  5 (ro_clk)                 10 (ro_clk)
scan, partition 0 to 3  in   4.35 (clk)                 10 (clk)
scan, partition 0 to 3  out  4.35 (clk)                 10 (clk)
scan, ro_clk chain      in   6.25 (ro_clk)              10 (ro_clk)
scan, ro_clk chain      out  6.25 (ro_clk)              10 (ro_clk)
scan, top clk chains    in   4.35 (clk)                 10 (clk)
scan, top clk chains    out  4.35 (clk)                 10 (clk)
test controls           in   4.35 (clk), 6.25 (ro_clk)  10 (clk), 10 (ro_clk)
======================  ===  =========================  =====================

The minimum delay of every port is 0 ns in every mode, so data from the chip
may change at the earliest when the block's registers see the clock edge.
The reset inputs have no budget. They are asynchronous, and each is bounded
by set_max_delay 8.0 ns from its port, with no hold check.

The mode pins below are held by case analysis where the table gives a value,
and each must stay at its value through the mode.

==========  ====  =======  =====  =====
port        func  capture  mbist  shift
==========  ====  =======  =====  =====
mbist_mode  0     timed    1      timed
scan_en     0     0        0      timed
test_mode   0     1        0      1
==========  ====  =======  =====  =====

Generated, ``--section budgets``, from the constraints as sign-off run R30
read them at the slow corner; the constraints did not change after it.

Capture keeps the functional budgets, although the tester holds the inputs and
masks the outputs. In run R32 the worst setup slack is +1.034 ns in the
functional, capture and memory test modes and +2.189 ns in shift, both at the
slow corner, and the worst hold slack +0.081 ns at the fast corner in every
mode. The worst setup path runs from ``host_valid`` into the host decoder's
``entry_addr`` register, and in shift it is the recovery of a source
register from ``rst_n``.

Scan
----

The block has 29 scan chains. Each partition holds four, and the top holds
thirteen of its own, of which chain 28 holds every ``ro_clk`` flop and the
others only ``clk`` flops. Every spare flop is on a chain, ten in the four
chains of each partition and 46 in the top's ``clk`` chains. No chain changes
clock. The chain trace found an even number of inversions on every chain, so
each passes its data uninverted.

========  ======  =======  ========  =====  ====================
chains    clock   level    flops     edge   x (um)
========  ======  =======  ========  =====  ====================
0 to 3    clk     u_quad0  379 each  south  66.72 to 646.56
4 to 7    clk     u_quad1  379 each  south  752.64 to 1,332.48
8 to 11   clk     u_quad2  379 each  south  1,438.56 to 2,018.40
12 to 15  clk     u_quad3  379 each  south  2,124.48 to 2,704.32
16 to 27  clk     top      484 each  north  2,102.88 to 2,591.52
28        ro_clk  top      78        north  2,112.48 to 2,121.12
========  ======  =======  ========  =====  ====================

Generated, ``--section scan``, from the chain trace of the scan flush of the
routed databases of runs R19 and Q17 and the pins of R19.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 25 MHz
(40 ns) from the tester on both clock ports, with ``test_mode`` and
``scan_en`` at 1 and ``rst_n`` and ``ro_rst_n`` held at 1, because with the
synchronizers bypassed a reset would clear the flops at once. A full load of
the longest chain takes 484 shift cycles (19.36 us). The ``ro_clk`` chain is
shifted by ``ro_clk`` alone. ``scan_en`` is timed in shift from its port,
at 10 ns against each clock, to every scan-enable pin of the top and each
partition's ``scan_en`` pin, which takes it at 20.0 ns. The hand-off timing
models of both levels carry setup and hold arcs for ``scan_en`` and
``test_mode``, so the chip can time the settling of ``scan_en`` before a
capture. The two shift clocks need no relation to each other, because every
path between them is a crossing with its own bound or a path of ``scan_en``
that is also timed against the other clock.

Sign-off times shift at 40 ns. The top's setup slack is +2.189 ns at the slow
corner and its hold slack +0.081 ns at the fast corner (run R32). Capture is
launch-on-capture at
the functional clocks with ``scan_en`` at 0, and the launch and capture pulses
come from the chip's clock controller. In capture the paths between ``clk``
and ``ro_clk`` are timed only as asynchronous crossings, so a pattern must not
capture through them in a cycle that pulses both clocks.

The scan flush ran in the simulator without delays on the routed netlists of
runs R19 and Q17, clock trees, hold buffers, spare flops and the late repair's
buffers included (``make scan-sim SCAN_STAGE=6_final``, a step of
``make signoff``). It shifted a marked stream through every chain at 40 ns,
the ``clk`` chains first (983 shift cycles) and then the ``ro_clk`` chain
(171 cycles), one clock at a time, and passed on all 29 chains.

Memory BIST
-----------

Memory BIST runs March C- on all twelve SRAMs at once at the ``clk`` rate:
the four map SRAMs, one in each partition, and the eight bank SRAMs. The
algorithm and the outcome at the ports are given in Glockner-CEP interface,
Memory test.

===============  ===  =====  ====================================================
port             dir  width  use
===============  ===  =====  ====================================================
``mbist_mode``   in   1      memory test mode, held through the test
``mbist_start``  in   1      a rising edge starts a test
``mbist_done``   out  1      every SRAM has finished, held with the fail bits
``mbist_fail``   out  12     bit q the map SRAM of partition q, bit 4 + b bank b
===============  ===  =====  ====================================================

A test runs in this order:

#. Raise ``mbist_mode``. The event and host streams take nothing, and a frame
   in progress pauses.
#. Raise ``mbist_start``, in the same cycle or later. Only its rising edge
   counts, and its level after that starts nothing, also through a core
   reset.
#. ``mbist_done`` rises when Glockner-CEP interface, Memory test, gives (44.6
   us at 8.70 ns), of which 5,120 cycles are the ten March C- operations on
   each of the 512 words. ``mbist_done`` and ``mbist_fail`` then hold until
   ``mbist_mode`` falls or the next start.
#. Lower ``mbist_mode``. The test destroys the maps and the counts, so the
   maps are loaded again and CLEAR is sent before START.

A core reset ends a test in progress and clears both outputs. The cycle count
is the testbench's figure on the RTL and on the final netlists of both
levels. ``make mbist-gate`` ran the memory test on the final netlists
of R32 and Q28, those of the top after its late repair, and saw each SRAM's
fail bit, and only that bit, rise when a fault was forced into that SRAM's
model (Memory BIST on the final netlists). Sign-off times the memory test
mode at speed.

Spare cells
-----------

Both levels carry spare cells for a later metal-only change. They serve no
function of this release. A fix found after tape-out can then be made with
new metal masks only, from gates, a buffer and a clocked, reset and scanned
flop near any point of the logic. Each level holds one module in every tile
of 150 x 150 um whose standard-cell rows are large enough, outside the south
port strip, the channels and the gaps between macros, the SRAM keep-outs and
the delay-cell rows along the SRAMs' pin edges.

=========  ================  =================
kind       cell              cells in a module
=========  ================  =================
nand2      sg13g2_nand2_1    2
nor2       sg13g2_nor2_1     2
inv        sg13g2_inv_1      2
a21o       sg13g2_a21o_1     1
mux2       sg13g2_mux2_1     1
xor2       sg13g2_xor2_1     1
buf4       sg13g2_buf_4      1
flop       sg13g2_sdfrbpq_1  1
tielo      sg13g2_tielo      3
=========  ================  =================

Every logic input of a module is tied low through its three tie cells, each
with at most eight loads, and every output is left open. The flop's D input
is tied low, its clock hangs on the nearest leaf of the level's ``clk`` tree,
its reset is the level's core reset and its scan enable ``scan_en``. It is
stitched into the scan chain of its place, so it is shifted and checked with
the other flops, and a flop taken into use is already clocked from the
balanced tree. The spares were placed before the clock tree and are fixed
(FIXED in the DEF).

========  =======  =====  =====  ========================
level     modules  cells  flops  cells in the block
========  =======  =====  =====  ========================
cep_quad  10       140    10     560, in four placements
cep_top   46       644    46     644
========  =======  =====  =====  ========================

The counts are those of ``spares.tsv`` of runs Q17 and R19. The block holds
1,204 spare cells in all, 86 of them flops.

``spares.tsv`` in the hand-off lists every spare cell, one row each, with
its name, cell, level, the x and y of its placement in um and its DEF
orientation. The places are in the level's own coordinates, so the
partition's spares are listed once. In the block each of them stands four
times, at the origin of each partition (see `Outline`_) plus its x and y,
since every partition is placed N. A name gives the level, the tile's column
and row and the kind, for example ``spare_quad_c03_r02_nand2_1`` (partition,
column 3, row 2, the first NAND2) and ``spare_top_c00_r04_flop_1``.

A change that takes a spare into use connects it in metal and needs the
block's timing, extraction and checks to be run again. Release 1.3 is such a
change: the map error flag takes ten spare cells of three top modules into use
(``spare_top_c02_r05``, ``spare_top_c02_r07`` and ``spare_top_c06_r09``; see
the specification, Functional ECO: map error flag). The hand-off of the
changed top (``make eco-checks``, in ``build/eco/handoff``) gives
``spares.tsv`` a last column ``used``, which is ``yes`` for those ten cells
and ``no`` for every other, and carries the partition's views unchanged from
release 1.2's hand-off.

What the block leaves to the chip
---------------------------------

Density fill
~~~~~~~~~~~~

The block's GDS holds no density fill on any layer. In the GDS of run R19
every fill layer of the kit's layer table, Metal1 to TopMetal2 among them,
holds no shape (generated, ``--section fill``). Within the rows, the gaps
between cells are filled with filler cells (sg13g2_fill_1 to sg13g2_fill_8).
The top's rows stop where its cells stop. A gap of more than 10 um between
cells in a row holds no row and no filler, and the gaps between the banks and
between the partitions hold no row at all. The side area, the ends of the
strips and the wider gaps in the logic therefore carry no Activ or poly of the
block (the Metal1 supply rails still run along the floorplan's rows). Sign-off
does not judge density for a block, and the block's density was not measured.
The chip's fill must therefore cover the whole area of the block, partitions
included, Activ and poly as well as metal, and bring every layer within the
kit's density rules. The block's timing and IR figures were extracted without
fill, so the chip's own extraction must include the fill's capacitance.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block's router used Metal2 to TopMetal1 over the whole area and kept no
tracks for the chip, so chip wires must keep off Metal1 to TopMetal1 over the
block. On TopMetal2 the pairs of straps leave gaps of 98 um, in which chip
wires can run east and west. The block was extracted with nothing above it,
so such wires and their coupling to the block's TopMetal1 wires below must
be extracted and timed at the chip. That was not done here.

Keep-outs at the edge
~~~~~~~~~~~~~~~~~~~~~

The block has no margin of its own on several layers. The nearest metal of
the block to each edge is:

=====  =========  ============  =======================
edge   layer      nearest (um)  what
=====  =========  ============  =======================
east   TopMetal2  0.00          VDD strap, VSS strap
east   TopMetal1  3.76          VDD ring
east   Metal1     29.76         VDD rail, VSS rail
east   Metal5     40.60         VDD strap
north  Metal5     0.42          signal wire centre line
north  Metal4     0.42          signal wire centre line
north  Metal3     0.42          signal wire centre line
north  Metal2     0.84          signal wire centre line
north  TopMetal1  1.68          signal wire centre line
north  TopMetal2  4.24          VDD ring
north  Metal1     30.02         VDD rail
south  Metal4     0.42          signal wire centre line
south  Metal2     0.84          signal wire centre line
south  Metal3     0.84          signal wire centre line
south  TopMetal1  4.24          VDD ring
south  TopMetal2  4.24          VDD ring
south  Metal5     11.34         signal wire centre line
south  Metal1     30.02         VSS rail
west   TopMetal2  0.00          VDD strap, VSS strap
west   TopMetal1  3.76          VDD ring
=====  =========  ============  =======================

Generated, ``--section edges``, from the routed DEF of run R19. Pins are left
out, and a shape is listed where it lies nearer the edge than the outermost
row (29.76 um on the west, 45.60 um on the east, 30.24 um on the south and
30.24 um on the north). A signal wire is given by its centre line, so its
metal lies up to half its width nearer the edge.

The chip must therefore hold each layer's spacing rule to the block's
boundary everywhere except where its own wire joins a pin or a tap. No chip
TopMetal2 shape may run along the east or west edge, where it would join the
ends of VDD and VSS straps. A chip TopMetal2 line that runs beside the
block's ring along the north or south edge for more than 50 um keeps 5.0 um
from it (rule TM2.bR), since the ring's lines are 8.5 um wide.

Open items and estimates
------------------------

Both levels are signed off (runs Q28 and R32), and ``signoff/pending`` is
empty. What the block's figures leave out or only estimate is listed here.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - item
     - state
     - reason
   * - DRC of the merged GDS
     - not run with the kit's whole deck
     - The top's DRC holds the partitions as black boxes, and the partition
       passed its own DRC (run Q17). R19's DRC ended in every part of the kit's
       decks. Its extra rules marked two minimum-area faults (M3.d) on Metal3
       at the south edge of ``u_quad1`` and ``u_quad3``, where the shapes
       continue inside the black box, and in the merged GDS each whole shape
       holds 0.1449 um² against the minimum of 0.144 um²
       (``make min-area-recheck``). Only the antenna rules ran on the whole
       merged GDS (0 markers in 31 rules, layer by layer, on R19).
   * - hand-off models
     - checked on two ports of each level at the slow and fast corners
     - Each model agreed with its routed database within 2.2 ps on those ports
       (R19 and Q17, limit 25 ps). Other ports, the typical models, periods,
       pulse widths and the clock-tree arcs were not compared. The models leave
       out the clock crossings' set_max_delay, which makes them tighter there.
       The top's layout and sign-off read the partition's hand-off models (run
       record Partition timing models at the top).
   * - spare cells
     - connected and checked, never used
     - No metal-only change was tried on a spare cell. The equivalence proofs
       leave the spare flops out, because with ``scan_en`` at 0 they reach only
       scan inputs and the scan outputs, which are not compared. Their scan
       path is covered by the scan flush alone.
   * - scan flush of the routed netlists
     - without delays
     - The flush of the routed netlists of R19 and Q17 passed on all 29 chains
       without cell or wire delays. Shift timing rests on static timing, which
       passes at sign-off and in flat timing.
   * - tap currents
     - static, at the average power of the peak workload, leakage at 125 C
     - No dynamic drop and no peak current were computed. Internal and
       switching power are those of the typical corner at 25 C, and only the
       leakage is taken at the rated junction, bounded for the typical process.
       A die of the fast process corner would leak 4.34 times that bound
       (117.38 mW in all on R32 and Q28), which was not solved on the grid. The
       three solutions differ by up to 15% at one tap (19.83 to 22.81 mA at the
       VSS tap at 640.74 um on the west edge).
   * - Metal1 rails of the merged grid
     - worst 16.12% of the LEF limit (OpenROAD), 11.59% (P&R solver), at 1.25
       times the currents (R32 and Q28)
     - The P&R solver has no rail node between two via stacks, so it leaves out
       the cells' own current along the rail, and OpenROAD's figure stands (run
       record Merged supply grid).
   * - fast corner
     - every fast-corner timing figure uses the SRAMs' fast views
     - The kit characterizes the SRAMs' fast views at -55 C, and the cells' at
       -40 C.
   * - cell Liberty revision
     - flat timing and sign-off read the flow platform's revision 0.1.3
     - The kit's revision 0.1.4 differs from it by up to 0.08 ns of hold on
       some paths of release 1.1's top (run R14), which was not measured again
       on R19. The top's worst hold slack in R19 is +0.065 ns, so a chip that
       times the block with revision 0.1.4 can see its hold near zero on such
       paths.
   * - crosstalk
     - bounded, not computed
     - No timer here computes crosstalk's delta delay. The top's late repair
       times the slow corner with the coupling capacitance at twice its value
       on the late side and once on the early side. Flat timing with the
       coupling at twice its value on the late side and none on the early side
       keeps +0.556 ns of setup (shift and capture, the reset's path into a
       partition) and +0.039 ns of hold at the fast corner (R19 and Q17, run
       record Flat timing across the hierarchy, Crosstalk bound). These figures
       are estimates.
   * - fill and chip wires over the block
     - not in the block's extraction
     - See `What the block leaves to the chip`_.
   * - shift power
     - not analysed
     - IR drop and current density were run on the peak functional workload
       alone.
   * - test patterns
     - none
     - No test patterns were generated and no fault coverage is known. The scan
       flush ran without delays.
   * - clock ratio
     - only ``ro_clk`` at 12.5 ns against ``clk`` at 8.70 ns simulated
     - Other ratios, and a stopped clock, were not simulated.
   * - reset pulse width
     - not timed
     - Short resets were simulated on the RTL and on the final netlist without
       delays only.
   * - ``mbist_mode`` ahead of ``mbist_start``
     - four cycles, one cycle and the same cycle simulated, the last two
       over a paused frame, at each of a READOUT's first 25 cycles and later
       in the frame
     - Other intervals over a paused frame were not simulated. The frame
       starts were run at 8 banks with ``ro_ready`` at 1, on the RTL.

Speed grade: 125 MHz
--------------------

The speed grade ``g125`` of release 1.4 is the compact block with the function
of release 1.3 and its core clock ``clk`` at 8.00 ns (125 MHz) in the
functional, capture and memory test modes. ``ro_clk`` stays at 12.5 ns and
scan shift at 40 ns. The outline, the pins and their places, the supply and
its ten taps and the partition placements are those of ``compact`` given
above. The partition is release 1.2's routed partition with its masks
unchanged. The top is a new layout on the compact floorplan, in which the map
error flag of T2 bit 30 is ordinary logic, so no spare cell is in use. How the
grade is derived and judged is given in Glockner-CEP specification, Speed
grade: 125 MHz.

``make VARIANT=g125 handoff`` builds the grade's views into
``build/g125/handoff``, with a ``MANIFEST`` of the same form as ``compact``'s.
The files and their names are those of the table at the top of these notes.
They differ from ``compact``'s as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - view
     - ``compact`` (``build/handoff``)
     - ``g125`` (``build/g125/handoff``)
   * - top: GDS, LEF, Liberty, netlists, SPEF
     - release 1.2's top (R19)
     - The grade's own top, a new mask set, with the partition merged into
       its GDS.
   * - partition: GDS, LEF, netlists, SPEF
     - release 1.2's partition (Q17)
     - The same masks and routed database, with the netlists and SPEF of
       the grade's partition sign-off.
   * - partition: Liberty models
     - written at 8.70 ns from the parasitics of Q17
     - Written again at 8.00 ns from the parasitics of the grade's partition
       sign-off. The grade's top is laid out and signed off on them.
   * - constraints of both levels, every mode at slow, typ and fast
     - ``clk`` at 8.70 ns, crossings and resets bounded at 8.0 ns
     - ``clk`` at 8.00 ns in func, capture and mbist and 40 ns in shift,
       crossings between ``clk`` and ``ro_clk`` bounded at 7.0 ns and the
       reset inputs at 7.9 ns, as the grade's sign-off runs read them.
   * - ``spares.tsv``
     - both levels, from their routed DEFs
     - The partition's 10 modules of 140 cells as in ``compact``, and the
       spare modules of the grade's top from its routed DEF. Every spare is
       free, so the table has no ``used`` column.

``make handoff-check`` holds each model to its routed database within 25 ps,
as for ``compact``. The grade's hand-off run, the largest difference of its
model check and the spare count of its top are
those of run R22: the largest difference of the model check is 0.7 ps, and
the top holds 644 spare cells in 46 modules, all free.

The port budgets of `Port budgets`_ count from the mean register clock
arrival as before. Those that follow the period change, and every other
budget stays, shift included.

==========================  =======  ===================  ===================
interface                   dir      ``compact`` (ns)     ``g125`` (ns)
==========================  =======  ===================  ===================
memory test                 in, out  4.35 (clk)           4.00 (clk)
scan, partition 0 to 3      in, out  4.35 (clk)           4.00 (clk)
scan, top clk chains        in, out  4.35 (clk)           4.00 (clk)
test controls               in       4.35 (clk)           4.00 (clk)
reset inputs                in       max delay 8.0        max delay 7.9
crossings clk and ro_clk             max delay 8.0        max delay 7.0
==========================  =======  ===================  ===================

The patch streams keep 3.9 ns and the host stream 4.3 ns outside the block,
so the block's own share of those paths is 4.10 ns and 3.70 ns of the
8.00 ns period. The readout stream keeps 5 ns and the ``ro_clk`` chain and
test controls 6.25 ns of ``ro_clk``. The crossings and the reset inputs have
no hold check. At the chip ``clk`` is declared at 8.00 ns, the two clocks
stay asynchronous, and the block's crossings keep their own bounds. Capture
is launch-on-capture at 8.00 ns, so the chip's clock controller gives its
launch and capture pulses 8.00 ns apart.

A memory test takes as many ``clk`` cycles as Glockner-CEP interface, Memory
test, gives, and at 8.00 ns that is 41.0 us. Scan shift stays at 40 ns on both clock ports.

The generated tables of these notes are those of ``compact``, from runs R19
and Q17, and were not generated for the grade. The grade's pins, outline and
taps are the same. Its top's ``clk`` registers have a mean insertion of
2.444 ns at the slow corner and 1.041 ns at the fast corner, and its port
registers lie within 0.238 ns (sign-off of run R22). Its scan chains use the
same ports, 13 chains at the top and four in each partition, stitched anew
by location in the top. The grade's testbench runs ``ro_clk`` at 12.5 ns against ``clk`` at 8.00 ns, and no other
ratio is simulated for the grade. The open items of `Open items and
estimates`_ apply to the grade too, and their figures are those of
``compact``.

Power-recovered variant
-----------------------

The variant ``lp`` of release 1.5 is the compact block with the function of
release 1.3 at the specification's clocks (``clk`` at 8.70 ns, ``ro_clk`` at
12.5 ns, shift at 40 ns), with both levels laid out again to draw less power.
The outline, the pins and their places, the supply and its ten taps and the
partition placements are those of ``compact`` given above. Both the partition
and the top are new mask sets. The map error flag of T2 bit 30 is ordinary
logic, so no spare cell is in use. How the variant is derived and judged is
given in Glockner-CEP specification, Power-recovered variant.

``make VARIANT=lp handoff`` builds the variant's views into
``build/lp/handoff``, with a ``MANIFEST`` of the same form as ``compact``'s.
The files and their names are those of the table at the top of these notes.
They differ from ``compact``'s as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - view
     - ``compact`` (``build/handoff``)
     - ``lp`` (``build/lp/handoff``)
   * - top: GDS, LEF, Liberty, netlists, SPEF
     - release 1.2's top (R19)
     - The variant's own top, with its partition merged into its GDS.
   * - partition: GDS, LEF, netlists, SPEF
     - release 1.2's partition (Q17)
     - The variant's own partition, from the sign-off of ``cep_quad-lp``.
   * - partition: Liberty models
     - written at 8.70 ns from the parasitics of Q17
     - Written at 8.70 ns from the parasitics of the variant's partition
       sign-off. The variant's top is laid out and signed off on them.
   * - constraints of both levels, every mode at slow, typ and fast
     - ``clk`` at 8.70 ns, crossings and resets bounded at 8.0 ns
     - The same periods and bounds. The partition's layout flow times
       ``rst_n`` 2.45 ns inside its bound, but sign-off and the hand-off
       keep the bound of 8.0 ns.
   * - ``spares.tsv``
     - both levels, from their routed DEFs
     - Both levels from the variant's routed DEFs, the spare modules placed
       as in ``compact``. Every spare is free, so the table has no ``used``
       column.

``make handoff-check`` holds each model to its routed database within 25 ps,
as for ``compact``. The largest difference of the variant's model check is
2.8 ps (16 figures), and ``spares.tsv`` lists 784 spare cells of both levels,
all free (run R24).

The port budgets of `Port budgets`_, the memory test and the resets hold for
``lp`` unchanged, because its periods and bounds are ``compact``'s. The scan
chains use the same ports, four in each partition and 13 at the top, and are
stitched anew by location. The clock trees are new at both levels, with
smaller cells than ``compact``'s. The budgets count from the mean register
clock arrival, which for the top's ``clk`` registers is 2.507 ns at the slow
corner and 1.048 ns at the fast corner, with sign-off's port skew at
0.363 ns (run R24).

The chip's supply budget should take the power that the block draws, not
sign-off's figure. Sign-off counts each bank SRAM at about half its access
energy (Glockner-CEP specification, SRAM power in sign-off's figure).

=============================================================  ==========
power at the peak workload                                     ``lp``
=============================================================  ==========
sign-off's figure, 25 C                                        101.68 mW
every SRAM at its table energy, 25 C                           119.49 mW
every SRAM at its table energy, leakage bounded at 125 C       121.70 mW
merged-grid drop at 1.25 x peak                                0.957%
worst via per square micron of cut at 1.25 x peak              61.24%
=============================================================  ==========

These figures are those of run R24. The worst via, a VSS Via4 at
(2676.6, 1504.3) um in OpenROAD's solution (35.63% in the router's), is over
the limit of 60%: the grid is ``compact``'s, sized for sign-off's count of
the SRAMs. The drop and current density of ``lp``
are solved with every SRAM at its table energy, whereas ``compact``'s
figures in `Supply`_ and `Open items and estimates`_ take sign-off's count
of the SRAMs. The generated tables of these notes are those of ``compact``,
from runs R19 and Q17, and were not generated for ``lp``. The other open
items apply to ``lp`` too.

Base outline
------------

The outline of release 1.1 stays buildable as the variant ``base``
(``make signoff VARIANT=base``, and ``-D variant=base`` for a sign-off run of
its own). It has two bank rows over four partitions of 699.84 x 517.86 um in
a die of 2,978.40 x 1,863.54 um, no spare cells, and the grid of release 1.1,
whose via arrays were sized for the limit read per cut. Its figures are those
of release 1.1, runs Q12 and R14 (commit a69cad5), and are kept in the run
records. Read per square micron of cut, its merged grid's worst Via1 to Via4
and TopVia1 would come to about 97% and 100% of the LEF limit. A
``make signoff VARIANT=base`` of commit 1785115 (runs Q16 and R18) ended in
SIGNOFF PASS at both levels with sign-off's figures held to release 1.1's
records. These notes describe the compact outline, its speed grade and its
power-recovered variant alone.
