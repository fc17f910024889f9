Power recovery
==============

The variant ``lp`` (release 1.5) lowers the block's power at the peak workload
and keeps the compact design's function, outline, clocks and targets. Its goal
is sign-off's power of the top at most 97.7 mW, 8% under release 1.3's
106.25 mW (specification, section Power-recovered variant). Sign-off reads the
power at the typical corner from the locked bench's ``peak_workload``. The
activity comes from a simulation without cell delays, so no figure here holds
glitch power.

Trial P1: power map
-------------------

No layout changed. ``scripts/power_map.py`` read the sign-off outputs of
release 1.3's top (run E4, rebuilt as E6 at the same layout) and of release
1.2's partition (run Q17, rebuilt as Q21). These are the instance power table,
the activity, the routed netlist and the report, and the script adds the kit's
typical Liberty views of the standard cells and SRAMs. It sorts every
instance into one group, adds the groups and stops with an error unless the sum
is sign-off's ``power_mw`` within 0.1%. The top's partitions count the
partition run's own figure once per copy, as in sign-off. Both levels add up::

   sum 106.2504 mW against report.json power_mw 106.2504 mW (-0.0000%)
   sum 14.2942 mW against report.json power_mw 14.2942 mW (+0.0000%)

The top was mapped with
``python3 scripts/power_map.py --signoff TOP --partition PARTITION --out FILE``,
which also prints the partition alone and the whole block (the top with four
copies of the partition). The groups are:

=====================  ==========================================================
group                  cells
=====================  ==========================================================
clock network          cells named ``clk*`` (trunk, taps, SRAM clock buffers and
                       the tree builder's ``clkbuf_*``), and any other buffer found
                       on a clock net by tracing back from the clock pins (three
                       on ``ro_clk`` at the top). Their switching power is the
                       clock wires' and the clock pins' load.
clock gates            ``sg13g2_slgcp_1``
registers, clock pin   the flops' clock pin internal power, estimated below
registers, rest        the rest of the flops' power, mainly their data and output
                       transitions
combinational logic    every other logic cell
repair buffers         ``rebuffer*``, ``split*``, ``fanout*``, ``max_cap*``,
                       ``load_slew*``, ``wire*``, ``max_length*``
hold cells             ``hold*`` and delay cells off the clock nets
port buffers           ``input*``, ``output*``
spare cells            the spare modules (``spare_*``), whose flops are clocked
SRAMs                  map or bank macros
=====================  ==========================================================

Tie, fill, decap and antenna cells draw less than 0.001 mW. Sign-off's own
clock figure equals the clock network and the gates together, its sequential
figure the registers and spares, and its combinational figure the logic,
repair, hold and port buffers.

The register clock pin is estimated from each flop's clock pin activity and
every ``internal_power`` group of its clock pin in the Liberty view, each
weighted by the share of its ``when`` condition, at the clock slew of the
sign-off report (57.3 ps on the top, 62.7 ps in the partition). The views give a group without
a condition beside the state groups, and sign-off counts both, so a flop's
clock pin counts about twice the group without a condition (9.207 against
5.167 mW on the top, 4.278 against 2.371 mW in the partition). The estimate was
checked on the flops whose only switching pin is the clock, where it gives
3.139 mW against sign-off's 3.172 mW on the top (1,810 flops) and 1.351
against 1.362 mW in the partition (562 flops).

Power by group (mW), at sign-off's figures:

=====================  =========  ===========  ==================  ======
group                  top (E6)   partition    block (top and      block
                                  (Q21)        four partitions)    (%)
=====================  =========  ===========  ==================  ======
clock network          9.008      2.158        17.640              16.6
clock gates            0.786      0.075        1.087               1.0
registers, clock pin   9.207      4.278        26.318              24.8
registers, rest        7.842      2.180        16.564              15.6
combinational logic    1.241      1.166        5.905               5.6
repair buffers         2.014      0.094        2.389               2.2
hold cells             0.136      0.059        0.373               0.4
port buffers           0.227      0.081        0.552               0.5
spare cells            0.230      0.053        0.442               0.4
SRAMs                  18.382     4.150        34.981              32.9
partitions (four)      57.177     --           --                  --
sum                    106.250    14.294       106.250             100.0
=====================  =========  ===========  ==================  ======

The top's standard cells draw 30.692 mW and the partition's 10.144 mW. The
top's clock network splits into leaf buffers (1,188 cells, 4.112 mW), tree
buffers (504, 3.840 mW) and the trunk, taps and SRAM clock buffers (108,
1.041 mW), and switching is 5.912 mW of its 9.008 mW. The partition's splits
into 1.531, 0.535 and 0.092 mW. Of the flops, 1,303 of 5,840 on the top and 961
of 1,506 in the partition are clocked every cycle, and their clock pins toggle
at 0.358 and 0.638 of the clock's rate on average.

By unit, each bank of the top draws 4.862 to 5.530 mW (its SRAM 2.297 to
2.298 mW of it), and each source 1.327 to 1.477 mW. In the partition the map
SRAM's unit draws 4.255 mW, then ``u_input`` 2.573, ``u_divider`` 2.336,
``u_sums`` 1.756, ``u_map_read`` 1.076 and ``u_moments`` 0.960 mW. A cell with a flat name takes
the unit of most of its loads. On the top 1,916 cells, mostly port buffers
and spare cells, get no unit (0.422 mW).

No single net stands out. The clock buffers have the most switching power
(47.69 uW at most on the top, 17.17 uW in the partition). Outside the clock
network the top's leaders are repair buffers in the bank units that toggle half
the cycles (``load_slew8437``, 14.70 uW), and the partition's are the map
SRAM's outputs (10.27 uW) and the ``u_map_read.out_entry`` registers. The top
holds 986 hold cells (0.136 mW) and 5,270 repair buffers (2.014 mW), the
partition 321 (0.059 mW) and 845 (0.094 mW). Of the top's repair buffers,
1.773 mW is the switching power of the nets that they drive, which stays on
the net's driver when a buffer is removed. Only their internal power
(0.241 mW) and their input pins' load go with them.

SRAM accesses
~~~~~~~~~~~~~

Each SRAM's counted power was compared with the power expected from the
Liberty view and the activity of its pins. The expected power is
sum((E_rise + E_fall) / 2 x P(when) x rate) over every input pin and
``internal_power`` group of the view, with the pins of one net taken as one
signal, plus the counted switching and leakage. Its access part is
f x (E_read x P(MEN & REN & !WEN) + E_write x P(MEN & WEN & !REN)) on each
clock pin, with 36.01 pJ for a read and 42.32 pJ for a write.

=================  ============  =============  ========  ============  =============
SRAM               counted (mW)  expected (mW)  ratio     reads/cycle   writes/cycle
=================  ============  =============  ========  ============  =============
map (each of 4)    4.150         4.150          1.000     0.999         0.000
bank (each of 8)   2.297, 2.298  4.523, 4.524   0.508     0.499         0.499
eight banks        18.382        36.190         0.508
=================  ============  =============  ========  ============  =============

A bank's port A reads in 0.499 of the cycles, which is 2.067 mW, and its port B
writes in 0.499, which is 2.429 mW. The wrapper drives ``A_MEN`` and ``A_REN``
from one net and ``B_MEN`` and ``B_WEN`` from another. With every pin taken as
independent, each condition holds in 0.249 of the cycles, and the same sum
gives 1.033 and 1.213 mW, or 18.382 mW for the eight banks, which is sign-off's
figure to the microwatt. Sign-off thus evaluates the conditions as if the pins
were independent. It counts 18.382 mW of the banks' 36.190 mW, and 17.808 mW
of their access energy is not in its figure. With every SRAM at its expected
power the block draws 124.059 mW. The map SRAM's enables are on two nets, but
both are high in nearly every cycle, so their product loses nothing.

Conclusions
~~~~~~~~~~~

Of sign-off's 106.250 mW, the four partitions draw 57.177 mW: their map SRAMs
16.600 mW, their clock networks 8.632 mW with 0.300 mW of gates, and their
registers' clock pins 17.111 mW. The top's standard cells draw 30.692 mW and its
eight bank SRAMs 18.382 mW.

The banks are counted short, at 0.508 of their table energy, for the reason
above. Sign-off's figure holds 18.382 mW of bank access power, and 17.808 mW of
access energy is left out. The grid and EM runs of ``lp`` must therefore take
the SRAMs at their table energy (124.059 mW for the block at the workload).

Sizing and the clock network can reach the clock network, the clock gates, the
combinational logic, the repair buffers and the port buffers. These draw
27.573 mW (26.0% of the block), so the 8.5 mW needed is about a third of it.
The SRAMs and the registers' clock pins draw 61.299 mW (57.7%), which neither
sizing nor the tree changes. The clock pins fall only if more registers are
gated, which is a change to synthesis.
The registers' other 16.564 mW follows their data. The clock network is the
largest reachable group (17.640 mW, and 1.087 mW of gates), and each change in
the partition counts four times. Repair buffers offer little, because most of
their power is the switching of nets that remain. Hold cells are left out of
recovery.

Registers and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Of the registers clocked in every cycle, 588 in the partition (3.06 mW) and
693 at the top (3.53 mW) change their output in under 1% of the cycles. The
RTL already gates its pipelines (``cep_clock_gate``), and these registers
hold constant data with their enables on, so a further gate would save
nothing. The map SRAM's address bits toggle in about a quarter of the cycles
each, at random, so no repeated read can be skipped. An SRAM's clock draws no
power without MEN in its Liberty view, so gating the SRAM clocks saves
nothing either. The RTL is not changed.

What was not done
~~~~~~~~~~~~~~~~~

The clock tree's levels, insertion delays and SRAM clock leads were not
measured in this trial. The register clock pin figure is an estimate at one
slew per level, checked only on flops whose data does not switch. The
parasitics were not read, and switching power is sign-off's own per instance.
Sign-off's copies of the SRAM views differ from the kit's only in the timing
type of their output arcs, and their power groups are the same.

The script was run on bad inputs, each a copy of the partition's outputs with
one fault, and on the top alone. Every run ended with exit status 1:

==========================================  ================================================
input                                       message
==========================================  ================================================
power table cut at 1,000,000 bytes          ``instances.tsv:16259: power is not a number``
power table cut at 10,000 lines             ``8598 netlist instances have no power row,
                                            first _05281_``
no activity                                 ``missing .../activity/activity.tcl``
``power_mw`` raised by 0.2%                 ``groups add to 14.2942 mW, report.json
                                            power_mw is 14.3228 (tolerance 0.1%)``
top without the partition's outputs         ``no Liberty view or partition for cell
                                            cep_quad (u_quad0)``
==========================================  ================================================

Power estimates of the trials
-----------------------------

The trials are ranked by the layout flow's own power report
(``make power-estimate-quad`` and ``make power-estimate-top``), at the
typical corner with the activity of release 1.3's sign-off runs set on every
pin of the same name. Pins that the layout added take the propagated
activity. It ranks trials at the same stage and is not sign-off's figure: for
release 1.2's routed partition it reads 10.89 mW, where sign-off reads
14.29 mW. Figures are taken at the clock tree with wires estimated on the
placement, unless they are marked as routed. "Clock cells" is the estimate's
group of cells named ``clk*``, the tree builder's and the project's clock
buffers.

Trial P2: leaves sized to their loads
-------------------------------------

The map's largest reachable group is the clock network, and in the partition
it counts four times. Release 1.2's partition tree aimed at the libraries'
slew of 83.6 ps at the registers, with four-times buffers at the leaves and
eight- and sixteen-times ones above. P2 aimed the leaves at 0.16 ns at the
slow corner (the tree builder's maximum slew) and kept buffers of up to
sixteen times. The partition's clock cells fell from 2.30 to 1.99 mW.

Routed, the layout was put through the recovery stage. With its repair on
extracted wires it changed nothing, because every move was taken back. On
estimated wires it sized 132 cells down. The recovery stage therefore works
on estimated wires and judges its result on its own extraction.

The partition's hold under the crosstalk bound's early coupling read
-0.017 ns at the slow corner. Its late repair now repairs hold at both
corners with that coupling.

Kept: the leaves' aim of 0.16 ns.

Trial P3: cells up to their own limit
-------------------------------------

New tree cells were allowed to drive up to their own capacitance limit. The
partition's clock cells came to 1.975 mW. At the top the leaves' aim of 0.16 ns with the same limit
gave 8.70 mW, against 9.07 mW for release 1.3's compact flow. Three other
settings at the top did not help:

=======================================  ================
top, clock cells                         estimate (mW)
=======================================  ================
release 1.3's compact flow               9.07
leaves at 0.16 ns, own limit             8.70
buffers only, no inverters               9.26
sink clusters of at most 100 um          9.19
skew limit 0.3 ns instead of 0.15 ns     no change
=======================================  ================

Kept: the capacitance limit at both levels.

Trial P4: the partition's cell list
-----------------------------------

Clock-aware register placement, which prices the clock pins in placement,
cut the partition's clock wire from 33.8 to 30.0 mm, but its clock cells came
to 2.16 mW and the whole estimate to 11.98 mW against 11.73 mW without it. It
was dropped.

Limiting the tree to small cells did better. At the clock tree, buffers of up
to four times gave 1.80 mW of clock cells with a tree skew of 177 ps, and
inverters and buffers of up to four times 1.63 mW with 235 ps. Routed and
estimated on the extraction:

=================================================  ================
partition, routed                                  estimate (mW)
=================================================  ================
release 1.2                                        10.89
buffers up to four times                           10.39
inverters and buffers up to four times             10.26
the same with the leaves at 0.20 ns                10.26
=================================================  ================

Kept: inverters and buffers of up to four times, with the leaves at 0.16 ns.
The leaves at 0.20 ns gave nothing more.

Trial P4S: the partition's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P4's layout was signed off under ``cep_quad-lp``. This was a trial, not a
release run. It ended in SIGNOFF FAIL on two checks alone, ``goals``
(power 13.65 mW against the goal of 13.15 mW) and ``record`` (no recorded row
yet), with 28 checks passed.

=================================  ==================  ===============
figure                             release 1.2 (Q17)   P4S
=================================  ==================  ===============
power (mW)                         14.294              13.650
clock network (mW)                 2.158               1.545
clock network, internal (mW)       1.062               0.389
clock network, switching (mW)      1.096               1.156
registers, clock pin (mW)          4.278               4.226
hold cells                         321 (0.059 mW)      506 (0.085 mW)
setup, slow corner (ns)            +1.907              +1.597
hold (ns)                          +0.084              +0.106
clock slew, typical corner (ps)    62.7                92 (limit 150)
clock skew (ns)                    not read            0.220
map SRAM clock lead, slow (ns)     0.799               0.792
=================================  ==================  ===============

The clock network's internal power fell by almost two thirds, while its
switching power rose by 0.06 mW. Across four copies the partition saves 2.58 mW of the 8.55 mW that the target asks. The map
SRAM's branch, aimed at 0.8 ns, came 8 ps short of it, so the variant aims it
at 0.85 ns.

Trial P4F: the partition timed flat under release 1.3's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the variant's top was laid out, the partition of P4's flow with its
SRAM lead aimed at 0.85 ns (signed off as in P4S, 13.669 mW) was timed flat
under release 1.3's top (E6's sign-off outputs): ``make flat-timing
flat-crosstalk`` with both levels' sign-off outputs linked under one folder.
Both passed in every mode:

=======  ===============  ===============  ===============  ===============
mode     flat setup (ns)  flat hold (ns)   bound setup      bound hold
=======  ===============  ===============  ===============  ===============
func     +1.572           +0.065           +0.689           +0.039
shift    +2.054           +0.065           +1.906           +0.039
capture  +1.572           +0.065           +0.689           +0.039
mbist    +1.572           +0.065           +0.684           +0.039
=======  ===============  ===============  ===============  ===============

Release 1.3 read +0.910 ns flat and +0.556 ns under the bound in shift and
capture on the reset path into a partition's reset tree (R19). With the
partition's ``rst_n`` timed 2.45 ns inside its bound, shift now reads
+1.906 ns under the bound; capture's worst path is the func one, a bank's
pick at the top.

Trial P5: the top's cell list
-----------------------------

P4's cell list at the top, inverters and buffers of up to four times, brought
the clock cells to 6.66 mW at the clock tree, 2.41 mW under release 1.3's
9.07 mW. Once routed, three problems showed:

- The skew of the top's ``clk`` registers at the slow corner rose to
  1.045 ns, against 0.841 ns with release 1.2's flow.
- The late repair, with the bound's early coupling at the slow corner, read
  -0.48 ns of hold on the source lanes' registers and did not converge, as
  the compact flow had found before. The top's repair now keeps sign-off's
  coupling on the early side at the slow corner and repairs hold to
  +0.09 ns at the fast corner with the bound's early coupling.
- The recovery on estimated wires took out repeaters of the queues'
  broadcast nets. A joined wire couples over its whole length, and the
  routed result read -2.91 ns under the bound. Recovery now keeps every
  buffer or inverter whose nets span more than 100 um and every cell under
  1.0 ns of setup slack under the bound (at the top 1.5 ns, then 2.0 ns,
  trial P6).

The SRAM clock leads of the routed top at the slow corner fell below 0.8 ns
in three groups:

=======  ===============
group    lead (ns)
=======  ===============
0        0.778 to 0.783
1        0.755 to 0.783
2        0.697 to 0.733
3        0.823 to 0.882
=======  ===============

In release 1.3 banks 2, 3 and 4 were under 0.8 ns too, and its sign-off
passed hold with them (E4). The top's balance stops within half a stage of
its aim, and routing took up to 0.06 ns off the lead, so the variant aims at
0.95 ns.

Kept: inverters and buffers of up to four times at the top.

Trial P6: the top's tree and recovery, finished
-----------------------------------------------

Three settings of the top's tree were tried against P5's list:

======================================================  ============  ==========
top                                                     clock cells   kept
======================================================  ============  ==========
small cells at the leaves alone, larger above them      7.67 mW       no (skew 0.958 ns routed)
a sixteen-times root buffer for every tree              7.94 mW       no
P5's list, nets over the fanout limit split afterwards  6.79 mW       yes
======================================================  ============  ==========

A sign-off of P5's routed top (slack, electrical, power and routing only)
failed the fanout limit of 8 on four clock nets, the tap nets
``clk_tap0`` to ``clk_tap2`` and ``clk_tap2_free`` with 10 to 27 branches:
with cells of up to four times the tree builder hangs many branches on a net
that a trunk buffer drives. The variant therefore splits every clock net over
the limit into groups of at most eight loads, each behind an eight-times
buffer at its loads' centre, before the balance
(``flow/cep_top/lp/clock_fanout.tcl``). Split after the balance instead, the
taps' registers came 0.25 ns later than the partitions' and the skew rose to
1.214 ns. The balance also stopped on a free buffer that a port feeds; it now
places that stage beside the buffer.

With cells kept under 1.5 ns of slack under the bound, the recovery left the
top 0.031 ns further under the bound than the late repair had (-0.290 against
-0.259 ns), mostly by the coupling of the 436 rerouted nets. The top now
keeps cells under 2.0 ns; the stage allows 0.02 ns for the rerouted nets'
coupling and takes a recovery that misses back whole, so that the layout
goes on as the late repair left it. On the last dev layout the recovery held
its floor with 82 cells resized, 20 removed and 17 added.

A sign-off of that top with slack, electrical, power and routing alone, on
the partition of P4S's flow with its SRAM lead aimed at 0.85 ns (13.669 mW),
passed all four. The block read 101.93 mW: 4 x 13.669 mW and 47.258 mW at the
top, of which the bank SRAMs are 18.38 mW. That is 4.32 mW (4.1%) under
release 1.3 and 4.23 mW over the target.

The target is missed after three attempts: the leaves' slew aim and drive
limit (P2, P3), clock-aware register placement (P4), and trees of small
cells with the recovery after the late repair (P4 to P6). What the layout
reaches is the clock network and the logic; the registers' clock pins
(26.3 mW) and the SRAMs (35.0 mW) stay with the function and the workload.

What the trials left out
------------------------

Of the trials, only P4S has a sign-off run in these records. The top's trial figures come from the estimate and
from the layout flow's own reports, and no flat timing of a trial is
recorded. The estimate takes release 1.3's activity for the pins that keep
their names, so the new clock cells and repair buffers take propagated
activity. The top's routed skew in P5, 1.045 ns, is far over the aim of
0.61 ns that the variant's own checks report against.

Release 1.5
-----------

One ``make signoff VARIANT=lp`` from a clean checkout of commit 2651cb1
with a new empty build folder built both levels from the RTL (runs Q22 and
R24). The partition's recovery sized 74 cells, took out 13 buffers and held
its floor; the top's sized 116, took out 19 and held its floor (+0.693 ns on
sign-off's coupling in its own view). Sign-off of both levels ended OPEN on
the power goals alone (the top's ``levels`` item is open because the
partition's run is). Release 1.3's figures come from E4 and Q17, the power
map from E6 and Q21, and the skew from R20's clock report; flat timing, the
bound, the power at 125 C and the grid are release 1.2's (R19), which the
change left within a picosecond on the top's sign-off and 0.001 mW of power.

The sign-off reports end (pending reasons shortened)::

   OPEN  goals        5 of 6 items passed
           fail power_mw: 13.607 (at most 13.15) [open: ...]
   SIGNOFF OPEN cep_quad-lp (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  levels       0 of 1 items passed
           fail cep_quad: build/signoff/cep_quad_lp/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        14 of 15 items passed
           fail power_mw: 101.68 (at most 97.7) [open: ...]
   SIGNOFF OPEN cep_top-lp (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

======================================  ==================  ==================
figure                                  release 1.3         ``lp`` (Q22, R24)
======================================  ==================  ==================
power at 25 C, sign-off (mW)            106.250             101.684
partition, each (mW)                    14.294              13.607
top's own cells (mW)                    30.692              28.861
clock network of the block (mW)         17.640              12.766
hold cells of the block (mW)            0.373               1.170
block, SRAMs at table energy (mW)       124.059             119.492
energy per event (pJ)                   231.1               221.2
partition setup, hold (ns)              +1.907, +0.084      +1.551, +0.085
top setup, hold fast (ns)               +1.505, +0.065      +0.769, +0.114
flat setup func, shift (ns)             +1.629, +0.910      +0.920, +2.102
flat hold fast (ns)                     +0.065              +0.085
bound setup func, shift (ns)            +0.689, +0.556      +0.526, +1.607
bound hold fast (ns)                    +0.039              +0.074
top skew, slow (ns)                     0.84                1.193
least SRAM clock lead, slow (ns)        map 0.799, banks    map 0.750, banks
                                        under 0.8           0.939
hold cells, partition and top           321, 986            467, 4,643
top cells placed                        29,461              33,562
power at 125 C (mW)                     108.45              103.89
merged drop at 1.25 x peak              0.984%              0.957%
worst via per um2 of cut                48.05%              61.24% (table
                                                            energy)
======================================  ==================  ==================

The power table by group, before and after (``make power-table``, whole
block, from R24's run with Q22 as the partition):

=============================  ===========  ==========  ===========
group                          before (mW)  after (mW)  change (mW)
=============================  ===========  ==========  ===========
clock network                  17.640       12.766      -4.874
clock gates                    1.087        1.111       +0.024
registers, clock pin (est.)    26.318       25.934      -0.384
registers, rest                16.564       16.563      -0.001
combinational logic            5.905        5.812       -0.093
repair buffers                 2.389        2.366       -0.023
hold cells                     0.373        1.170       +0.797
port buffers                   0.552        0.532       -0.020
spare cells                    0.442        0.437       -0.005
SRAMs                          34.981       34.993      +0.012
sum                            106.250      101.684     -4.566
=============================  ===========  ==========  ===========

The worst path of each group in func mode (``scripts/worst_paths.py``, setup
at the slow corner and hold at the fast corner, release 1.3's top E6 against
R24)::

   setup clk     before +1.505 ns  host_valid -> u_host.run$_DFFE_PN0P_
                 after  +0.769 ns  host_valid -> u_host.u_window_gate.u_cell
   setup path    before +2.093 ns  rst_n -> u_quad3
                 after  +3.369 ns  rst_n -> u_quad3
   hold clk      before +0.065 ns  u_accum.g_bank[0]...g_entry[0].entry[2] -> ...read_pointer[2]
                 after  +0.114 ns  u_accum.g_bank[0]...g_entry[3].entry[4] -> ...g_entry[5].entry[2]

and in the partition (Q21 against Q22)::

   setup clk     before +1.907 ns  ev_valid -> u_input.u_main_gate.u_cell
                 after  +1.551 ns  u_sums.out_row_sum[52] -> u_moments.out_offset_y[15]
   hold clk      before +0.084 ns  u_map_read.sram_write_data[31] -> u_map_sram.u_macro
                 after  +0.085 ns  spare_quad_c00_r01_flop_1 -> u_divider.s1_charge[4]

The top's worst setup path is now the host input to the window's clock gate
enable, which the new tree reaches later; the reset path into the partitions
gained 1.28 ns from the partition's reset timed inside its bound.

The recovery step's own view against sign-off's, on the same routed
databases (the step's extraction with sign-off's coupling, and with the
bound's late coupling, against Q22 and R24):

=====================  ====================================  ==============  ==========
level and check        worst endpoint (the same in both)     step's view     sign-off
=====================  ====================================  ==============  ==========
top, setup, slow       ``u_host.u_window_gate.u_cell/GATE``  +0.69 ns        +0.769 ns
top, hold, fast        a bank 0 queue entry's ``SCD``        +0.12 ns        +0.114 ns
partition, setup       ``u_moments.out_offset_y[15]/D``      +1.43 ns        +1.551 ns
partition, hold, fast  ``u_divider.s1_charge[4]/SCD``        +0.08 ns        +0.085 ns
=====================  ====================================  ==============  ==========

Setup reads 0.08 to 0.12 ns worse in the step's view, hold within 6 ps of
sign-off's, the step's higher at the top. Under the bound's late coupling the
step reads the top at -0.481 ns and the partition at +0.904 ns, where flat
timing under the bound on sign-off's parasitics reads +0.526 ns and the
partition alone +1.339 ns: the step's scaled extraction is the more
pessimistic by about 1.0 and 0.4 ns, as release 1.4's was.

What was missed:

* The power target (97.7 mW): 101.684 mW, 4.3% under release 1.3, after
  three attempts (P2 and P3, P4, P4 to P6). The clock networks gave 4.87 mW;
  the hold cells took 0.80 mW of it back; the registers' clock pins and the
  SRAMs, 61 mW, stay.
* The map SRAM's clock lead: 0.750 ns against 0.8 ns in Q22 (``make
  clock-table``), although its branch aimed at 0.85 ns; the dev layout of P4S
  read 0.792 ns at an aim of 0.8 ns. Routing, the hold repair under the
  bound and the recovery moved the registers' mean earlier by more than the
  aim's margin. Sign-off's hold into the SRAM passes.
* Current density with every SRAM at its table energy: one VSS Via4 at
  (2676.6, 1504.3) um at 61.24% per square micron of cut in OpenROAD's
  solution of the merged grid (60.81% in the top's own grid); the router's
  solution reads 35.63%. The grid is ``compact``'s, which stays, and was
  sized for sign-off's count of the SRAMs.
* The top's skew, 1.193 ns against the aim of 0.61 ns.
