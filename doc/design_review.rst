Glockner-CEP design review
==========================

Before design work began, the architecture was checked against Glockner-CEP
block implementation specification by working concrete cases through it. Each
row below is a case that failed, with the fix now in Glockner-CEP
specification, or the reason for none, and the test or run that covers it.
Every testbench run named below passes at both levels, under
``signoff run --only lock,design,bench`` with the mutant bars met; the layout
runs are recorded in the runs folder, and a row that names a run not yet made
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With 4 queue entries and a 5-cycle credit round trip, a quadrant that
       stays on one bank launches only 4 times in 5 cycles, so the peak rate
       falls below 4.0. The peak workload was not defined well enough to
       measure.
     - high
     - Six entries per queue. The peak workload puts quadrant q at cycle t on
       bank (q + t) mod ``N_BANKS``, in a window over the sensor centre.
     - ``peak_workload``, ``one_bank``, and the reference model's rate for
       the same stimuli
   * - DR2
     - A readout reset alone cleared the read pointer while the core side kept
       its copy, so two words were lost and ``ro_last`` landed in the next
       frame. A core reset alone emptied the FIFO under an offered word, and
       the frame ended without ``ro_last``.
     - high
     - Each reset is taken into the other domain. A core reset lets the
       offered word finish and closes the frame with an aborted trailer. A
       readout reset cuts the frame. Writer and ``ro_valid`` stay off until
       both domains are out of reset.
     - ``core_reset``, ``readout_reset``
   * - DR3
     - A CLEAR decoded a few cycles after a READOUT zeroed the banks faster
       than the 80 MHz readout read them, so the frame held mostly zeros. A
       START then counted into unread bins.
     - high
     - Commands run in order, and ``host_ready`` stays 0 while a READOUT or a
       CLEAR runs.
     - ``back_to_back``, ``readout_backpressure``
   * - DR4
     - Ratio bins taken from Nx / Q over the whole patch used about 7% of the
       map for a real event spread, and bin_y stepped by a quarter pixel, so y
       could not be corrected.
     - medium
     - Bin the centroid's offset within the central pixel, 32 steps in x and
       16 in y, clamped, with Q = 0 on the centre bins.
     - ``subpixel``
   * - DR5
     - With the bank chosen by x alone, a column or a spot narrower than a
       bin pair sends every update to one bank, one update a cycle.
     - medium
     - Bank (p + y) mod ``N_BANKS``, word {y, p div ``N_BANKS``}, which stays
       one-to-one for every count from 6 to 12.
     - ``one_bank``, ``uniform``
   * - DR6
     - Four partitions and four banks were wider than the die drawn around
       them, and utilization was quoted without the SRAM while sign-off counts
       it.
     - medium
     - Die derived from the rows (about 2,960 x 1,850 um, estimate), banks at
       the partition pitch, utilization taken as placement density by the
       project's own script.
     - First floorplan and the floorplan check in CI
   * - DR7
     - Twelve banks in two rows span 4,363 um and more than double the die.
       At 6 banks one partition had no bank group above it.
     - medium
     - Rows hold up to four groups over the partitions from the west. Nine to
       twelve banks add a third row and band, and the count is chosen with
       that cost in view.
     - ``N_BANKS`` set after the first synthesis and recorded in the runs,
       first floorplan
   * - DR8
     - Eight top chains of 500 cannot hold the top's flops (at least 3,800 at
       8 banks), and the short ``ro_clk`` chain cannot be balanced with the
       others.
     - medium
     - As many ``clk`` chains as the flops need at 500 a chain, fixed after
       the first synthesis. The ``ro_clk`` chain stands apart from the
       balance rule.
     - Scan shift simulation through every chain, scan check in CI
   * - DR9
     - The SRAM inputs need up to 1.03 ns hold at the slow corner, and a flop's
       0.3 ns clock-to-output leaves about 0.78 ns to repair on hundreds of
       nets.
     - medium
     - SRAM clocks about 0.8 ns early, delay cells in rows along the pin edges
       for the rest.
     - Hold at both corners after the clock tree (runs Q5 and C1 on) and at
       sign-off (slack, every mode and corner)
   * - DR10
     - Without framing, a MAP packet with one entry too many turns that entry
       into a header whose count can swallow later commands until a reset.
     - medium
     - ``host_last`` ends every packet. A packet with a wrong length or opcode
       is discarded up to ``host_last`` and counted.
     - ``host_errors``
   * - DR11
     - The cell ceilings of the sign-off limits, at twice the planned sizes,
       would pass a top of 40,000 cells.
     - medium
     - None. The ceiling only stops a runaway netlist, because synthesis
       settings alone move a count by half. The planned size is held by
       counting placed cells against 62,000 and setting ``N_BANKS`` from it.
     - Placed-cell count of both levels in the runs

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Under full event traffic the single-port map SRAM is read every cycle,
       so a map write that waits for a free cycle can wait forever and hold
       the host stream, READOUT included.
     - high
     - A map write wins and the event waits one cycle.
     - ``map_while_running``: a 512-entry map and the commands behind it
       against a full-rate stream, each host word taken within 16 cycles
   * - L2
     - Each level's IR run feeds the partitions' TopMetal1 straps over their
       whole length, so the drop and current along them, between the
       TopMetal2 crossings, are checked at neither level.
     - medium
     - One IR and EM run on the merged grid of both levels, fed only at the
       ten TopMetal2 taps.
     - ``make merged-grid`` (drop and EM on the merged grid, two solvers)
   * - L3
     - A core reset alone could withdraw a word offered on ``ro_data``. A core
       reset of one cycle, shorter than an ``ro_clk`` period, could be missed
       by the ``ro_clk`` side.
     - high
     - A reset request held until the other side acknowledges it and applied
       there as a synchronous clear. The offered word stays until taken,
       then the aborted trailer follows.
     - ``core_reset``: one-cycle resets at eight ``ro_clk`` phases with the
       word held
   * - L4
     - A 20-bit position overflows at a quadrant's high edge: column 2,047
       with an offset of +1 pixel gives 524,288.
     - medium
     - Positions of 21 bits, global positions of 22.
     - ``subpixel``: events at columns and rows 0 and 2,047 with the
       largest offsets, and the reference model's tests
   * - L5
     - Whether READOUT and CLEAR stop accumulation or only pause it was left
       open, so run could be lost across a READOUT.
     - medium
     - Both pause it. The sources hold their positions and run keeps its
       value.
     - ``back_to_back``: READOUT and CLEAR under a full-rate stream, with
       every bin exact and the counts after them
   * - L6
     - A MAP packet that ends early cannot be discarded, because its entries
       have already been written.
     - medium
     - MAP entries take effect as they arrive, and the short packet counts one
       error.
     - ``host_errors``

Compact outline
---------------

The compact outline (Glockner-CEP specification, section Compact outline) was
checked the same way against release 1.1's run records before its layout
began.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR12
     - The first outline, 2,680 x 1,660 um, left 10 um of its height for a
       core inset that is 30 um on each side, and the bank strip at its real
       size (DR14) made the die 1,757 um tall, under 1.55:1. A die of
       4,500,000 um² could not be met.
     - high
     - The die is derived from the sum of the bands plus the inset, and the
       partition row is widened until the outline reaches 1.55:1. The target
       is at most 4,900,000 um² at 1.55:1 to 1.65:1.
     - Trial floorplan and placement of both levels (Compact outline record);
       the die goals of the compact top's sign-off
   * - DR13
     - A spare scan flop with its clock tied off and no scan connection fails
       the chain check, breaks full scan, is an unclocked register for timing,
       and would come into use later without a balanced clock.
     - high
     - Each spare flop has D tied low, its clock on the nearest local clock
       net, its reset on the level's reset and its scan enable on
       ``scan_en``, and is stitched into the nearest chain by location before
       the clock tree.
     - Floorplan and scan check in CI, the scan flush of every chain of both
       routed levels, sign-off's timing and structure checks (Spare cells
       record)
   * - DR14
     - A bank strip of 140 um between rows A and B holds the cells of two
       banks' pipelines and queues (about 96,000 um² a 705 um column, from
       release 1.1's top) only at about 97% density.
     - high
     - The strip between rows A and B is about 240 um (57%), and the north
       strip about 120 um for row C's two banks.
     - Placement density and congestion map of each strip in the trial
       placement (Compact outline record)
   * - DR15
     - Queues up to 2.9 mm from their bank put about 4.4 mm of wire and the
       pick into one cycle, and a register on the way would lengthen the
       credit loop past the six queue entries.
     - high
     - Each bank's queues and pick logic stand in its own column of the
       strip in front of the bank. Only the source stages and lanes cross the
       die. The RTL is unchanged.
     - Placed and signed-off timing of the lane and queue paths at the slow
       corner
   * - DR16
     - Minor points. The spare count was given both as 1.5% and as a 150 um
       grid, which gives about 2%. A module has about 23 inputs to tie. The
       spares serve no function of the release. The derivative changes the
       grid and adds spares as well as the outlines.
     - low
     - The grid is kept, without the port strip, the channels and the SRAM
       delay rows. Inputs are tied by several tie cells within their fanout
       limit. The specification states the spares' reason. ``base`` keeps its
       grid and its per-area via figure stays listed. Both levels get new
       views.
     - Spare table of the hand-off; hand-off views and model check of the
       compact release

Map error flag
--------------

The functional change of release 1.3 (Glockner-CEP specification, section
Functional ECO: map error flag) was checked the same way against release
1.2's RTL, interface, spare cells, late repair stage and sign-off
configuration before the change was built.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR17
     - A MAP packet to quadrant 0 with a count of 512 ends after 100 entries
       and sets the flag. The host then starts a run as the interface
       advises (START 0, CLEAR, WINDOW, START 1), the CLEAR clears the flag
       with the counters, and the next frame's T2 bit 30 reads 0 while 412
       entries of map 0 are still old.
     - high
     - CLEAR leaves the flag alone, since it does not touch the map. The
       flag reports MAP errors since the previous frame's trailer and is
       cleared when T2 is loaded towards the readout FIFO and by a core
       reset. A frame that a readout reset cuts after its T2 was loaded
       loses that report, and the interface says so.
     - Bench test ``map_error`` of the patched testbench: a MAP error
       followed by CLEAR and READOUT (bit 30 is 1), two frames in a row (1,
       then 0), and a MAP error on each of its three paths. Passed in the
       sign-off of ``cep_top-eco`` in run E4 (bench 16 of 16) and in its
       release run E5; on the frozen RTL the same test fails on T2 bit 30
       alone (record of the change's testbench).
   * - DR18
     - No register holds the MAP opcode, so a failing MAP header can only be
       told from the opcode bits at the port. The flag on the ungated clock
       needs a hold term. A readout select taken from the trailer counter
       alone puts the flag in place of read data bit 30 when a bank read
       completes in the trailer state, where equivalence fails. The logic
       needs about fifteen cells and 35 to 40 nets, more than the gates of
       one spare module.
     - high
     - The logic is written from register pins and ports only. The select
       is the D input of the stage's last-flag register, which is 1 exactly
       for T2. Three spare modules are budgeted, and the goal on rerouted
       nets is the ECO's own list of changed nets.
     - Equivalence of the ECO netlist with the synthesized patched RTL and
       the RTL check with the patched RTL, in the sign-off of
       ``cep_top-eco``, with its frozen figures against their goals: run E4
       passed equivalence 6 of 6, the RTL check 6 of 6 and frozen 11 of 11,
       with 0 cells added, removed, moved or resized and 26 nets rerouted
       against a goal of 26; so did release run E5.
   * - DR19
     - The set term runs from ``host_data[31:28]`` through about five spare
       gates into the spare flop, which becomes a register behind the host
       ports. The host inputs already needed hold repair, routing alone has
       moved hold by up to 0.16 ns, release 1.2's top has +0.065 ns of hold
       at the fast corner, and the skew check holds port registers near the
       mean clock arrival. A spare flop on a late leaf fails hold or skew,
       and the ECO may neither add a cell nor change the tree.
     - high
     - The spare flop is chosen by its clock arrival in release 1.2, within
       the port registers' skew window. The new paths are timed on a copy
       of release 1.2's database in every mode at both corners before the
       choice is fixed, and a module's buffer may serve as a hold delay.
     - The timing trial on a copy of release 1.2's database (ECO record),
       and the timing and clocks checks of the ECO's sign-off. Trial E2 and
       run E4 gave the flag's D +1.620 ns of setup (slow) and +0.284 ns of
       hold (fast), its clock at 2.651 ns against the port registers' 1.952
       to 2.652 ns (slow); E4's sign-off passed slack 90 of 90 (hold +0.065
       ns at the fast corner) and clocks 32 of 32, with the flag one of 131
       port registers of ``clk`` and the port skew 0.227 ns.
   * - DR20
     - Built like the late repair stage, which writes its result in place,
       the ECO would overwrite the compact top's final database. Release
       1.2's own sign-off would then judge the layout of 1.3 against the RTL
       and bench of 1.2 (the RTL check fails at the stage's bit 30, the gate
       simulation at a trailer that follows a MAP error), and the frozen
       start would be the file that the ECO had changed.
     - high
     - The ECO has its own flow variant (``compact_eco``) and result folder,
       started from a copy of release 1.2's final database, and its own
       sign-off configuration ``cep_top-eco``, which the lock takes as a
       variant of ``cep_top``. Release 1.2's merged GDS gets a checksum per
       layer in its record, so that a rebuilt start is shown equal to the
       released masks.
     - Release 1.2's sign-off and the ECO's sign-off in the same
       ``make signoff``, and the layer-by-layer comparison of the merged GDS
       before and after the ECO. Run E4: release 1.2's levels (Q18, R20)
       and the ECO passed sign-off in one ``make signoff``; R20's merged GDS
       equals release 1.2's committed layer table on all 39 layers, and the
       ECO differs from it on Metal2 to Metal5 and Via1 to Via4 only.
   * - DR21
     - Minor points. A core reset in a MAP packet leaves a mixed map with
       the flag at 0, and the memory test does not set the flag. Neither was
       stated. The usual ECO round destroys and reroutes every touched net,
       port nets included, and may route on TopMetal1. Antenna repair with
       diodes adds cells and changes base layers. Using the NAND2 and NOR2
       gates of a module can leave a tie cell without a load, while the
       spare check reads only the placed DEF. "Metal1 if the router allows"
       cannot be written as a frozen layer.
     - low
     - The interface states both outcomes with their reason. The held
       layers are decided by the timing trial and written into the frozen
       table, with the reason, before the first sign-off run. Antennas are
       fixed with layer jumpers only. The spare check reads the ECO's DEF
       with the list of spares that the ECO took into use.
     - Glockner-CEP interface, sections Resets and Memory test; the timing
       trial E2 and the held layers of trial E3 (record Functional ECO: map
       error flag); in run E4 the change's stage with 0 antenna violations
       and no diode, the spare check of the ECO's DEF with its 10 used
       spares (pass), and the layer comparison of the merged GDS (no base
       layer differs).

Speed grade: 125 MHz
--------------------

The speed grade of release 1.4 (Glockner-CEP specification, section Speed
grade: 125 MHz) was checked the same way against release 1.2's run records,
constraints, sign-off configurations, FIFO and host RTL and the kit's SRAM
views before the grade was built. No fault was found in the margin
arithmetic, the scaling of power and current density, the SRAMs' own timing
at 8.00 ns (the kit's views give no minimum cycle time) or the logic that
counts cycles (FIFO flags, credits, the reset handshake and the host stream)
at the new clock ratio. A run that has not been made or named yet is marked
as pending.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR22
     - The first draft of the grade named bank 7's read-data links, the
       diagnosis of run R17 before the late repair, as the path that misses
       the crosstalk bound, so its repeaters would not touch the failing
       path. In release 1.2
       (R19) the worst functional path under the bound is bank 0's pick,
       from ``g_queue[1].count[0]`` to ``r_word[4]``, at +0.689 ns with
       1.112 ns of the bound's cost in its data path. At 8.00 ns it fails,
       because the word registers of banks 0, 1 and 6 stand west of their
       columns on long coupled wires.
     - high
     - The specification names the pick path. Each bank's pick logic and
       read-stage registers are held in the box of its queues in its own
       column, checked for every bank by the own-column test of the strip
       density report at placement.
     - The crosstalk bound of the grade in every mode. Trial G1, release
       1.2's partition and release 1.3's top at 8.00 ns, gave -0.011 ns in
       func and capture and -0.015 ns in mbist on that path. The grade's
       bound passes in every mode in R22 (worst +0.067 ns, bank 6's pick),
       and the own-column test reads 100% for every bank's queues, read
       stage and box on R22's routed top.
   * - DR23
     - The readout FIFO writes a word every core cycle at the start of a
       frame, so ``write_gray`` steps every 8.00 ns. Under an 8.0 ns bound
       with -ignore_clock_latency, bit 0 may take 7.9 ns from a flop clocked
       0.5 ns late while bit 1, launched a cycle later, takes 0.35 ns. An
       ``ro_clk`` edge between them reads the Gray code of 3 while two words
       are written, and once the writer stops the reader takes stale words
       past the write pointer. The bound left 0.70 ns for the launch skew at
       8.70 ns and none at 8.00 ns. Sign-off's crossings check judges only
       the structure.
     - high
     - The grade bounds the crossings between ``clk`` and ``ro_clk`` at
       7.0 ns and the reset inputs at 7.9 ns, both tighter than the
       specification's 8.0 ns, with the reason in the constraints.
     - The constraint checks of the grade's sign-off, its setup slack on
       those bounds and the launch skew of the pointer registers, in
       R22: every mode's bounds read 7.0 and 7.9 ns, and the write pointer's
       launch skew is 0.021 ns with 0.437 ns of crossing delay, 6.19 ns of
       slack on the bound at the slow corner.
   * - DR24
     - The partition, timed first and unchanged, could only be judged across
       both levels on the existing compact top, whose crosstalk bound fails
       at 8.00 ns in the top's own pick path. The rule would send a passing
       partition to a new layout, or wait for the grade's top, which is built
       on the partition's views, so that a "no" rebuilds both levels.
     - high
     - The partition is kept if its own sign-off at 8.00 ns passes and its
       bound passes with the partition timed alone. Once the grade's top is
       built on it, it stays kept if no path that starts or ends in a
       partition fails flat timing or the bound. A path wholly in the top is
       mended in the top.
     - ``cep_quad-g125`` on release 1.2's partition and the bound with the
       partition timed alone, in Q20 and trial G1 (+0.974 ns), then flat
       timing and its bound on the grade's top, which pass in every mode, in
       R22.
   * - DR25
     - Minor points. The period goal reads only the main mode's first clock.
       The bench reads its period from the design description. The
       partition's configuration gave scan and test-control budgets derived
       from the half period of 8.70 ns. The top's levels check would accept
       ``compact``'s partition run on the same GDS. A reused partition would
       hand off its 8.70 ns constraints, and the documents quoted 115 MHz
       figures.
     - low
     - The grade sets its period in every mode and in every target of its
       own, and each mode's effective constraints are read for their period.
       Each level of the grade has its own design description with ``clk``
       at 8.00 ns, so the bench, power and the partition's share of the
       top's IR run are at the grade's clock. Budgets derived from the period
       are derived again at 8.00 ns, and only the specification's nanosecond
       budgets stay. The grade's configuration names the grade's partition
       report. The grade's views and documents give its own figures.
     - The period goals and the project's period check of every mode, the
       design descriptions ``cep_quad_g125`` and ``cep_top_g125``, the
       partition's budgets of 4.8 and 6.0 ns in ``cep_quad-g125``, its report
       named in ``cep_top-g125``, and the grade's hand-off constraints and
       models, in Q20 and R22. The grade's own figures stand in
       Glockner-CEP specification and Glockner-CEP integration notes, each
       in its section Speed grade: 125 MHz.

Power-recovered variant
-----------------------

The power-recovered variant of release 1.5 (Glockner-CEP specification,
section Power-recovered variant) was checked the same way against the power
map of trial P1, release 1.3's layouts, constraints and sign-off
configurations, and the trials that followed the map. The release runs have
since been made, and the figures below are theirs (Q22 and R24).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR26
     - Sign-off counts each bank SRAM at 0.508 of the access energy that its
       Liberty view gives for the bench's reads and writes, because the
       wrapper drives ``A_MEN`` and ``A_REN`` from one net and ``B_MEN`` and
       ``B_WEN`` from another, and sign-off weighs the view's ``when``
       conditions as if the pins were independent. The eight banks count
       18.382 mW of 36.190 mW. Grids and EM fed with sign-off's power see
       17.8 mW less than the block draws (124.059 mW at 25 C), and a target
       read against the block's true power could not be compared with
       release 1.3's 106.25 mW.
     - medium
     - The target stays on sign-off's figure, counted as release 1.3's was,
       and the specification states the limit. The grid and EM runs of
       ``lp`` read every SRAM at its table energy, from copies of the power
       tables at 125 C with each SRAM's internal power taken with its
       enables tied.
     - Trial P1, whose groups add to sign-off's ``power_mw`` at both levels
       and whose bank sum with independent pins gives sign-off's 18.382 mW
       (Glockner-CEP run records, Power recovery). The grids of ``lp`` with
       the SRAMs at table energy (``make sram-table em-quad em-top
       merged-grid VARIANT=lp``) of R24: drop 0.957%, and one VSS Via4 at 61.24%
       of its limit per square micron of cut in OpenROAD's solution (35.63%
       in the router's), over the limit, because the grid was sized for
       sign-off's count.
   * - DR27
     - A power recovery after the late repair did nothing in one form and
       broke the crosstalk bound in the other. Run on extracted wires, it
       took back every move in trial P2. Run on estimated wires, it took out repeaters of the
       queues' broadcast nets, whose joined wires then coupled over their
       whole length, and the routed top ended 2.91 ns under the bound in
       trial P5. With cells kept only under 1.0 ns of slack, cells beside
       paths that the late repair had left under the bound took 0.035 ns
       more from them, and 1.5 ns 0.031 ns (trial P6). A stage that wrote
       such a layout would leave the miss to sign-off.
     - high
     - Recovery runs on estimated wires with 0.55 ns of setup margin. It
       keeps the hold cells, the reset and scan-enable trees, every cell
       with an output under 1.0 ns of setup slack under the bound at the
       slow corner (2.0 ns at the top) and every buffer or inverter whose
       nets span more than 100 um. It extracts its routed result, and a
       recovery that leaves setup under 0 under the bound or under +0.50 ns
       on sign-off's coupling (or more than 0.02 ns under the late repair's
       own figure where that was lower) is taken back whole.
     - Trials P2 and P5 (Glockner-CEP run records, Power recovery). Flat
       timing and its crosstalk bound in every mode on the release run,
       R24: flat setup +0.920 ns, under the bound +0.526 ns (func). The
       stage's reports of Q22 and R24: 74 and 116 cells resized, 13 and 19
       removed, the floor held at both levels.
   * - DR28
     - The late repairs of ``compact`` judge hold only with sign-off's
       coupling. The partition of trial P2 read -0.017 ns of hold at the
       slow corner under the bound's early coupling. At the top the same coupling at the
       slow corner gave -0.48 ns on the source lanes' registers in the
       repair's own view, which did not converge (trial P5, as in
       ``compact``). The partition of trial P4S held 506 hold cells against
       release 1.2's 321, and recovery runs after the hold repair. Paths
       that the repair's view read above +0.059 ns came to +0.022 ns in
       sign-off in trial G6 of the speed grade, while the top's goal is
       +0.05 ns.
     - high
     - The partition's late repair repairs hold at both corners with the
       bound's early coupling. The top's repairs hold to +0.09 ns at the
       fast corner with the bound's early coupling and keeps sign-off's
       early coupling at the slow corner, where the bound's hold is judged
       by flat timing on sign-off's parasitics. Recovery keeps every hold
       cell and repairs hold again to the late repair's target.
     - Sign-off's hold at both corners at each level and the top's hold
       goal of +0.05 ns in every mode. Trial P4S passed hold at
       +0.106 ns. The release run: partition +0.085 ns (Q22), top +0.114 ns at the
       fast corner (R24), flat hold +0.085 ns and the bound's hold
       +0.074 ns.
   * - DR29
     - With ``test_mode`` set, ``rst_n`` runs through the top into each
       partition's reset tree, and flat timing reads the two shares as one
       path. Release 1.2 read it at +2.488 ns in the partition alone (Q17,
       shift and capture) and at +0.556 ns flat under the bound (R19), so
       the top's share with its coupling takes 1.93 ns. A partition laid out
       again and repaired only to its own bound would leave that path under
       the floor of +0.50 ns, or under 0 (the speed grade missed the bound on
       such a path by 0.208 ns in trial G3).
     - high
     - The partition's layout flow times ``rst_n`` 2.45 ns inside its bound,
       the top's 1.93 ns and the floor. Sign-off's modes keep the bound of
       8.0 ns.
     - Flat timing and its crosstalk bound in shift and capture, and the
       partition timed alone under the bound, on the release run, pending:
       +2.102 ns flat and +1.607 ns under the bound in shift, +1.339 ns in the
       partition alone (R24). Before the top was laid out, trial P4F read
       +1.906 ns under the bound in shift with release 1.3's top.
   * - DR30
     - Every SRAM needs its clock at least 0.8 ns ahead of its registers at
       the slow corner, because its input hold is up to 1.03 ns there. The
       top's clock report printed the leads, but no check held them to
       0.8 ns, and in release 1.3 banks 2, 3 and 4 were already under it.
       With the smaller tree cells of trial P5 the top's register skew rose
       to 1.045 ns at the slow corner (release 1.2's flow 0.841 ns), and the
       bank leads came to 0.697 to 0.882 ns, group 2 the lowest at 0.697 to
       0.733 ns. The map SRAM's branch, aimed at 0.8 ns, gave 0.792 ns in
       trial P4S (release 1.2: 0.799 ns).
     - high
     - The top's balance aims at a lead of 0.95 ns, because it stops within
       half a stage of its aim and routing took up to 0.06 ns off. The
       partition's branch aims at 0.85 ns. The clock table reads every
       SRAM's lead on the sign-off outputs of both levels and fails on one
       under 0.8 ns.
     - The clock table (``make clock-table VARIANT=lp``) on the release
       run's sign-off outputs: bank SRAMs 0.939 to 1.118 ns (R24), the map
       SRAM 0.750 ns (Q22), which misses the 0.8 ns once routed although its
       branch aimed at 0.85 ns. Sign-off's hold into it passes at both
       corners.
   * - DR31
     - Minor points. The target at 125 C with the leakage bound was binding
       by 0.2 mW over sign-off's figure at 25 C. The activity comes from a
       simulation without cell delays, so glitch power is in neither figure,
       and arithmetic restructured for area would show a saving that is not
       there. The registers' clock pins take about 26 mW that neither sizing
       nor the tree changes. The partition's fanout limit of 8 needs at least
       four levels for its 1,516 sinks, so fewer levels gain little there.
       A new step or setting in a common script would change ``compact`` and
       ``g125``.
     - low
     - The target is sign-off's figure at 25 C alone, and the power at 125 C
       is reported beside it. No synthesis setting changes: the top's netlist
       is the patched RTL's at 8.70 ns, byte for byte ``cep_top-eco``'s, and
       the partition's is ``compact``'s. The trees take smaller cells rather
       than fewer levels. Every new step and setting is on in ``lp`` alone
       (``flow/cep_quad/lp.mk``, ``flow/cep_top/lp.mk``, the recovery stage
       and the variant's checks). The one change to a common script, in the
       top's clock balance, acts only where a free buffer is fed straight
       from a port, which ``compact`` and ``g125`` never reach.
     - Trial P1's register table (Glockner-CEP run records, Power recovery),
       the clock table's levels, and ``make signoff`` and ``make signoff
       VARIANT=g125`` at the release commit, which rebuild releases 1.2, 1.3
       and 1.4 equal to their layer tables (runs Q23, R25, E7, Q24 and R26, all
       SIGNOFF PASS with every recorded figure held, and their tops' GDS
       equal to the committed tables on 39 of 39 layers).