Functional ECO: map error flag
==============================

The map error flag of release 1.3 is wired from spare cells of release 1.2's
routed top (run R19). These runs chose the spare modules and the flag register
and decided which layers the change can leave unchanged. Each started from a
copy of R19's final database (``make map-error-top``, flow variant ``compact_eco``),
with the netlist edit and routing of ``flow/cep_top/map_error_eco.tcl`` and
the settings of ``flow/cep_top/compact_eco.mk``. The edit itself took 2 s and
the whole stage, with the final report and the merged GDS, 34 s.

Trial E1: placement of the change
---------------------------------

The host decoder's logic lies in a column at x = 400 to 560 um, from the state
register (460, 824) up to the input buffers of ``host_data[31:30]`` beside
their pins (472, 1731). The packet error register stands at (470, 1221). The
readout stage's T2 bit 30 and last-flag registers stand at (933, 1489) and
(982, 1504), its load register at (661, 1467). The spare modules of that area
lie on a 150 um grid. The nearest were taken:

=========  =================  ================================================
module     place (um)         use
=========  =================  ================================================
c02_r05    (412.8, 854.3)     opcode decode: inverter, two NOR2, a21o
c02_r07    (412.8, 1156.7)    set term (NAND2, inverter), flag D (a21o), flop
c06_r09    (1012.8, 1455.3)   clear term (NAND2), T2 bit 30 (mux2)
=========  =================  ================================================

Ten cells of the three modules are used, and 26 nets change: eleven new ones,
the eight tie nets of the used modules, the flag register's Q (its scan
chain net, which gains two loads), the six register and port nets that the
logic reads, and the old D net of ``u_readout.fifo_wr_data[30]``, which now
ends on the mux.

The stage module was first c05_r09 (862.6, 1455.3), between the load register
and the stage. With it the router moved two held nets beside that module's
pins, although every other net was dont_touch:

::

   _10741_              Metal2 852380 1450580 852580 1460860 replaced by a jog
   u_readout.state[3]   Metal3 836540..853060 at y 1459820, Metal2 and two Via2 rerouted

c04_r09, c06_r09 and c05_r10 each held every other net. c06_r09 is the
nearest of these to the stage registers (80 um), so it was kept. The stage
stops with an error if a net outside its list changes.

Flag register
-------------

Every spare flop is clocked from a leaf of the free clock. In R19's database
(the trial's own extraction, slow corner, no derate) their clock arrivals lie
between 1.79 and 1.83 ns, and the host decoder's registers between 1.81 and
1.84 ns, so any of them sits inside the port registers' skew window. The flop
of c02_r07 (1.832 ns) was taken because its module also holds the set term.
The sign-off check of the changed layout (below) holds it there.

Trial E2: timing of the new paths
---------------------------------

``make map-error-timing`` times the changed database and R19's in every mode at
the slow and fast corners, with the late repair's extraction and its
capacitance scales (1.12 slow, 0.88 fast) and the constraints read once the
parasitics are in, so that the port budgets count from the routed tree's mean
arrival. The flag register's clock arrival is read against the 96 registers
that a host port reaches. Slacks in ns; the level's own figures come from the
sign-off run below, which this extraction reads less pessimistically.

========  ======  ============  ============  ============  ============  ============  ============
mode      corner  flag D        flag D        T2 bit 30     T2 bit 30     from flag     from flag
                  setup         hold          setup         hold          setup         hold
========  ======  ============  ============  ============  ============  ============  ============
func      slow    +1.620        +0.787        +4.800        +1.049        +6.378        +1.201
func      fast    +3.161        +0.284        +7.085        +0.376        +7.712        +0.370
shift     slow    +27.220       +0.787        +36.100       +1.049        +37.679       +1.201
shift     fast    +28.761       +0.284        +38.385       +0.375        +39.012       +0.370
capture   slow    +1.620        +0.787        +4.800        +1.049        +6.378        +1.201
capture   fast    +3.161        +0.284        +7.085        +0.376        +7.712        +0.370
mbist     slow    +1.620        +0.787        +4.800        +1.049        +6.378        +1.201
mbist     fast    +3.161        +0.284        +7.085        +0.376        +7.712        +0.370
========  ======  ============  ============  ============  ============  ============  ============

The flag's setup path starts at ``host_data[29]`` and its hold path at
``host_data[30]``, whose input buffer stands beside the pin, 880 um from the
opcode decode. Its clock arrives at 2.651 ns (slow) and 0.937 ns (fast),
against the host port registers' 1.952 to 2.652 ns (mean 2.508) and 0.691 to
0.938 ns (mean 0.896). T2 bit 30 had +5.014 and +0.298 ns before the change;
the mux costs it 0.214 ns of setup. No module buffer was needed as a hold
delay.

An earlier version of the timing script read the constraints before the
parasitics. The port budgets then counted from an ideal clock, and the flag's
hold read -0.62 ns at the fast corner. The sign-off slack check on the
changed layout (``signoff run signoff/cep_top-eco.toml --only slack,clocks``,
run E3) passed 90 of 90 items in every mode and corner with R19's figures:
setup +1.505 ns (``host_valid`` to ``u_host.run``), hold +0.065 ns at the
fast corner, and +0.255 ns at the slow corner into the flag register's scan
input, as in R19. Its clocks check passed 32 of 32 items: the flag register
is now one of 131 port registers of ``clk`` in the func mode (R19: 130), and
the port skew is 0.227, 0.167 and 0.142 ns at the slow, typical and fast
corners (R19: 0.227, 0.167, 0.142; at most 0.5 ns), still set by
``u_accum.g_bank[6].u_bank.r_update``.

Held layers
-----------

=========  =========================================================  ========
layer      finding                                                    held
=========  =========================================================  ========
Metal1     every joined pin is reached by a Via1, whose landing is    no
           Metal1 (the frozen check lists 21 such vias)
Metal2-5   the changed nets are routed on Metal2 to Metal5; with the  no
           router's top layer at Metal4 it rerouted 9,192 nets that
           had wire above it, so the top layer stays TopMetal1 and
           the global routes of the changed nets are kept to Metal2
           to Metal4 (Metal5 still changes where old wires of the
           changed nets are removed)
TopMetal1  no changed net reaches it                                  yes
TopVia1    as TopMetal1                                               yes
TopMetal2  supply straps only                                         yes
TopVia2    supply straps only                                         yes
=========  =========================================================  ========

The frozen table of ``signoff/cep_top-eco.toml`` holds TopMetal1, TopVia1,
TopMetal2 and TopVia2 with the ports, pins, pin order, outline, placement,
base layers and clock tree. ``signoff run ... --only frozen`` on the trial's
layout: every kept item passes, 0 cells added, removed, resized or moved, 26
nets rerouted, which the stage's list also counts.

Run E4: release 1.3's make signoff
----------------------------------

One ``make signoff`` in a clean checkout of commit 323d966 with an empty build
folder that no other run had used. It built release 1.2's levels from the RTL
(partition run Q18, top run R20), then the patched copy and its synthesis, the
change on a copy of R20's final database and its path timing, the sign-off of
``cep_top-eco`` beside R20's, release 1.2's own checks and the change's own
checks (``runs/eco_checks.rst``). ``build/signoff/stages.txt``::

   start 2026-12-21T10:27:57Z 323d966
   eco-source 8 s exit 0
   layout-quad 91 s exit 0
   signoff-quad 830 s exit 0
   models-quad 11 s exit 0
   layout-top 248 s exit 0
   layout-eco 91 s exit 0
   simulation 79 s exit 0
   antenna-strict 1117 s exit 0
   signoff-top 2848 s exit 0
   handoff 19 s exit 0
   flat-timing 51 s exit 0
   min-area-recheck 4 s exit 0
   signoff-eco 2854 s exit 0
   grid 244 s exit 0
   eco-checks 1944 s exit 0

The run ended at 12:10 UTC with exit status 0, 102 minutes after its start.
The three release runs below were started at 11:49, while its last stage
(the change's own checks) was still running, each with its own output
folder; they read the run's outputs and write nothing that the checks read.

The first start of this run, on commit 1709305, was stopped by hand 27
minutes in: its list of stages read empty for the change, because the
variable that names the change's stages was set below the rule that lists
them, so that run would have signed off release 1.2 alone. Commit 323d966
moved the variable above the rule, and the run above started again in a new
empty folder.

The change's stage wrote these summary lines (its log in E4's build)::

   map_error: 10 spare cells used: spare_top_c02_r05_a21o_1 spare_top_c02_r05_inv_1
     spare_top_c02_r05_nor2_1 spare_top_c02_r05_nor2_2 spare_top_c02_r07_a21o_1
     spare_top_c02_r07_flop_1 spare_top_c02_r07_inv_1 spare_top_c02_r07_nand2_1
     spare_top_c06_r09_mux2_1 spare_top_c06_r09_nand2_1
   map_error: 26 nets changed: _01158_ _02344_ map_error_clear_n map_error_context
     map_error_next map_error_opcode_28_n map_error_opcode_29_28
     map_error_opcode_31_30_zero map_error_set map_error_set_n map_error_stage_30
     net1653 net3074 net3075 net3077 net3078 net5238 spare_top_c02_r05_tie_1
     spare_top_c02_r05_tie_2 spare_top_c02_r07_flop_1_scan spare_top_c02_r07_tie_1
     spare_top_c02_r07_tie_2 spare_top_c02_r07_tie_3 spare_top_c06_r09_tie_1
     spare_top_c06_r09_tie_2 {u_host.state\[0\]}
   map_error: cells added, removed, moved or resized: 0
   map_error: nets rerouted: 26, of which outside the list: 0
   map_error: shapes removed or added by layer or via: Metal3 119 Metal2 150 Via2_YX 101
     Metal4 162 Via3_XY 45 Via1_YY 42 Metal5 53 Via4_YX 75 Via4_YY 4 Via1_XY 33
   map_error: antenna violations: 0

(long lines wrapped here). It gave the trial's layout exactly: the DEF of E4 has the
SHA-256 ``91e62ce3d3f0281c...`` of the trial of the change's own checks, the
same ten spares and 26 changed nets, no router violation and no antenna.
R20's merged GDS equals release 1.2's committed layer table on all 39 layers
(``make layers-release``), so the start of the change is release 1.2's
masks.

The sign-off lines of ``cep_top-eco``, from the stage's log with its notes
left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 137 s
   PASS  antenna      1 of 1 items passed, 157 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  crossings    13 of 13 items passed, 351 s
   PASS  frozen       11 of 11 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  bench        16 of 16 items passed, 594 s
   PASS  parasitics   3 of 3 items passed, 611 s
   PASS  electrical   37 of 37 items passed, 612 s
   PASS  corners      18 of 18 items passed, 615 s
   PASS  slack        90 of 90 items passed, 618 s
   PASS  macros       11 of 11 items passed, 720 s
   PASS  power        4 of 4 items passed, 721 s
   PASS  routing      6 of 6 items passed, 840 s
   PASS  coverage     3 of 3 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  lvs          11 of 11 items passed, 1478 s
   PASS  exceptions   3 of 3 items passed, 2032 s
   PASS  clocks       32 of 32 items passed, 2032 s
   PASS  constrained  33 of 33 items passed, 2032 s
   PASS  sdc          43 of 43 items passed, 2038 s
   PASS  rtl          6 of 6 items passed, 2157 s
   PASS  gatesim      24 of 24 items passed, 2269 s
   PASS  mutants      2 of 2 items passed, 2683 s
   PASS  drc          3 of 3 items passed, 2847 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cep_top-eco: 31 passed; not applicable: rebuilt, faults, record

Release 1.2's levels of the same run ended in ``SIGNOFF PASS
cep_quad-compact: 29 passed`` (Q18) and ``SIGNOFF PASS cep_top-compact: 30
passed`` (R20), with every figure that they wrote to ``runs/signoff.csv``
equal to Q17's and R19's.

Excerpt of the frozen check (``report.json`` of E4, check ``frozen``)::

   ports            pass  0 changes
   pins             pass  0 changes
   pin_order        pass  0 changes
   outline          pass  0 changes
   placement        pass  0 changes
   base_layers      pass  0 changes
   clock_tree       pass  0 changes
   layer/TopMetal1  pass  0 changes
   layer/TopVia1    pass  0 changes
   layer/TopMetal2  pass  0 changes
   layer/TopVia2    pass  0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26

and of the goals check::

   cells_added     pass  0 (at most 0)
   cells_removed   pass  0 (at most 0)
   cells_moved     pass  0 (at most 0)
   cells_resized   pass  0 (at most 0)
   nets_rerouted   pass  26 (at most 26)

Excerpt of the timing checks (``slack`` and ``clocks``, mode func)::

   setup/func/slow_1p08V_125C   pass  1.5051 ns, host_valid to u_host.run$_DFFE_PN0P_/D
   hold/func/slow_1p08V_125C    pass  0.25546 ns, u_accum.g_bank[1].u_bank.w3_data[9]$_DFF_PN0_/Q
                                      to spare_top_c02_r07_flop_1/SCD
   hold/func/fast_1p32V_m40C    pass  0.065138 ns, u_accum.g_bank[0].u_bank.g_queue[1].u_queue.g_entry[0].entry[2]$_DFF_PN0_/Q
                                      to u_accum.g_bank[0].u_bank.g_queue[1].u_queue.read_pointer[2]$_DFFE_PN0P_/SCD
   port_skew/func/slow_1p08V_125C/clk  pass  0.22713 ns (at most 0.5), u_accum.g_bank[6].u_bank.r_update$_DFF_PN0_/CLK
                                       at 2.619, mean 2.392; 0 of 131 port registers over
   port_skew/func/fast_1p32V_m40C/clk  pass  0.14218 ns (at most 0.5); 0 of 131 port registers over

The change's own path timing in E4 (``make map-error-timing``, the stage's
log) repeated trial E2's table to the picosecond: flag D setup +1.620 ns
(slow) and hold +0.284 ns (fast), T2 bit 30 setup +4.800 ns against +5.014 ns
before.

Run E5: release runs
--------------------

From the checkout of E4, after its sign-off stages, each with its own output
folder and thread count::

   signoff run signoff/cep_quad.toml -D variant=compact --release -j 4 --out build/signoff/release_cep_quad
   signoff run signoff/cep_top.toml -D variant=compact --release -j 5 --out build/signoff/release_cep_top
   signoff run signoff/cep_top-eco.toml --release -j 5 --out build/signoff/release_cep_top_eco

They ended in::

   SIGNOFF PASS cep_quad-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cep_top-compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS cep_top-eco: 32 passed; not applicable: rebuilt, faults

in 1,384 s, 2,142 s and 2,386 s. The run of ``cep_top-eco`` (E5)
passed the same checks as E4 with the same figures, and its ``record`` check
held 25 of 25 figures to those that E4 had written into ``runs/signoff.csv``
of the same checkout (the rows committed with this record).

Runs Q19 and R21: release 1.1 rebuilt
-------------------------------------

The change left release 1.1's outline alone: ``make signoff VARIANT=base
SIGNOFF_RECORD=`` in a clean checkout of commit deaca60 with an empty build
folder (12:30 to 13:37 UTC) ran no stage of the change and ended in
``SIGNOFF PASS cep_quad-base: 30 passed`` (Q19) and ``SIGNOFF PASS
cep_top-base: 31 passed`` (R21), each with ``record`` 24 of 24, that is with
every recorded figure held to release 1.1's records (setup +1.891 and +1.691 ns,
hold +0.090 and +0.064 ns). Every stage ended with exit status 0. Whether
its layouts are byte for byte release 1.1's was not compared in this run,
since no layer table of release 1.1 is committed.

Before and after
----------------

R20 is release 1.2's top of the same run, E4 the changed top; both are
sign-off figures of that run unless the row says otherwise.

====================================  ========================  ========================
figure                                R20 (release 1.2)         E4 (release 1.3)
====================================  ========================  ========================
verdict                               PASS, 30 checks           PASS, 31 checks (frozen)
setup, slow corner                    +1.506 ns                 +1.505 ns
hold, fast corner                     +0.065 ns                 +0.065 ns
hold, slow corner                     +0.255 ns                 +0.255 ns
port skew of clk, slow corner         0.227 ns, 130 registers   0.227 ns, 131 registers
clock skew                            0.581 ns                  0.581 ns
placed cells                          29,461                    29,461
spare cells in use                    0                         10 of 644
synthesized cells                     16,849                    16,819 (patched RTL)
timed endpoints                       80,628                    80,632
wire length                           2,703,231 um              2,706,168 um (+2,937)
vias                                  246,743                   246,847 (+104)
power at 25 C                         106.249 mW                106.250 mW
static drop of the top's grid         0.608%                    0.608%
drc, router violations                0, 0                      0, 0
coverage, lines and branches          99.4%, 99.0%              99.4%, 99.0%
mutants                               28 of 30                  28 of 30 (survivors 12, 27)
flag D setup and hold (own timing)    --                        +1.620 ns, +0.284 ns
T2 bit 30 setup (own timing)          +5.014 ns                 +4.800 ns
masks differing from release 1.2      none (39 layers equal)    8: Metal2 to Metal5, Via1 to Via4
====================================  ========================  ========================
