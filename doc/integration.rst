Glockner-CEP integration notes
==============================

``cep_top`` is the whole centroiding event processor of the readout ASIC, a
hard block in IHP SG13G2 with a 115 MHz core clock. It takes the four patch
streams of the sensor's quadrants on its south edge and the host and readout
streams on its north edge. Inside it stand four placements of the hardened
partition ``cep_quad``, eight bank SRAMs and the top's own logic. Its
function is given in Glockner-CEP specification and what is seen at its
ports in Glockner-CEP interface. These notes give what the chip needs to
place the block, feed it, clock it, reset it and test it.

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
model check    ``lib/model_check.txt``                           slow and fast
=============  ================================================  ===============================

Every figure names the run that made it. Run R14 is the routed ``cep_top``
and its whole sign-off run, and run Q12 the routed ``cep_quad`` and its own.
Both come from one ``make signoff`` in a clean checkout of commit a69cad5,
which also ran flat timing across the hierarchy, the merged supply grid,
electromigration, the scan flush, the memory test on the final netlists and
the hand-off build on the same outputs. Both levels are signed off: Q12
ended in SIGNOFF PASS cep_quad (29 checks) and R14 in SIGNOFF PASS cep_top
(30 checks), and R14's DRC found no marker. The top was built and signed off
on the partition's hand-off models. The hand-off manifest names Q12 and R14
as the source runs.

The generated tables are printed by ``scripts/integration_tables.py``, which
reads the routed DEFs, the last sign-off outputs of the top, the outputs of
the merged grid and of the top's own grid, and the scan flush outputs in the
build folder. The tables below were printed from the build of runs R14 and
Q12. After a later run, ``python3 scripts/integration_tables.py --section
NAME`` prints the table named below each one again. The section ``fill``
reads the GDS and needs KLayout's Python module (``$PYTHON_EXE``).

Outline
-------

The block is a rectangle with its origin at the lower left corner of the
die. The core is inset by 34.56 um on the west, 29.76 um on the east and 30.24 um on
the north and south, and the supply rings lie in that margin.

========  ===================  ======  ===================  ================
level     die (um)             aspect  core (um)            core origin (um)
========  ===================  ======  ===================  ================
cep_top   2,978.40 x 1,863.54  1.60    2,914.08 x 1,803.06  34.56, 30.24
cep_quad  699.84 x 517.86      1.35    690.24 x 502.74      4.80, 7.56
========  ===================  ======  ===================  ================

=========  ===============  ===========
partition  origin (um)      orientation
=========  ===============  ===========
u_quad0    29.76, 60.48     N
u_quad1    769.44, 60.48    N
u_quad2    1,509.12, 60.48  N
u_quad3    2,248.80, 60.48  N
=========  ===============  ===========

Generated, ``--section outline``, from the routed DEFs of runs R14 and Q12.

The script measures the core over the placement rows. From run R11 on, the
top keeps a row only where cells stand, and its westmost row starts
34.56 um from the west edge, so the table gives a core 4.80 um narrower than
the floorplan's. The floorplan's core and its Metal1 rails still start
29.76 um from the west edge.

The partitions stand in a row along the south edge, each behind its own
patch stream, with the bank rows and the top's logic north of them
(Glockner-CEP specification, Floorplan). Each partition has 282 pins on its
south edge and 96 on its north edge, all on Metal4, and only the top's own
wiring reaches them.

The block holds metal on every layer from Metal1 to TopMetal2. Signals are
routed on Metal2 to TopMetal1, and the top's own signal wiring in run R14
holds 399.7 mm of Metal2, 638.6 mm of Metal3, 418.4 mm of Metal4, 607.1 mm of
Metal5 and 79.4 mm of TopMetal1. TopMetal2 carries only the supply.

Pins
----

All 1,245 signal pins are Metal4 rectangles of 0.20 x 0.72 um that touch the
die edge. Each patch stream and the four scan chains of its partition enter
on the south edge in front of that partition. The north edge holds the host
stream west of the centre, ``clk`` and ``rst_n`` at the centre, where the
clock trunk starts, the readout stream with its clock and reset east of
them, and the memory test, scan and test controls further east. The position
of every pin is in the LEF abstract.

=======================  ====  ====  ===  =====  ======  ====================  =================================================
interface                pins  in    out  edge   layer   x (um)                ports
=======================  ====  ====  ===  =====  ======  ====================  =================================================
patch stream 0           274   273   1    south  Metal4  98.40 to 709.92       ev0_patch, ev0_col, ev0_row, ev0_ready, ev0_valid
scan, partition 0        8     4     4    south  Metal4  121.44 to 699.36      scan_in, scan_out
patch stream 1           274   273   1    south  Metal4  838.08 to 1,449.60    ev1_patch, ev1_col, ev1_row, ev1_ready, ev1_valid
scan, partition 1        8     4     4    south  Metal4  861.12 to 1,439.04    scan_in, scan_out
patch stream 2           274   273   1    south  Metal4  1,577.76 to 2,189.28  ev2_patch, ev2_col, ev2_row, ev2_ready, ev2_valid
scan, partition 2        8     4     4    south  Metal4  1,600.80 to 2,178.72  scan_in, scan_out
patch stream 3           274   273   1    south  Metal4  2,317.44 to 2,928.96  ev3_patch, ev3_col, ev3_row, ev3_ready, ev3_valid
scan, partition 3        8     4     4    south  Metal4  2,340.48 to 2,918.40  scan_in, scan_out
host stream              35    34    1    north  Metal4  1,357.92 to 1,408.80  host_data, host_ready, host_last, host_valid
core clock and reset     2     2     0    north  Metal4  1,490.40 to 1,491.36  clk, rst_n
readout stream           35    1     34   north  Metal4  1,570.08 to 1,694.88  ro_data, ro_ready, ro_valid, ro_last
readout clock and reset  2     2     0    north  Metal4  1,584.48 to 1,644.96  ro_clk, ro_rst_n
memory test              15    2     13   north  Metal4  2,254.56 to 2,608.80  mbist_done, mbist_fail, mbist_mode, mbist_start
scan, top clk chains     24    12    12   north  Metal4  2,256.48 to 2,595.36  scan_out, scan_in
scan, ro_clk chain       2     1     1    north  Metal4  2,274.72 to 2,286.24  scan_in, scan_out
test controls            2     2     0    north  Metal4  2,287.20 to 2,352.48  scan_en, test_mode
all                      1245  1164  81
=======================  ====  ====  ===  =====  ======  ====================  =================================================

===========  =====  ========
port         edge   x (um)
===========  =====  ========
clk          north  1,490.40
rst_n        north  1,491.36
ro_clk       north  1,584.48
ro_rst_n     north  1,644.96
mbist_done   north  2,254.56
scan_en      north  2,287.20
mbist_mode   north  2,297.76
mbist_start  north  2,335.20
test_mode    north  2,352.48
===========  =====  ========

Generated, ``--section pins``, from the routed DEF of run R14. The top's pins
moved along the north edge against release 1.0 (run R12), because the top was
placed again on the partition's hand-off models.

Every signal port meets exactly one buffer inside the block, and sign-off's
electrical check found no port that meets logic without one (run R14). The
block is timed with every input driven by sg13g2_buf_2 and every output
loaded with 15 fF. A heavier load on an output slows the block's own path to
that port, which the chip must then time itself.

Supply
------

The block has one supply, VDD at 1.2 V, with its ground VSS. The SRAMs'
array supply is joined to VDD inside the block. The core ring lies in the
core margin with VDD outside and VSS inside it. The VDD ring is on TopMetal1
3.76 um from the east and west edges and on TopMetal2 4.24 um from the north
and south edges. TopMetal2 straps 10 um wide cross the die from the west edge
to the east edge, VSS and VDD in turn every 60 um (VSS at y = 70.24 um, VDD
at 130.24 um and so on), 15 of each net, and every strap ends flush with both
edges.

The chip feeds the block at ten of these strap ends, the taps. They are the
only feed points of the block's IR drop and current density analyses.

===  ====  ========  ==========  =========  =======================  =====================  ========================  =========================
net  edge  y (um)    width (um)  layer      merged, P&R solver (mA)  merged, OpenROAD (mA)  top alone, OpenROAD (mA)  1.25 x worst (% of limit)
===  ====  ========  ==========  =========  =======================  =====================  ========================  =========================
VDD  west  370.24    10.00       TopMetal2  28.07                    27.65                  29.89                     23.4
VDD  west  970.24    10.00       TopMetal2  13.08                    12.79                  12.36                     10.2
VDD  west  1,570.24  10.00       TopMetal2  9.26                     10.08                  9.92                      7.9
VDD  east  610.24    10.00       TopMetal2  23.07                    23.43                  22.12                     18.3
VDD  east  1,210.24  10.00       TopMetal2  13.96                    13.50                  13.16                     10.9
VSS  west  670.24    10.00       TopMetal2  21.84                    22.73                  20.03                     17.8
VSS  west  1,270.24  10.00       TopMetal2  13.64                    12.80                  12.39                     10.7
VSS  east  310.24    10.00       TopMetal2  28.10                    28.40                  32.14                     25.1
VSS  east  910.24    10.00       TopMetal2  14.00                    13.12                  12.69                     10.9
VSS  east  1,510.24  10.00       TopMetal2  9.86                     10.39                  10.20                     8.1
===  ====  ========  ==========  =========  =======================  =====================  ========================  =========================

Generated, ``--section taps``, from the merged grid and the top's own grid
of ``make merged-grid em-top`` on the outputs of sign-off runs R14 and Q12,
with each cell's leakage bounded at the rated 125 C junction (run records
Merged supply grid and Electromigration).

The y figure is the centre of the strap. The west edge is at x = 0 and the
east edge at x = 2,978.40 um. A tap's current is the sum of the currents in
the solver's resistors that leave its feed square, a square of the strap's
width at the edge. The currents are static, at the peak workload's power of
104.93 mW, which draws 87.44 mA from each rail at 1.2 V. That power is the
internal and switching power of sign-off's power runs (R14 and Q12, typical
corner of 1.20 V and 25 C, activity of the testbench run ``peak_workload``
over its busy stretch) with every cell's leakage replaced by its bound at
125 C and 1.20 V for the typical process (2.17 mW in all, against 0.02 mW at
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
0.875% of VDD and 0.856% of VSS on the merged grid (VDD from the P&R solver,
where OpenROAD gives 0.818%, and VSS from OpenROAD, where the P&R solver gives
0.849%), against the block's share of 1.6% at the peak workload's power
(Glockner-CEP specification, IR drop and electromigration). The merged grid's
report gives them at 1.25 times the power (1.094% and 1.070% at worst). The
top's own grid, which feeds each partition at its pins, gives 0.644% of VDD
and 0.639% of VSS (OpenROAD) and 0.867% and 0.845% (P&R solver), where
sign-off's IR check of the top gave 0.63% at 25 C (run R14). The taps were
held at exactly 1.2 V and 0 V, so the chip's drop up to the taps adds to these
figures.

The supply pins of the routed DEF hold every TopMetal2 strap with both of its
ends, not only the ten taps. A chip that also feeds other strap ends changes
each tap's share of the current, and that case was not analysed.

Clocks
------

======  ======  =======  ==========================  ====================================
clock   port    period   first cell behind the port  registers
======  ======  =======  ==========================  ====================================
clk     clk     8.70 ns  sg13g2_buf_16 (trunk root)  everything but the readout side
ro_clk  ro_clk  12.5 ns  sg13g2_buf_4                readout FIFO read side and ``ro_*``
======  ======  =======  ==========================  ====================================

The first cells are those of the netlist of run R14. In scan shift both ports
carry the tester's 40 ns clock. The uncertainties are those of Glockner-CEP
specification, Clocks and resets. No clock is generated or divided inside
the block.

The port budgets count from the mean clock arrival at the block's own
registers, not from the clock port. A chip register on a path to or from a
port of the block should therefore see its clock edge when the block's
registers do, at the clock port's edge plus the insertion delay below. A chip
register that sees it earlier loses hold margin at the block's inputs, and
one that sees it later loses setup margin.

======  ======  =========  =========  =======================  ==============  ==============
clock   corner  registers  mean (ns)  earliest to latest (ns)  port registers  port skew (ns)
======  ======  =========  =========  =======================  ==============  ==============
clk     slow    5762       2.340      2.142 to 2.595           127             0.218
ro_clk  slow    78         0.691      0.671 to 0.714           48              0.023
clk     fast    5762       0.992      0.913 to 1.144           127             0.117
ro_clk  fast    78         0.287      0.278 to 0.297           48              0.010
======  ======  =========  =========  =======================  ==============  ==============

Generated, ``--section clocks``, from the functional mode of sign-off run R14.

The mean is the insertion delay from the clock port, driven by sg13g2_buf_2
like every input, over every register of the top on that clock, each taken
midway between its early and late arrival with 5% OCV. The next column gives
the earliest and the latest register. Strictly, the budgets count from one
reference register, which sign-off picks nearest the mean. Its clock arrives
at 2.340 ns (slow) and 0.992 ns (fast) for ``clk``, and at 0.677 ns and
0.281 ns for ``ro_clk``.

The port registers are the top's own registers on port paths, and the port
skew is the largest distance of one of them from the mean, as sign-off's
clocks check measures it (at most 0.5 ns in the functional modes). The port
skew of ``clk`` was 0.155 ns in run R10, 0.175 ns in R12 and is 0.218 ns in
R14 at the slow corner (0.115, 0.127 and 0.117 ns at the fast one). The
top's clock tree was built again for each of these runs, and the cause of the
changes was not traced. The ``ro_clk`` tree of R14 reaches its registers
0.34 ns earlier at the slow corner than that of R12 (0.691 against 1.032 ns). The patch
streams end in the partitions' input registers, which these columns do not
count. Those paths are timed through the partition's timing view at sign-off
and through both netlists in flat timing across the hierarchy (run record of
that name, on R14 and Q12), which passes in every mode and corner.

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
     - At once, in the top and in every partition, without a clock edge.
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
     - A READOUT taken during the reset ends without a frame.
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
without delays (sign-off run R14, runs ``core_reset`` and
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

The mode pins below are held by case analysis, and each must stay at its
value through the mode.

==========  ====  =======  =====  =====
port        func  capture  mbist  shift
==========  ====  =======  =====  =====
mbist_mode  0     timed    1      timed
scan_en     0     0        0      1
test_mode   0     1        0      1
==========  ====  =======  =====  =====

Generated, ``--section budgets``, from the constraints as sign-off run R14
read them at the slow corner.

Capture keeps the functional budgets, although the tester holds the inputs
and masks the outputs. In run R14 the worst setup slack is +1.691 ns in the
functional, capture and memory test modes and +2.449 ns in shift, both at the
slow corner, and the worst hold slack +0.064 ns at the fast corner in every
mode. Against run R10 (+1.135 ns and +0.139 ns) setup gained 0.556 ns and
hold lost 0.075 ns. The top's hold repair keeps 0.1 ns in hand where R10 kept
0.2 ns, and the late repair aims at 0.02 ns on its own extraction, which
accounts for the lower hold slack. The worst setup path starts
at a host input (``host_valid``), where the hold repair adds delay, and the
gain was not traced further.

Scan
----

The block has 29 scan chains. Each partition holds four, and the top holds
thirteen of its own, of which chain 28 holds every ``ro_clk`` flop and the
others only ``clk`` flops. No chain changes clock. The chain trace found an
even number of inversions on every chain, so each passes its data
uninverted.

========  ======  =======  ==================  =====  ====================
chains    clock   level    flops               edge   x (um)
========  ======  =======  ==================  =====  ====================
0 to 3    clk     u_quad0  377, 377, 377, 375  south  121.44 to 699.36
4 to 7    clk     u_quad1  377, 377, 377, 375  south  861.12 to 1,439.04
8 to 11   clk     u_quad2  377, 377, 377, 375  south  1,600.80 to 2,178.72
12 to 15  clk     u_quad3  377, 377, 377, 375  south  2,340.48 to 2,918.40
16 to 26  clk     top      481 each            north  2,256.48 to 2,284.32
27        clk     top      471                 north  2,296.80 to 2,595.36
28        ro_clk  top      78                  north  2,274.72 to 2,286.24
========  ======  =======  ==================  =====  ====================

Generated, ``--section scan``, from the chain trace of the scan flush of the
routed databases of runs R14 and Q12 and the pins of R14.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 25 MHz
(40 ns) from the tester on both clock ports, with ``test_mode`` and
``scan_en`` at 1 and ``rst_n`` and ``ro_rst_n`` held at 1, because with the
synchronizers bypassed a reset would clear the flops at once. A full load of
the longest chain takes 481 shift cycles (19.24 us). The ``ro_clk`` chain is
shifted by ``ro_clk`` alone. With ``scan_en`` held at 1 the flops take only
their scan inputs, so no path crosses between the two clocks in shift, and
the two shift clocks need no relation to each other.

Sign-off times shift at 40 ns. The top's setup slack is +2.449 ns at the
slow corner and its hold slack +0.064 ns at the fast corner (run R14), and
the partition's +3.407 ns and +0.090 ns (run Q12). Capture is
launch-on-capture at the functional clocks with ``scan_en`` at 0, and the
launch and capture pulses come from the chip's clock controller. In capture
the paths between ``clk`` and ``ro_clk`` are timed only as asynchronous
crossings, so a pattern must not capture through them in a cycle that pulses
both clocks.

The scan flush ran in the simulator without delays on the routed netlists of
runs R14 and Q12, clock trees, hold buffers and the late repair's buffers
included (``make scan-sim SCAN_STAGE=6_final``, a step of ``make signoff``). It shifted a marked stream through every chain at
40 ns, the ``clk`` chains first (977 shift cycles) and then the ``ro_clk``
chain (171 cycles), one clock at a time, and passed on all 29 chains.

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
   in progress pauses. The testbench waits four cycles before the start.
#. Raise ``mbist_start``. Only its rising edge counts, and its level after
   that starts nothing.
#. ``mbist_done`` rises 5,128 ``clk`` cycles after the start, 44.6 us at
   8.70 ns, of which 5,120 are the ten March C- operations on each of the 512
   words. ``mbist_done`` and ``mbist_fail`` then hold until ``mbist_mode``
   falls or the next start.
#. Lower ``mbist_mode``. The test destroys the maps and the counts, so the
   maps are loaded again and CLEAR is sent before START.

A core reset ends a test in progress and clears both outputs. The cycle count
is the testbench's figure, the same on the RTL and on the final netlists of
both levels (sign-off runs R14 and Q12, bench and gate-level simulation of the
run ``mbist``). ``make mbist-gate`` ran the memory test on the final netlists
of R14 and Q12, those of the top after its late repair, and saw each SRAM's
fail bit, and only that bit, rise when a fault was forced into that SRAM's
model (Memory BIST on the final netlists). Sign-off times the memory test
mode at speed.

What the block leaves to the chip
---------------------------------

Density fill
~~~~~~~~~~~~

The block's GDS holds no density fill on any layer. In the GDS of run R12
every fill layer of the kit's layer table, Metal1 to TopMetal2 among them,
holds no shape (generated, ``--section fill``). Within the rows, the gaps
between cells are filled with filler cells (sg13g2_fill_1 to sg13g2_fill_8).
From run R11 on, the top's rows stop where its cells stop: a gap of more than
10 um between cells in a row holds no row and no filler, so the north band,
the ends of the bank band and the wider gaps in the logic carry no Activ or
poly of the block at all (the Metal1 supply rails still run there).
Sign-off does not judge density for a block, and the block's density was not
measured. The chip's fill must therefore cover the whole area of the block,
partitions included, Activ and poly as well as metal, and bring every layer
within the kit's density rules. The block's timing and IR figures were
extracted without fill, so the chip's own extraction must include the fill's
capacitance.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block's router used Metal2 to TopMetal1 over the whole area and kept no
tracks for the chip, so chip wires must keep off Metal1 to TopMetal1 over the
block. On TopMetal2 the straps leave gaps of 50 um, in which chip wires can
run east and west. The block was extracted with nothing above it, so such
wires and their coupling to the block's TopMetal1 wires below must be
extracted and timed at the chip. That was not done here.

Keep-outs at the edge
~~~~~~~~~~~~~~~~~~~~~

The block has no margin of its own on several layers. The nearest metal of
the block to each edge is:

=====  =========  ============  =======================
edge   layer      nearest (um)  what
=====  =========  ============  =======================
east   TopMetal2  0.00          VDD strap, VSS strap
east   TopMetal1  3.76          VDD ring
east   Metal5     7.68          signal wire centre line
east   Metal4     7.68          signal wire centre line
east   Metal3     11.52         signal wire centre line
east   Metal2     28.32         signal wire centre line
north  Metal5     0.42          signal wire centre line
north  Metal3     0.42          signal wire centre line
north  Metal4     0.42          signal wire centre line
north  Metal2     0.84          signal wire centre line
north  TopMetal1  1.68          signal wire centre line
north  TopMetal2  4.24          VDD ring
north  Metal1     30.02         VDD rail
south  Metal4     0.42          signal wire centre line
south  Metal2     0.84          signal wire centre line
south  Metal3     0.84          signal wire centre line
south  TopMetal1  4.24          VDD ring
south  TopMetal2  4.24          VDD ring
south  Metal5     29.40         signal wire centre line
south  Metal1     30.02         VSS rail
west   TopMetal2  0.00          VDD strap, VSS strap
west   TopMetal1  3.76          VDD ring
west   Metal1     29.76         VDD rail, VSS rail
=====  =========  ============  =======================

Generated, ``--section edges``, from the routed DEF of run R14. Pins are left
out, and a shape is listed where it lies nearer the edge than the outermost
row (34.56 um on the west, 29.76 um on the east and 30.24 um on the north and
south). A signal wire is given by its centre line, so its metal lies up to
half its width nearer the edge. Against run R12 the nearest signal wires at
the east edge moved by up to 1.9 um (Metal4 and Metal5 from 9.60 to
7.68 um), because the top was placed and routed again.

The chip must therefore hold each layer's spacing rule to the block's
boundary everywhere except where its own wire joins a pin or a tap. No chip
TopMetal2 shape may run along the east or west edge, where it would join the
ends of VDD and VSS straps in turn.

Open items and estimates
------------------------

Both levels are signed off (runs Q12 and R14), and ``signoff/pending`` is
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
       passed its own DRC (run Q12). R14's DRC ended in every part of the
       kit's decks with no marker. Only the antenna rules ran on the merged
       GDS (0 markers in 31 rules, layer by layer, on R14).
   * - hand-off models
     - checked on two ports of each level at the slow and fast corners
     - Each model agreed with its routed database within 1.3 ps on those
       ports (R14 and Q12, limit 25 ps). Other ports, the typical models,
       periods, pulse widths and the clock-tree arcs were not compared. The
       models leave out the clock crossings' set_max_delay, which makes them
       tighter there. The top's layout and sign-off read the partition's
       hand-off models (run record Partition timing models at the top).
   * - scan flush of the routed netlists
     - without delays
     - The flush of the routed netlists of R14 and Q12 passed on all 29
       chains without cell or wire delays. Shift timing rests on static
       timing, which passes at sign-off and in flat timing.
   * - tap currents
     - static, at the average power of the peak workload, leakage at 125 C
     - No dynamic drop and no peak current were computed. Internal and
       switching power are those of the typical corner at 25 C, and only the
       leakage is taken at the rated junction, bounded for the typical
       process. A die of the fast process corner would leak 4.34 times that
       bound (112.18 mW in all on R14 and Q12; on release 1.0's outputs,
       112.42 mW gave 1.154% drop and 23.47% current density at 1.25 times in
       a merged grid run of its own). The three solutions differ by up to 14%
       at one tap (28.10 to 32.14 mA at the VSS tap at 310.24 um).
   * - Metal1 rails of the merged grid
     - worst 15.70% of the LEF limit (OpenROAD), 12.36% (P&R solver), at
       1.25 times the currents
     - The P&R solver has no rail node between two via stacks, so it leaves
       out the cells' own current along the rail, and OpenROAD's figure
       stands (run record Merged supply grid).
   * - via current density
     - read per cut, as sign-off's notes read the LEF
     - Read per square micron of cut, as the LEF language defines it, the
       merged grid's worst Via1 to Via4 (3.51%) and TopVia1 (17.61%) would
       come to about 97% and 100% of the limit, over the 60% bar. These two
       are the merged grid's figures at 125 C times 27.7 and 5.67 (cuts of
       0.19 and 0.42 um square), not a run of their own.
   * - fast corner
     - every fast-corner timing figure uses the SRAMs' fast views
     - The kit characterizes the SRAMs' fast views at -55 C, and the
       cells' at -40 C.
   * - cell Liberty revision
     - flat timing and sign-off read the flow platform's revision 0.1.3
     - The kit's revision 0.1.4 differs from it by up to 0.08 ns of hold on
       some top paths, and the top's worst hold slack in R14 is +0.064 ns.
       A chip that times the block with revision 0.1.4 can therefore see
       its hold near zero on those paths.
   * - crosstalk
     - bounded, not computed
     - No timer here computes crosstalk's delta delay. Flat timing with the
       coupling capacitance at twice its value on the late side and none on
       the early side keeps +0.884 ns of setup (shift, the reset's path into
       a partition) and +0.058 ns of hold at the fast corner (R14 and Q12,
       run record Flat timing across the hierarchy, Crosstalk bound). These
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
     - No test patterns were generated and no fault coverage is known. The
       scan flush ran without delays.
   * - clock ratio
     - only ``ro_clk`` at 12.5 ns against ``clk`` at 8.70 ns simulated
     - Other ratios, and a stopped clock, were not simulated.
   * - reset pulse width
     - not timed
     - Short resets were simulated on the RTL and on the final netlist
       without delays only.
   * - ``mbist_mode`` ahead of ``mbist_start``
     - four cycles before ``mbist_start`` simulated
     - A shorter interval was not simulated.
