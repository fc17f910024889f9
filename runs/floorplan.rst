Floorplan and placement runs
============================

These runs took the partition ``cep_quad`` and the top ``cep_top`` from the
synthesized netlists through floorplan, power grid, scan insertion and
placement (``make place-quad``, ``make abstract-quad``, ``make place-top``).
Timing is read at the slow corner (1.08 V, 125 C) with ideal clocks and
parasitics estimated from placement, with scan flops, the RTL's clock gates,
5% OCV and the specification's uncertainty, by ``flow/report_place.tcl``. It
is read in two modes:

* layout, the constraints as the flow uses them, with ``test_mode``,
  ``scan_en`` and ``mbist_mode`` free at the functional clock
* func, the same constraints with the test pins held at 0, as sign-off's
  functional mode holds them.

The placement target is a worst slack no worse than -0.435 ns (5% of the
8.70 ns period). Placement density is the standard-cell area over the core
less the macros and their 10 um keep-outs. No run here went past global
routing, so hold, the clock tree, detailed routing and IR drop are not judged.

Results
-------

Every figure is from the run named in its row, on the synthesized netlists
with 6,751 cells (``cep_quad``) and 16,869 cells (``cep_top``, at
``N_BANKS`` = 8).

======  ========================  ==========  =======  =======  ===========  ============  ============
run     level and change          die (um)    cells    density  layout WNS   func WNS      func TNS
======  ========================  ==========  =======  =======  ===========  ============  ============
Q1      partition, first          699.84 x    7,935    58.9 %   +0.794 ns    +1.261 ns     0
                                  517.86
T1      top, first                2,978.40 x  24,324   22.7 %   -3.201 ns    +0.242 ns     0
                                  1,863.54
Q2      partition, final inputs   699.84 x    8,417    60.9 %   -0.365 ns    +0.916 ns     0
                                  517.86
T2      top, on Q2's views        2,978.40 x  25,194   22.8 %   -1.503 ns    +0.477 ns     0
                                  1,863.54
T3      top, port buffers in      2,978.40 x  25,138   22.8 %   -1.604 ns    +0.328 ns     0
        front, chains end north   1,863.54
T4      top, ``ro_clk`` chain     2,978.40 x  25,261   22.8 %   -1.552 ns    +0.425 ns     0
        mended                    1,863.54
Q4      partition, test pins      699.84 x    7,890    58.8 %   +1.372 ns    +1.372 ns     0
        static in layout mode     517.86
T6      top, on Q4's views,       2,978.40 x  23,452   22.3 %   +1.083 ns    +1.083 ns     0
        13 chains of its own      1,863.54
======  ========================  ==========  =======  =======  ===========  ============  ============

Q1 and T1 ran on an earlier netlist and constraints of the same RTL. Q4 and
T6 are the present state, which ``make place-quad abstract-quad place-top``
rebuilds: the constraints hold the exception of `Layout mode`_ and the top
declares 13 scan chains of its own. Q4 and T6 together hold 55,012 placed
standard cells (4 x 7,890 + 23,452) and twelve SRAMs. Global routing of Q2,
after the stock clock tree, ended with no overflow, 26% of the routing
resources used and 512 mm of wire. The early sign-off run on each level's
placed DEF passed its lock, sdc, constrained and exceptions checks (T4, Q2).

The partition
-------------

The width of the partition is set by the bank SRAM above it at the top
(685.49 um wide), so that the bank columns stand at the partition pitch with
a gap of about 54 um. The die is 1,458 sites wide. The height follows from
the cell area with every flop already a scan flop (145,800 um2) at 56%
density, plus the map SRAM and its keep-out (85,900 um2), which gives 133
rows. The placed density is 60.9%, because placement adds port buffers, tie
cells and repair buffers. The check allows up to 5 points over the target.

The worst functional paths of Q2 are the map SRAM's read into
``u_map_read.out_entry`` and ``u_mbist.read_word`` (+0.92 ns). The longest
logic paths are:

==========================================================  ==========
path                                                        slack (ns)
==========================================================  ==========
``u_sums.out_row_sum`` to ``u_moments.out_offset_y``        +0.98
``u_sums.mode3x3`` to ``u_sums.out_col_sum``                +1.57
``u_sums.out_col_sum`` to ``u_moments.out_offset_x``        +1.69
``u_moments.out_charge`` to ``u_divider.s1_remainder_x``    +1.80
==========================================================  ==========

In layout mode Q2's worst path runs from ``test_mode`` through the reset
bypass multiplexer of ``u_reset_sync`` to the reset pins of 1,500 flops
(recovery check), -0.365 ns against the port's input delay of half the
period::

   4.350    4.350 v input external delay
   ...
  -0.312    8.128   library recovery time
                   -0.365   slack (VIOLATED)

No sign-off mode times this path at 8.70 ns, since ``test_mode`` is held by
case analysis in every mode.

The power grid's Metal5 stripes over the logic were first given an offset of
18.9 um, which put each on a rail. The grid generator then left the next
four rows of rails without a via up to TopMetal1 and stopped. Offsets of
16.11 and 18.0 um failed the same way, while 16.5, 17.0, 17.5 and 20.78 um
were clean. The stripes are placed at 17.0 um, and ``check_power_grid``
holds the result at every run.

The top
-------

The partition row sets the top's width: four partitions and three channels
of 39.84 um (83 sites, so that the partitions stay on the routing tracks)
make a core 2,918.88 um wide. The bands from south to north are the port
strip (30.24 um), the partitions (517.86 um), a gap of 18.9 um for the
partitions' north pins, bank row A (MX), the bank band, bank row B (R0) and
the north band (151.2 um). The outline is held at 1.6:1, so the bank band
takes the rest of the height, 645.3 um. With ``N_BANKS`` = 6 the same die
holds three bank groups; with 10 a third bank row and band make the die
2,978.40 x 2,347.38 um (1.27:1). Both were floorplanned with trial netlists
in ``build/pd`` and passed the macro and grid checks.

T4's worst functional paths are:

=============================================================  ==========
path                                                           slack (ns)
=============================================================  ==========
``host_valid`` to ``u_host.map_valid[3]``                      +0.43
bank SRAM read to ``u_accum.g_bank[3].u_bank.d_data``          +0.46
``u_mbist_ctrl.mbist_fail`` to the ``mbist_fail`` ports        +1.31
``u_counters.counted_step`` to ``u_counters.counted``          +1.62
=============================================================  ==========

The host stream enters on the north edge with 4.3 ns spent outside, and the
map write flags of ``u_host`` are placed near the partitions they drive, so
that path crosses the die in one cycle. In T2 the bank SRAM read was the
worst (+0.48 ns) and the top's scan outputs followed (+0.92 ns), because the
chains ended on the south side of their strips, away from their ports on
the north edge.

Layout mode
~~~~~~~~~~~

In layout mode T4 misses by 1.55 ns on two kinds of path, neither of which a
sign-off mode times:

=======================================================  =========  ==========================================
path                                                     slack      why it is timed in layout mode
=======================================================  =========  ==========================================
``scan_en`` to ``u_quad0/scan_en`` (and the other        -1.552 ns  ``scan_en`` also has an input delay
partitions)                                                         against ``ro_clk``, so the 8.0 ns bound
                                                                    between the clocks applies to its paths
                                                                    into ``clk`` flops and partitions
``test_mode`` to the reset pins of the top's flops       -0.861 ns  ``test_mode`` is free at the functional
(recovery) and to ``u_quad0/test_mode``                  -1.035 ns  clock, with half the period outside
=======================================================  =========  ==========================================

Repair chases these paths as well as real ones. A trial copy of both SDCs
(in ``build/pd/exc``, not the project's constraints) added one exception in
the layout mode alone, with hold left timed::

   set_false_path -setup -from [get_ports {test_mode scan_en}]

With it, both levels were placed again (Q3 and T5, on Q3's views). The
exception now stands in the constraints, in the layout mode alone, and Q4
and T6 are the runs with it:

======  =======  =======  ===========  ===========
run     cells    density  layout WNS   func WNS
======  =======  =======  ===========  ===========
Q2      8,417    60.9 %   -0.365 ns    +0.916 ns
Q3      7,882    58.8 %   +1.363 ns    +1.363 ns
T4      25,261   22.8 %   -1.552 ns    +0.425 ns
T5      23,476   22.3 %   +1.196 ns    +1.196 ns
======  =======  =======  ===========  ===========

The worst paths of Q3 and T5 are the SRAM reads into their data registers.
Repair no longer spends cells on the test pins, so the functional paths
gain as well: the ``host_valid`` path of T4 meets with more than the
SRAM reads' slack in T5.

Between T2 and T3 two changes went in. The top's chains now start and end
on the north side of their strips, where their ports are, which took
``scan_out[18]`` from +0.92 to +1.47 ns. The buffers of the south-edge ports
are moved in front of their pins before legalisation: in T2, 195 of the
1,096 patch port buffers stood more than 20 um sideways from their pins in
the 30 um strip. The net change in functional slack (+0.48 to +0.33 ns)
lies on other paths, which the placement drew differently.

Up to T3 the ``ro_clk`` chain held 14 flops, and two ``clk`` chains took the
other 64 ``ro_clk`` flops. The stitching matched the timer's register names
against the database's, in which the brackets of bus bits are escaped, so
only flops without a bus index were found. The early sign-off run showed it
first (``scan_in[21]`` and ``scan_out[20]`` timed by the bound between the
clocks alone), and the check now traces each flop's clock and fails a chain
that changes clock, as it did on T3. With the names compared alike, T4's
``ro_clk`` chain holds all 78 ``ro_clk`` flops.

A global route of T2 after the stock clock tree overflowed on 60,133 gcell
edges, in the port strip among the patch nets. That stage's hold repair
added about 2,400 buffers, its worst endpoints the partitions' patch inputs.
The likely cause, not yet checked, is that the partition's views are written
before its own clock tree and carry no insertion delay. Routed globally
straight from placement, T3 has no overflow (35 gcell edges over the derated capacity, with tracks to spare).
T4 was not routed globally.

Floorplan-stage repair
----------------------

The flow's floorplan stage repairs timing before any placement. At the top it
saw 6,050 failing endpoints under its wire estimate, and T1 came out with
4,412 buffers from that repair. Dropping the synthesis buffers there instead
was tried on both levels with the same inputs:

======  ======================  =======  =======  ===========  ===========
level   floorplan stage         cells    density  layout WNS   func WNS
======  ======================  =======  =======  ===========  ===========
quad    repair (Q2)             8,417    60.9 %   -0.365 ns    +0.916 ns
quad    buffers dropped         8,446    61.3 %   -0.083 ns    +0.903 ns
top     repair (T2)             25,194   22.8 %   -1.503 ns    +0.477 ns
top     buffers dropped         25,280   22.9 %   -1.818 ns    +0.506 ns
======  ======================  =======  =======  ===========  ===========

Neither level gained on its functional paths, so the stock repair stays.

Global routing over the SRAM
----------------------------

The first global route of the partition put signal guides on Metal5 up to
70 um inside the map SRAM (69 guides on 24 nets), because the capacity
settings, the SRAM's Metal5 blockage among them, were given at the floorplan
and the global routing stage does not read them again. They are now given
just before global routing (``flow/global_route.tcl``). The guides left over
the SRAM reach at most 5 um past its edge, where its pins are.

Checks seen to fail
-------------------

Each check of the flow was run once on a broken input in ``build/pd/fail``,
through global placement, and stopped the flow:

================================  ==============================================================
broken input                      stop
================================  ==============================================================
SDC names ``map_vaild``           constraints: get_ports map_vaild (layout mode) matches nothing,
                                  and the same in the four other modes
SDC's functional branch names     constraints: get_ports mbist_mod (func mode) matches nothing
``mbist_mod``
SDC without the link outputs'     constraints: map_ready is unconstrained (and 45 more)
delays
SRAM turned MX                    macros: u_map_sram.u_macro is R0, not MX
SRAM 3 nm off its place           macros: u_map_sram.u_macro is off the manufacturing grid
grid without the SRAM's stripes   the grid check: the SRAM's VDD!, VDDARRAY! and VSS! are cut off
================================  ==============================================================

``scripts/check_floorplan.py`` passes Q2 and failed on a copy of its
placement with the SRAM turned MX, one patch pin moved to the north edge and
one scan input cut, with four faults::

   cep_quad: FAIL u_map_sram.u_macro is FS, not R0
   cep_quad: FAIL pin ev_patch[0] is on the north side, not south
   cep_quad: FAIL chain 1 forks or stops after 343 flops
   cep_quad: FAIL 34 scan flops on no chain, such as u_input.ev_ready$_DFF_PN0_

On T4 it failed, and rightly: the top's RTL declared ten chains of its own,
so its nine ``clk`` chains held 641 flops each against about 500. The top
now declares 13, and T6 passes with twelve ``clk`` chains of 471 to 481 flops
and the ``ro_clk`` chain of 78::

   cep_top: chains 16:481 17:481 ... 26:481 27:471 28:78
   cep_top: PASS, 0 faults

Open
----

* Hold is not judged: before the clock tree the fast corner shows -0.19 ns
  (Q2) and -0.24 ns (T4) into the SRAMs' inputs, which the early
  SRAM clock and delay cells are planned to mend.
* The partition's views for the top are written from the placed partition,
  so the top's timing through a partition is an estimate until the partition
  is routed.
* The top was routed globally only from placement. Its clock tree, with the
  partitions' views after their own trees, must come before a real global
  route, so that hold buffers do not crowd the port strip.
* IR drop was not run. The ring's feed points are written to
  ``build/cep_top/power_sources.toml`` for the sign-off configuration.
