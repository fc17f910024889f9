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
