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
