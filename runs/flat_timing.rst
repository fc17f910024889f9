Flat timing across the hierarchy
================================

``cep_top`` holds four placements of the hardened partition ``cep_quad``
(``u_quad0`` to ``u_quad3``). Sign-off times each level on its own and times
the top through the partition's Liberty view, so no sign-off run sees a path
that starts in the top and ends in a partition's registers, or the reverse,
with both clock trees and both layouts as built. Flat timing reads the final
netlist of each level with its own extracted parasitics and times the whole
chip in one session.

Method
------

``scripts/flat_timing.tcl`` runs one session for each mode and corner:

#. The cell and SRAM Liberty of the corner that sign-off reads are read in
   place: the standard cells from the layout flow's platform (revision 0.1.3,
   which the layout flow reads too) and the SRAMs from the kit. The
   partition's own Liberty view is never read.
#. The partition's final netlist and the top's are read and the top is
   linked, so each ``u_quad`` instance is the partition's real netlist. A
   session stops if an instance holds no cells, because a black-box stub in a
   later netlist would replace the real one unnoticed.
#. The partition's SPEF is read once for each instance with ``read_spef
   -path``, and the top's SPEF for the top.
#. ``constraints/cep_top.sdc`` is sourced with ``::SIGNOFF_MODE`` set to the
   mode and ``::clock_tree_built`` set to 1, so the port budgets count from
   the mean clock arrival as they do at sign-off (0 for the placed trial,
   which has no tree). Every clock is propagated. The top's SPEF is then read
   again, because the SDC sets the output loads after the first reading.
#. Annotation is counted. A driver without a load (an unused SRAM output or a
   spare tie cell) has no net to extract and is counted apart.
#. Setup (slow corner) or hold (both corners) is reported: worst slack and
   TNS over the whole chip, the worst paths through any pin of a partition's
   edge, and the worst register-to-register paths through such a pin.

One corner is loaded in each session. The corners are those of sign-off:

==================  ======================  =======================  ==============  ============
corner              cells                   SRAMs                    parasitics      checks
==================  ======================  =======================  ==============  ============
slow                ``slow_1p08V_125C``     ``slow_1p08V_125C``      max RC          setup, hold
fast                ``fast_1p32V_m40C``     ``fast_1p32V_m55C``      min RC          hold
==================  ======================  =======================  ==============  ============

The SRAMs' fast view is characterized at -55 C, the cells' at -40 C. The modes
are func, shift, capture and mbist, which gives twelve rows.

Running
-------

``tools/flat.mk`` holds the targets. The final run copies each level's
``layout/final.v`` and ``parasitics/<corner>.spef`` from the level's sign-off
folder into ``build/flat/inputs`` (with their SHA-256 sums in
``copied.txt``), because every sign-off run empties its folder.

======================================  ===============================================================
command                                 top netlist and parasitics
======================================  ===============================================================
``make flat-timing``                    the top's sign-off outputs; reports in ``build/flat``
``make flat-timing FLAT_TRIAL=routed``  the layout flow's final netlist and its own single extraction,
                                        for both corners; reports in ``build/flat/trial_routed``
``make flat-timing FLAT_TRIAL=placed``  the netlist of the placed database, no clock tree and no
                                        parasitics; reports in ``build/flat/trial_placed``
======================================  ===============================================================

The partition always comes from its sign-off outputs. Each session writes
``<mode>_<corner>.rpt`` and the target writes ``summary.txt``. Sessions use one
thread each (``FLAT_THREADS``), so ``make -j 4 flat-timing`` runs four side by
side. The twelve sessions of the routed trial took 20 s that way. A session
that stops or passes ``FLAT_TIMEOUT`` (1,800 s) leaves its log as
``<mode>_<corner>.rpt.log`` and no report.

The target fails on any of the following:

* a missing input file, or a session that stops or runs out of time,
* a report without its last line, or a figure that is missing or not a
  number (worst slack, TNS, the worst path across an edge and the worst
  register-to-register path across an edge, for each check),
* a negative slack in any of these,
* a loaded driver without parasitics, or a partly annotated driver.

Results
-------

Final run
~~~~~~~~~

``make flat-timing`` in the stage ``flat-timing`` of the final
``make signoff`` (commit 7b6c73d), on the outputs of the top's whole sign-off
run R12 and the partition's run Q11 (``build/flat/summary.txt``). The
sessions read the flow platform's cell Liberty (revision 0.1.3), as sign-off
does. Every loaded driver was annotated, none only in part.

=======  ======  =====  ==========  =========  ============  ============  ======
mode     corner  check  WNS (ns)    TNS (ns)   edge (ns)     reg (ns)      result
=======  ======  =====  ==========  =========  ============  ============  ======
func     slow    setup  +1.683      0          +2.103        +2.974        pass
func     slow    hold   +0.209      0          +0.346        +0.662        pass
func     fast    hold   +0.080      0          +0.092        +0.204        pass
shift    slow    setup  +1.609      0          +1.609        +34.274       pass
shift    slow    hold   +0.209      0          +0.346        +0.662        pass
shift    fast    hold   +0.080      0          +0.092        +0.204        pass
capture  slow    setup  +1.609      0          +1.609        +2.974        pass
capture  slow    hold   +0.209      0          +0.346        +0.662        pass
capture  fast    hold   +0.080      0          +0.092        +0.204        pass
mbist    slow    setup  +1.683      0          +2.103        +2.974        pass
mbist    slow    hold   +0.209      0          +0.346        +0.662        pass
mbist    fast    hold   +0.080      0          +0.092        +0.204        pass
=======  ======  =====  ==========  =========  ============  ============  ======

The target ended with ``flat timing: pass`` after 20 s on four jobs. The
worst paths: setup from ``host_valid`` to ``u_host.entry_addr[1]`` (func,
+1.683 ns) and from ``rst_n`` to ``u_quad3/u_input.skid_word[139]`` (recovery
in shift and capture, +1.609 ns); fast hold on a scan hop of the top,
``u_accum.g_source[0].u_source.place_entry[1]`` to the scan input of
``u_accum.g_source[1].u_source.bin_valid`` (+0.080 ns, which sign-off gives
as +0.0795 ns); slow hold from bank 3's write data register
(``w_data[13]``) into its SRAM (+0.209 ns). Across a partition's edge the
worst are ``ev3_patch[246]`` into ``u_quad3`` (fast hold, +0.092 ns) and
``u_quad0/u_position.pos_y[10]`` into source 0 of the top (fast hold between
registers, +0.204 ns).

Against the record's previous final run (R10 and Q9, read with revision
0.1.4) setup rose from +1.027 to +1.683 ns (func) and from +0.829 to
+1.609 ns (shift and capture), slow hold fell from +0.298 to +0.209 ns and
fast hold rose from +0.062 to +0.080 ns. Part of the change is the cell
views (see `Cell views`_, +1.193 and +0.877 ns of setup on R10 with revision
0.1.3), and the rest is the top's new layout, whose hold repair keeps 0.1 ns
in hand where R10 kept 0.2 ns. The ``rst_n`` path into ``u_quad3`` was not
compared with R10's path by path.

Release 1.1
~~~~~~~~~~~

The flat-timing stage of release 1.1's ``make signoff`` (runs Q12 and R14,
commit a69cad5) ran flat timing and the crosstalk bound in 60 s. Flat timing
passes in every mode: setup +1.756 ns in func and mbist and +1.159 ns in shift
and capture (``rst_n`` into a partition), hold +0.237 ns at the slow corner
and +0.064 ns at the fast one, with every driver annotated. Under the
crosstalk bound (section Crosstalk bound) setup keeps +1.536 ns and +0.884 ns,
and hold +0.195 ns and +0.058 ns. The bound's worst hold path at the fast
corner is a scan hop between two banks' queue registers (+0.071 ns at
factor 1).

Cell views
~~~~~~~~~~

Up to run R10 the sessions read the kit's ``sg13g2_stdcell`` Liberty in place
(revision 0.1.4), while the layout flow and sign-off read the flow platform's
copy (revision 0.1.3). The targets now read the platform's copy. Both sessions
below ran on the same inputs, the sign-off outputs of R10 and Q9:

=============================================  ===============  ===============  ==========
figure                                         revision 0.1.4   revision 0.1.3   sign-off
=============================================  ===============  ===============  ==========
fast hold, worst path                          +0.062 (top)     +0.091 (u_quad)  +0.090 Q9
fast hold, ``scan_in[28]`` to ``ro_data[18]``  +0.114           +0.139           +0.139 R10
fast hold across a partition edge              +0.113           +0.154
slow hold, worst path                          +0.298           +0.329
slow setup, func and mbist                     +1.027           +1.193           +1.135 R10
slow setup, shift and capture                  +0.829           +0.877
=============================================  ===============  ===============  ==========

On the same views the top's worst sign-off hold path gives the sign-off figure
to the picosecond, and the worst path of the chip is the partition's own map
write into its SRAM (``sram_write_data[31]``), which the partition's sign-off
gives as +0.090 ns. The 0.2 ns hold margin that the top had kept since R10 for
the gap between the revisions was then set back to 0.1 ns, from the loss
between the repair at global route and sign-off in R10 (0.200 to 0.139 ns).

Earlier final runs
~~~~~~~~~~~~~~~~~~

On run R9 with Q8 three host inputs missed fast hold in every mode
(``host_data[28]`` to ``u_host.readout_request``, -0.025 ns, TNS
-0.060 ns). The top's own sign-off met hold on these ports: the flat session
takes the port budgets' reference from every ``clk`` register, the
partitions' included, and the partitions' registers are clocked earlier
than the top's, which moved the reference 0.084 ns earlier. The routed trial
of the next layout also showed the scan inputs within 3 ps of a miss, having
lost up to 0.16 ns of hold between global and detailed routing. The layout
mode of the top's constraints now repairs the host inputs against a minimum
input delay of -0.15 ns and the test inputs against -0.35 ns (sign-off's
modes keep 0, and the reason is written in the constraints).

On the layout that followed (its sign-off run was stopped in drc), three
scan hops of the top missed fast hold by up to 6 ps, the worst
``start_last`` to ``bist_write`` at -0.006 ns, which the top's sign-off had
met with +0.074 ns. The two sessions differ in the cell Liberty: flat timing
reads the kit's ``sg13g2_stdcell`` library in place (revision 0.1.4, whose
pin capacitances are ranges, so the late clock path sees the upper end),
while the layout flow and sign-off read the flow platform's copy (revision
0.1.3, single values). On that path the capture clock's nets were 16 to 19%
more heavily loaded, and the capture clock arrived 0.065 ns later. A session
of the top alone on the partition's Liberty view, with either timer, gave
the same -0.006 ns, so the hierarchy played no part. The top's hold repair
now keeps 0.2 ns in hand in place of 0.1 ns, which R10 passes above.

The trials below came before the top's sign-off run.

Routed trial
~~~~~~~~~~~~

The top is run T7 of the top-level clock tree and routing runs, timed from the
layout flow's final netlist and its own extraction. These figures are a trial:
that extraction is not sign-off's, and one set serves both corners in place of
max and min RC.

=======  ======  =====  ========  ==========  =========  =============  ==============
mode     corner  check  WNS (ns)  TNS (ns)    edge (ns)  register to    result
                                                         register (ns)
=======  ======  =====  ========  ==========  =========  =============  ==============
func     slow    setup  +1.197    0           +2.342     +3.463         pass
func     slow    hold   +0.100    0           +0.157     +0.640         pass
func     fast    hold   +0.013    0           +0.067     +0.172         pass
shift    slow    setup  -17.900   -118,550.1  -17.900    +34.763        negative slack
shift    slow    hold   +0.100    0           +0.157     +0.640         pass
shift    fast    hold   +0.013    0           +0.067     +0.172         pass
capture  slow    setup  +1.197    0           +1.515     +3.463         pass
capture  slow    hold   +0.100    0           +0.157     +0.640         pass
capture  fast    hold   +0.013    0           +0.067     +0.172         pass
mbist    slow    setup  +1.197    0           +2.342     +3.463         pass
mbist    slow    hold   +0.100    0           +0.157     +0.640         pass
mbist    fast    hold   +0.013    0           +0.067     +0.172         pass
=======  ======  =====  ========  ==========  =========  =============  ==============

Every loaded driver was annotated and none only in part. 285 drivers have no
load: the unused B_DOUT pins of the eight bank SRAMs (256), 13 tie cells in the
top and 4 in each partition.

The worst paths that cross a partition's edge:

==============  ========  ==========================================  ================================================
mode, check     slack     start                                       end
==============  ========  ==========================================  ================================================
func setup      +2.342    ``ev0_valid`` (port)                        ``u_quad0/u_input.u_main_gate.u_cell``
func setup      +3.463    ``u_mbist_ctrl.memory_test``                ``u_quad3/memory_test``
capture setup   +1.515    ``rst_n`` (port, recovery)                  ``u_quad3/u_input.skid_word[139]``
func hold slow  +0.157    ``ev1_patch[81]`` (port)                    ``u_quad1/u_input.skid_word[81]``
func hold slow  +0.640    ``u_quad0/u_position.pos_y[19]``            ``u_accum.g_source[0].u_source.skid_word[28]``
func hold fast  +0.067    ``ev1_patch[246]`` (port)                   ``u_quad1/u_input.skid_word[246]``
func hold fast  +0.172    ``u_quad2/u_mbist.done``                    ``u_mbist_ctrl.done_q[2]``
shift setup     -17.900   ``scan_en`` (port, against ``ro_clk``)      ``u_quad0/u_mbist.data``
==============  ========  ==========================================  ================================================

The worst paths that stay in one level are in the top: ``host_data[30]`` to
``u_host.run`` (setup, +1.197 ns), the bank BIST data register to its SRAM
(slow hold, +0.100 ns, the repair margin) and ``host_data[0]`` to
``u_host.map_data[0]`` (fast hold, +0.013 ns). In the register paths above,
the partitions' registers are clocked at 1.99 to 2.04 ns and the top's at 2.24
to 2.41 ns (slow corner), inside the spread of the top's registers that run T7
gives (2.03 to 2.47 ns).

Shift mode
~~~~~~~~~~

In shift mode 12,238 scan-enable pins (SCE) of ``clk`` registers and clock
gates fail setup: 6,134 in the top (worst -11.34 ns) and 6,104 in the
partitions (worst -17.90 ns). These counts come from a listing of every
failing path from ``scan_en`` in a session of the routed trial in shift mode,
run beside the target. The
worst path, from the shift report:

.. code-block:: text

   Startpoint: scan_en (input port clocked by ro_clk)
   Endpoint: u_quad0/u_mbist.data$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
   ...
                              10.000   11.068 ^ input external delay
        1    0.007    0.040    0.000   11.068 ^ scan_en (in)
   ...
                      0.601    0.002   17.325 ^ u_quad0/input429/A (sg13g2_buf_1)
   ...
                      0.357    0.005   25.467 ^ u_quad0/u_mbist.data$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
                                       25.467   data arrival time

                               8.000    8.000   max_delay
                              -0.433    7.567   library setup time
   ...
                                     -17.900   slack (VIOLATED)

The cause lies in the top's constraints. In shift mode ``scan_en`` carries a
second input delay against ``ro_clk`` of a quarter of 40 ns (10 ns), so that
the ``ro_clk`` registers see it. From that delay, every ``clk`` register is a
crossing from ``ro_clk`` to ``clk`` and falls under the 8 ns bound of the
crossings, which the input delay alone exceeds. Sign-off of the top in shift
mode should see the top's 6,134 endpoints as well, since they are the top's
own registers. Against ``clk`` the worst path from ``scan_en`` meets with
+14.58 ns. The constraints need the ``ro_clk`` reference of ``scan_en`` kept
off the ``clk`` registers (for example a false path from ``ro_clk`` through
``scan_en`` to ``clk``, with its written reason that the ``clk`` reference
already times these paths).
A false path through ``scan_en`` between the clocks cleared that trial
(shift setup +1.515 ns), but it left the crossings unbounded, which the
top's sign-off rejects (constrained, shift mode). The constraints instead
hold ``scan_en`` at 1 in shift, as the tester does through the whole shift,
so no path crosses between the two 40 ns clocks through it. The path is
also long: ``scan_en`` reaches the partition's pin 6.3 ns after the port through
17 buffers and inverters and needs 8.1 ns more inside. The layout flow leaves
that setup unrepaired because the pin is static at the functional clocks.

Placed trial
~~~~~~~~~~~~

The top was also timed from its placed database with no parasitics, to
develop the script. Every row fails, as expected: 23,541 loaded drivers have
no parasitics and 366 (the nets to the partitions' pins) have them only in
part, and ``clk`` reaches 1,568 pins unbuffered (16.8 ns slew). Setup WNS was
-11.466 ns and hold WNS -20.114 ns (slow) and -8.671 ns (fast). These figures
say nothing about the design.

Failing on bad inputs
---------------------

Each case was run in func mode at the slow corner, on the routed trial but for
the third, into ``build/flat/bad``, where ``README.txt`` gives the commands.

==========================================================  ==========================================  ====
input                                                       result                                      exit
==========================================================  ==========================================  ====
clock period cut from 8.70 to 6.00 ns in a copy of the SDC  setup WNS -1.503 ns, negative slack         2
a top SPEF that does not exist                              no rule to make the missing file            2
the top's sign-off outputs, absent (no ``FLAT_TRIAL``)      the top's ``final.v`` is missing            2
the partition SPEF without its first 100 nets               400 partly annotated drivers                2
a report cut off after the first hold figure                unparsed                                    2
the func fast report under the func slow name               unparsed                                    2
==========================================================  ==========================================  ====

Not run and open
----------------

* The routed trial T7's top was placed and routed on the partition's views of
  an earlier build than Q8, so its wires end where the older pins lay.
* The trial's top SPEF is one extraction for both corners, and couplings are
  grounded in both levels, so crosstalk is not modelled.
* The top's SPEF names about 1,600 antenna diodes that the top's netlist
  leaves out. Their pin capacitance (about 0.05 fF each) is lost, and the
  session warns of each missing pin.
* In the flat session the port budgets' reference register is picked among all
  ``clk`` registers, the partitions' included; the top's sign-off picks it
  among the top's registers. The difference moved the reference 0.084 ns in
  run R9 (see `Earlier final runs`_); the top's repair now allows for it at
  its own inputs.
* Flat timing and sign-off read the flow platform's Liberty revision 0.1.3.
  The kit's revision 0.1.4 differs from it by up to 0.08 ns of hold on some
  top paths (see `Earlier final runs`_), and no step reads it.
* The typical corner, setup at the fast corner, pulse width, and the slew,
  capacitance and fanout limits were not run in the flat session. Sign-off
  checks the last three at each level.
* The figures were compared with a second timer only on the one path above.

Crosstalk bound
---------------

Sign-off's SPEF files hold the coupling capacitance between nets, 26% of the
wire capacitance in the partition's file and 24% in the top's. The timer
grounds every coupling capacitance at its face value and computes no delta
delay, so the sessions above time each net as if its neighbours were quiet.
``make flat-crosstalk`` bounds the effect by scaling the coupling capacitance
in the same flat sessions.

Method
~~~~~~

Each session of flat timing is run again with ``FLAT_COUPLING="2 0"``. After
the SDC, every SPEF file (the partition's once for each ``u_quad`` instance,
and the top's) is read twice more with ``read_spef
-coupling_reduction_factor``: at 2 with ``-max`` and at 0 with ``-min``. Setup
then sees the launch clock and the data path with their coupling doubled and
the capture clock with none. Hold sees the reverse. Clock reconvergence
pessimism removal takes the difference off the shared part of the clock path,
as it does for the derates.

A victim whose neighbour switches the other way in the same window sees its
coupling capacitance twice (Miller factor 2), and one whose neighbour
switches with it sees none (factor 0), when both have comparable slews. The
late side at 2 therefore bounds the slow-down and the early side at 0 bounds
the speed-up. Factor 0 on every file would also speed up the capture clock,
which relaxes hold, so the split is the stricter bound for hold. For setup it
keeps the launch clock and data at 2 and is stricter than 2 on every file by
the capture clock alone.

The SDC is read on the sign-off parasitics first, because it picks the
register nearest the mean clock arrival for the port budgets when it is read.
In a first version that read the files at 2 or 0 on both sides before the
SDC, the func setup figure at factor 1 read +1.690 or +1.679 ns in place of
+1.683 ns, because the SDC had picked its reference under those factors.

The bound has limits that must be kept in mind:

* Factors 0 and 2 hold only for aggressors whose slews are comparable with
  the victim's. An aggressor with a much faster slew can push the effective
  factor above 2, or below 0, so on such a net the bound is not a bound.
* Every aggressor is counted as switching in the worst direction inside the
  victim's window, without timing windows or logic correlation. This is
  pessimistic wherever neighbours cannot switch together.
* The grounded capacitance changes the load, and so the delay and slew, but
  not the waveform. Glitches on quiet nets are not checked at all.
* Couplings between the levels are in neither file. The partition's
  abstract blocks Metal1 to TopMetal1 over its whole area, so the top's
  extraction sees no partition wire and the partition's sees no top wire.
  Couplings across a partition's edge, and to the wiring inside the SRAMs,
  are missing.
* For setup, launch and capture are different clock edges, and the
  neighbours of the shared clock path can switch differently on each. The
  reconvergence credit for the coupling on that shared path is then
  optimistic. On the worst paths below the credit moved by 0.6 ps at most.

Running
~~~~~~~

``tools/flat.mk`` holds the target. It uses the inputs that ``make
flat-timing`` copies into ``FLAT_DIR``, writes one report for each mode and
corner into ``FLAT_DIR/crosstalk`` and checks them with
``scripts/check_crosstalk.py``, which writes ``summary.txt``. For every check
a report gives the worst slack under the bound, the ten worst endpoints with
their start points, and the full report of the worst path. The files are then
read again at factor 1 and the same paths are timed again, so that the cost
of the bound is known path by path and split into launch clock, data path,
capture clock, reconvergence credit and the endpoint's setup or hold time.

====================================================  ================================================
variable                                              use
====================================================  ================================================
``FLAT_CROSSTALK_COUPLING`` (``2 0``)                 late and early factors
``FLAT_CROSSTALK_SCOPE`` (``flat``)                   ``partition`` times the partition alone on its
                                                      own SPEF and SDC, ``top`` the top with the
                                                      partitions as their hand-off timing models
``FLAT_CROSSTALK_DIR``                                reports and summary
====================================================  ================================================

The target fails on any of the following:

* a session that stops, or a missing input file,
* a report that is missing, cut off before its end, under another mode's or
  corner's name, or made with other factors,
* a line of the crosstalk part that is not understood, a missing figure, or
  a worst path that is not the worst slack,
* a negative slack among the worst slack and the ten paths of any check,
* a loaded driver without parasitics, or a partly annotated driver.

Results
~~~~~~~

``make flat-crosstalk FLAT_DIR=build/flat_xtalk`` on the sign-off outputs of
R12 and Q11 (the release 1.0 build, commit 7b6c73d), with the scripts of this
section in the working tree. The eight sessions took 41 s on four jobs, and
the summary ended in ``flat crosstalk: pass``. Every loaded driver was
annotated. At factor 1 the sessions gave the figures of the final run above
to the picosecond.

These margins are estimates from the bound, not sign-off figures. Setup at
the slow corner keeps +1.219 ns (shift and capture) and +1.629 ns (func and
mbist). Hold at the fast corner keeps +0.056 ns, and +0.097 ns at the slow
corner. No slack is negative, so no path goes to the late repair stage.

=====  ======  ==============  ==========  ==========  =========================================================  ==========
check  corner  modes           WNS bound   WNS x1      worst path under the bound                                 that path
                               (ns)        (ns)                                                                   at x1 (ns)
=====  ======  ==============  ==========  ==========  =========================================================  ==========
setup  slow    func, mbist     +1.629      +1.683      ``host_valid`` to ``u_host.mode3x3``                       +1.690
setup  slow    shift, capture  +1.219      +1.609      ``rst_n`` to ``u_quad3/u_input.skid_word[139]`` (RESET_B)  +1.609
hold   slow    all four        +0.097      +0.209      bank 0 ``w_data[17]`` to its SRAM's ``B_DIN[17]``          +0.389
hold   fast    all four        +0.056      +0.080      bank 0 ``w_data[17]`` to its SRAM's ``B_DIN[17]``          +0.149
=====  ======  ==============  ==========  ==========  =========================================================  ==========

The cost of the bound on each worst path, the bound less factor 1, in ns:

=====  ======  ==============  =======  ============  =========  =============  ===========  ==============
check  corner  modes           slack    launch clock  data path  capture clock  CRPR credit  setup or hold
                                                                                             time
=====  ======  ==============  =======  ============  =========  =============  ===========  ==============
setup  slow    func, mbist     -0.061   +0.001        +0.073     -0.002         0            +0.015
setup  slow    shift, capture  -0.390   0             +0.382     0              0            -0.009
hold   slow    all four        -0.292   -0.003        -0.231     +0.001         0            +0.057
hold   fast    all four        -0.093   -0.001        -0.076     0.000          0            +0.017
=====  ======  ==============  =======  ============  =========  =============  ===========  ==============

The last column is what remains of the change in required time once the clock
terms are taken off. It is the endpoint's setup or hold time following the
data slew. The clock nets carry little coupling, so the clock terms stay
within 3 ps and nearly all of the cost lies in the data paths. From the func
fast report:

.. code-block:: text

   flat: crosstalk hold worst slack 0.0555
   flat: crosstalk hold path 1 slack 0.0555 from u_accum.g_bank[0].u_bank.w_data[17]$_DFF_PN0_/Q to u_accum.g_bank[0].u_bank.u_sram.u_macro/B_DIN[17]
   flat: crosstalk hold path 2 slack 0.0689 from u_quad1/u_map_read.sram_write_data[21]$_DFF_PN0_/Q to u_quad1/u_map_sram.u_macro/A_DIN[21]
   ...
   flat: crosstalk hold terms bound launch_clock 0.9107 data 0.2126 capture_clock 0.6761 crpr -0.0263 arrival 1.1233 required 1.0677 slack 0.0555
   flat: crosstalk hold terms factor1 launch_clock 0.9116 data 0.2881 capture_clock 0.6759 crpr -0.0263 arrival 1.1997 required 1.0506 slack 0.1490

The worst hold path is a bank's write data register into its SRAM, whose
hold time rises as the data edge sharpens (0.351 to 0.368 ns at the fast
corner). Of the 30.6 fF on the register's output net at the fast corner,
24.1 fF is coupling. The next nine at the fast corner are the partitions' map
write data into their SRAMs (+0.069 to +0.071 ns under the bound). In shift
and capture the ten worst setup paths all run from ``rst_n`` into registers
of ``u_quad3`` under the asynchronous input bound of 8.0 ns, where the long
reset distribution gains 0.382 ns. In test the tester changes ``rst_n`` while
the clocks are stopped, so most neighbours are quiet then and the bound is
pessimistic on that path.

The bound against single factors on every file, from the same inputs, in ns
(slow hold as in func, which at factors 0, 0 reads 1 ps more than shift):

========================  =============  ================  ==========  ==========
factors (late, early)     setup, func    setup, shift      hold, slow  hold, fast
========================  =============  ================  ==========  ==========
1, 1 (flat timing)        +1.683         +1.609            +0.209      +0.080
2, 2                      +1.633         +1.219            +0.226      +0.080
0, 0                      +1.715         +1.895            +0.099      +0.056
2, 0 (the bound)          +1.629         +1.219            +0.097      +0.056
========================  =============  ================  ==========  ==========

Each level alone
~~~~~~~~~~~~~~~~

For comparison, ``FLAT_CROSSTALK_SCOPE=partition`` and ``top`` ran the same
bound on each level alone (6 s and 19 s on four jobs, both passing). The top
alone reads the partitions' hand-off Liberty models from ``build/handoff/lib``
of the same build, which hold no coupling of the partition. At factor 1 the
partition alone gives +1.890 and +0.090 ns of setup and fast hold, against
Q11's +1.891 and +0.090 ns, and the top alone gives +1.623 and +0.080 ns,
against R12's +1.622 and +0.080 ns. Figures in ns, bound and factor 1 in
parentheses:

=======================  ===================  ===================  ===================  ===================
level                    setup, func          setup, shift         hold, slow           hold, fast
=======================  ===================  ===================  ===================  ===================
partition alone          +1.830 (+1.890)      +3.277 (+3.406)      +0.254 (+0.294)      +0.068 (+0.090)
top alone                +1.569 (+1.623)      +1.720 (+1.806)      +0.097 (+0.209)      +0.056 (+0.080)
flat                     +1.629 (+1.683)      +1.219 (+1.609)      +0.097 (+0.209)      +0.056 (+0.080)
=======================  ===================  ===================  ===================  ===================

The partition's worst setup path under the bound is ``u_sums.out_row_sum[53]``
to ``u_moments.out_offset_y[15]`` (data path +0.105 ns), and its worst hold
path is its map write data into the SRAM. The worst hold of the flat design
is the top's own. The shift setup path of the flat design, from ``rst_n``
across the top into a partition, is seen at neither level alone.

Failing on bad inputs
~~~~~~~~~~~~~~~~~~~~~

Each case was run into ``build/flat_xtalk/bad``, where ``README.txt`` gives
the commands. The checker exits 1, and make exits 2 when a recipe fails.

=============================================================  ================================================  ====
input                                                          result                                            exit
=============================================================  ================================================  ====
the func fast report cut inside its list of ten paths          unparsed, not read again at factor 1              1
the reports of factors 2, 2 checked as the bound (2, 0)        unparsed, coupling factors (2, 2) in all eight    1
a report that does not exist                                   unparsed, missing                                 1
a path's slack replaced by ``n/a``                             unparsed line                                     1
the func fast report under the func slow name                  unparsed, holds ``func_fast_1p32V_m40C.rpt``      1
``clk`` hold uncertainty 0.05 to 0.15 ns in a copy of the SDC  func fast hold WNS -0.044 ns, negative slack      2
one factor in ``FLAT_CROSSTALK_COUPLING``                      session stops, must be two factors                2
``FLAT_CROSSTALK_SCOPE=top`` with no partition models          no rule to make the missing model                 2
``FLAT_TRIAL=placed``, no top parasitics                       session stops, factors need the top's parasitics  2
=============================================================  ================================================  ====

Not run and open
~~~~~~~~~~~~~~~~

* No timer here computes crosstalk delta delay or noise, so the margins above
  are a bound by scaled capacitance, with the limits listed under Method.
  They were not compared with a timer that models crosstalk.
* Couplings between the levels and to the SRAMs' internal wiring are not
  extracted.
* Setup at the fast corner and the typical corner were not run under the
  bound, as in flat timing.
* The sessions ran on one timer only. A partition session on OpenSTA stopped
  in the annotation count, whose ``report_net`` prints no load count, so no
  figure was compared with a second timer.

Compact outline
---------------

Release 1.2 builds the compact outline by default (``VARIANT=compact``).
Flat timing and the crosstalk bound run on it unchanged, from the compact
levels' sign-off outputs, in the stage ``flat-timing`` of ``make signoff``.

Run R17
~~~~~~~

In the ``make signoff`` of commit 99648d6 (runs Q15 and R17) all sixteen
sessions of the stage, eight of flat timing and eight of the bound, stopped
in the annotation count, after 38 s. The compact top holds
spare cells whose outputs are left open, so those output pins have no net,
and the count asked for the net of such a pin. The count now takes a driver
without a net as one without a load (``scripts/flat_timing.tcl``, commit
2ecf5cb). Run again by hand with that script on R17's and Q15's sign-off
outputs, flat timing passed and the crosstalk bound failed:

=======  ======  =====  ==========  ===========  ==========  ===========
mode     corner  check  flat (ns)   edge (ns)    bound (ns)  result
=======  ======  =====  ==========  ===========  ==========  ===========
func     slow    setup  +1.613      +2.131       -0.605      bound fails
func     slow    hold   +0.257      +0.354       +0.165      pass
func     fast    hold   +0.066      +0.081       +0.040      pass
shift    slow    setup  +0.983      +0.983       +0.739      pass
capture  slow    setup  +0.983      +0.983       -0.605      bound fails
mbist    slow    setup  +1.609      +2.131       -0.605      bound fails
=======  ======  =====  ==========  ===========  ==========  ===========

Hold in shift, capture and mbist reads as in func. Every loaded driver was
annotated. Under the bound the three worst setup paths of func, capture and
mbist all carry bank 7's read data to the readout's read register::

   func     slow_1p08V_125C  setup     1   -0.605    1.850  u_accum.g_bank[7].u_bank.d_data[24]$_DFF_PN0_/Q -> u_accum.rd_data[24]$_DFF_PN0_/D
   func     slow_1p08V_125C  setup     2   -0.307    2.061  u_accum.g_bank[7].u_bank.d_data[20]$_DFF_PN0_/Q -> u_accum.rd_data[20]$_DFF_PN0_/D
   func     slow_1p08V_125C  setup     3   -0.086    2.053  u_accum.g_bank[7].u_bank.d_data[26]$_DFF_PN0_/Q -> u_accum.rd_data[26]$_DFF_PN0_/D

The worst path has +1.850 ns at factor 1 and loses 2.455 ns under the bound,
2.442 ns of it in the data path (launch clock +0.007, capture clock -0.008,
reconvergence credit +0.005, setup time -0.003 ns). In the compact floorplan
bank 7 stands in row C at column 2, the north-east corner of the banks, and
the read register beside row C far to the west. In R17's routed database
before its late repair the path runs from the data register
(``sg13g2_sdfrbpq_1`` at (2,538.72, 1,632.96) um) through a ``sg13g2_buf_1``
at x 2,108 um, an AND-OR at x 1,250 um, a NAND4 of the read select down in
strip S1 (y 1,126 um) and a ``sg13g2_buf_1`` to the read register at
(1,179.84, 1,447.74) um, about 2.2 mm between cells, every one of drive 1.
Weak drivers on wires that long are slowed most by the coupling of their
neighbours. In the base outline (R18, as in release 1.1) the worst setup path
under the bound keeps +1.536 ns.

Late repair against the bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late repair (``flow/eco.tcl``) now reads the slow corner's parasitics
with the bound's coupling when ``ECO_COUPLING`` names that corner with a late
and an early factor, so that it repairs setup where the bound would miss.
The compact top sets ``ECO_COUPLING = slow 2 1`` in
``flow/cep_top/compact.mk``. The repair's own extraction is scaled for each
corner as before, so its figures are not sign-off's.

Both pairs of factors (late, early) were tried by hand at the slow corner,
one after the other, on R17's database:

=======  =======  ==============  ==============  ========
factors  commit   setup (ns),     hold (ns),      nets
                  before, after   before, after   rerouted
=======  =======  ==============  ==============  ========
2, 0     2ecf5cb  -1.831, -0.856  -0.483, -0.404  4,591
2, 1     af2d026  -0.604, +0.013  +0.080, +0.078  76
=======  =======  ==============  ==============  ========

With no coupling on the early side, hold at the slow corner read -0.48 ns on
the repair's extraction. Its repair added 117 buffers for slew and
capacitance, 886 for setup and 1,489 for hold, and ended with both checks
still negative. Factor 1 on the early side keeps hold where sign-off reads
it. The second try added 5 buffers and resized 30 cells, and met the bound
on its own extraction (its worst endpoint before was bank 6's ``r_word[5]``).

Note that the second try did not start from R17's database. The first try
had written its result into the same database, and the second read it
(30,710 extracted nets against R17's 28,218). Sign-off's parasitics and
slack items, run again on the result, gave setup +0.814 ns (``host_valid``
to ``u_host.entries_left[7]``, an input) and hold +0.069 ns, against R17's
+1.613 and +0.066 ns. Flat timing and the bound on the same outputs:

=======  ======  =====  ==========  ==========  ==========
mode     corner  check  flat (ns)   bound (ns)  result
=======  ======  =====  ==========  ==========  ==========
func     slow    setup  +0.937      +0.673      pass
func     slow    hold   +0.289      +0.188      pass
func     fast    hold   +0.068      +0.036      pass
shift    slow    setup  +0.901      +0.539      pass
=======  ======  =====  ==========  ==========  ==========

Capture reads as shift for setup, mbist as func, and hold is alike in every
mode. The worst setup path under the bound is now inside bank 7
(``d_forward[0]`` to ``w_data[22]``, +0.673 ns), and bank 7's read data no
longer stands among the ten worst. The worst flat setup path, from
``host_valid`` at +0.937 ns, passes through the delay cells ``hold12126`` and
``hold12776`` (0.69 ns together). Neither is in R17's netlist, which holds
907 hold buffers against 2,396 after both tries, so they are the first try's.
Without them that path would keep about +1.63 ns, near R17's worst
(+1.613 ns), so the setup lost since R17 comes from the first try's hold
repair and says nothing of the committed factors. These figures are a
trial. The release candidate below builds its layout with ``slow 2 1`` from
the start.

Release candidate R19
~~~~~~~~~~~~~~~~~~~~~

The release candidate's ``make signoff`` at commit af2d026 (runs Q17 and
R19) builds the top with ``ECO_COUPLING = slow 2 1`` from the start. That
``make signoff`` first stopped at the top's sign-off, whose output folder
held files that sign-off had not written, and the top's sign-off and every
later stage were started again by hand in the same build. On the repair's
own extraction under those factors the routed top read setup -1.557 ns and
hold -0.071 ns. The repair added 117 buffers for slew and capacitance, 585
for setup and 131 for hold, rerouted 1,567 nets, and ended at setup
-0.047 ns and hold +0.078 ns with three capacitance violations left
(``7_eco.rpt``)::

   eco: before hold -0.071 setup -1.557 slew 50 capacitance 94 fanout 0
   eco: 1567 nets rerouted
   eco: after hold 0.078 setup -0.047 slew 0 capacitance 3 fanout 0

The repair thus stopped 47 ps short of the bound on its own extraction, and
the trial's +0.013 ns in 76 nets did not carry over to a layout repaired
from the start. Sign-off of the top passed (``SIGNOFF PASS cep_top-compact``,
30 checks, electrical included) with setup +1.506 ns and hold +0.065 ns.

The stage ``flat-timing`` ran flat timing and the bound in 67 s, and both
passed (``flat timing: pass``, ``flat crosstalk: pass``). Every loaded driver
was annotated, and 1,145 drivers have no load or no net.

=======  ======  =====  =========  =========  ==========  ======
mode     corner  check  flat (ns)  edge (ns)  bound (ns)  result
=======  ======  =====  =========  =========  ==========  ======
func     slow    setup  +1.629     +2.130     +0.689      pass
func     slow    hold   +0.255     +0.356     +0.158      pass
func     fast    hold   +0.065     +0.082     +0.039      pass
shift    slow    setup  +0.910     +0.910     +0.556      pass
capture  slow    setup  +0.910     +0.910     +0.556      pass
mbist    slow    setup  +1.629     +2.130     +0.684      pass
=======  ======  =====  =========  =========  ==========  ======

Hold in shift, capture and mbist reads as in func within 1 ps. Under
the bound the worst setup path is a bank's pick, from bank 0's queue count
``g_queue[1].count[0]`` to ``r_word[4]`` (+0.689 ns, +1.843 ns at factor 1,
1.112 ns of the cost in the data path). Bank 7's read data no longer stands
among the ten worst. In shift and capture the worst path is still ``rst_n``
into ``u_quad3`` (+0.556 ns), the worst slow hold path is bank 0's
``r_word[3]`` into its SRAM (+0.158 ns) and the worst fast hold path a scan
hop between bank 0's queue registers (+0.039 ns). At factor 1 the worst
setup path is ``host_valid`` to ``u_host.run`` (+1.629 ns).

Before and after, in ns:

=========================  ======  ==========  ========  ======
figure                     base,   R17         trial on  R19
                           R18                 R17
=========================  ======  ==========  ========  ======
sign-off setup of the top  +1.691  +1.613      +0.814    +1.506
sign-off hold of the top   +0.064  +0.066      +0.069    +0.065
flat setup, func           +1.756  +1.613      +0.937    +1.629
flat setup, shift          +1.159  +0.983      +0.901    +0.910
flat hold, slow            +0.237  +0.257      +0.289    +0.255
flat hold, fast            +0.064  +0.066      +0.068    +0.065
bound, setup, func         +1.536  **-0.605**  +0.673    +0.689
bound, setup, shift        +0.884  +0.739      +0.539    +0.556
bound, hold, slow          +0.195  +0.165      +0.188    +0.158
bound, hold, fast          +0.058  +0.040      +0.036    +0.039
=========================  ======  ==========  ========  ======

The trial's figures carry the first try's hold buffers (see above).

Not run and open in the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* R17's flat reports and the repair's report of the first try were written
  over by the trial. R17's figures above are the summaries that its run
  printed. The count of 4,591 rerouted nets was taken from the first try's
  report before it was written over, and could not be read again.
* ``scripts/check_crosstalk.py`` gives a session's result on both of its
  rows, so R17's summary marks the slow hold rows of func, capture and mbist
  with ``setup negative slack`` although their hold passed (+0.165 ns).
* R19's late repair ended 47 ps short of the bound on its own extraction,
  which is not sign-off's. The bound on sign-off's parasitics passes with
  +0.556 ns, so R19 has no negative figure, but the repair did not meet its
  own aim.
* The limits of the bound (`Crosstalk bound`_, Method) hold for the compact
  outline too.
