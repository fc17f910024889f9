Spare cells
===========

The compact partition carries spare cells for a later metal-only change. They
serve no function of this release: every input is tied low and every output
is open, so a change that takes one into use needs new metal only. The spare
flop is clocked, reset and on a scan chain already, so it stays part of full
scan and of the chain checks, and a flop taken into use later is already
clocked from the balanced tree and tested by the scan flush.

``flow/spares.tcl`` inserts them. It takes its settings from the level's
``compact.mk`` (``SPARE_*``), so the top can use the same script, and
``base`` has none. These figures are from run Q13, the compact partition
built by ``make place-quad`` and ``make views-quad`` and signed off by
``signoff run signoff/cep_quad.toml -j 4 --record``.

Placement
---------

The core is cut into tiles of 150 um from its south-west corner. A tile gets
one module if its standard-cell rows hold at least half a tile (11,250 um2)
once these are taken out:

* the map SRAM with its 10 um keep-out,
* a band of 20 um of rows along the SRAM's pin edge, kept for the hold delay
  cells in front of its pins,
* the south port strip of 40 um (``SCAN_STRIP_WIDTH``),
* at the top, also the channels between partitions (row stretches narrower
  than ``SPARE_MIN_STRETCH``).

The module's cells stand side by side in one row, in the free stretch nearest
the middle of the tile, on the row's sites and in its orientation. They are
placed after the first global placement, before the scan chains are stitched,
and marked FIRM, so that global and detailed placement work round them. After
the clock tree they are fixed (LOCKED in the database, FIXED in DEF).

The partition's core of 636.48 x 544.32 um gives five columns (the last
36 um wide) and four rows of tiles. Ten tiles qualify: the four columns of
whole tiles in the two southern rows, and the tiles of column 3 in the two
northern rows, east of the SRAM.

Module
------

=======  ==================  =====  =========================================
kind     cell                count  inputs tied low
=======  ==================  =====  =========================================
nand2    sg13g2_nand2_1      2      A, B
nor2     sg13g2_nor2_1       2      A, B
inv      sg13g2_inv_1        2      A
a21o     sg13g2_a21o_1       1      A1, A2, B1
mux2     sg13g2_mux2_1       1      A0, A1, S
xor2     sg13g2_xor2_1       1      A, B
buf4     sg13g2_buf_4        1      A
flop     sg13g2_sdfrbpq_1    1      D
tielo    sg13g2_tielo        3      (drivers)
=======  ==================  =====  =========================================

The 20 inputs share three tie cells, with 8, 8 and 4 loads, within the
Liberty's default fanout limit of 8 and far under the tie's default maximum
capacitance of 0.3 pF (about 0.02 pF each). A module is 48.96 um of one row.

The spare flop's clock is the partition's ``clk`` net, so the tree builder
hangs it on the nearest leaf (``spare_quad_c00_r00_flop_1`` on
``clknet_leaf_10_clk``). Its reset is the net of the nearest flop on ``clk``
whose reset comes, through buffers only, from the reset the most flops share,
the output of ``u_reset_sync.u_bypass``. Its scan enable is ``scan_en``, and
the stitch step puts it into the chain of its place. Logic spares and ties
are dont_touch from insertion, so repair neither uses, moves nor removes
them. The flops become dont_touch only after the tree is built, because the
tree builder does not take a dont_touch sink.

Names give the level, the tile and the kind, for example
``spare_quad_c03_r02_nand2_1`` (column 3, row 2, the first NAND2) and its tie
net ``spare_quad_c03_r02_tie_1``.

Count
-----

=========================================  =============================
figure (Q13)                               value
=========================================  =============================
modules                                    10
spare cells                                140 (100 logic, 10 flops, 30 ties)
share of the placed cells                  1.63% of 8,599 (1.74% of 8,050 at placement)
share of the cell area                     1,851 um2 of 163,940 um2 (1.13%)
placement density with the spares          59.8% (59.1% without)
=========================================  =============================

``make handoff`` writes the table of every spare cell, with its cell, level,
place and orientation, into ``spares.tsv`` beside the other hand-off views
(``scripts/spare_table.py``, from the routed DEF). The places in the routed
DEF of Q13 equal those of its placed DEF.

What the checks made of them
----------------------------

=========================================  ==========================================================
check (Q13)                                result for the spares
=========================================  ==========================================================
floorplan and scan (``make check-quad``)   PASS: 10 modules in 10 tiles, 140 cells, 10 flops; chains
                                           of 379, 379, 379 and 379 flops; the same on the routed DEF
sign-off ``equiv`` and ``rtl``             PASS, 1,506 of 1,506 registers, the synthesized netlist's.
                                           With ``scan_en`` at 0 the spare flops reach only scan
                                           inputs and the scan outputs, which are not compared, so
                                           the proofs leave the ten spare flops out, and the logic
                                           spares drive nothing
sign-off ``structure``                     PASS: 0 unlisted constant outputs, unread inputs or
                                           undriven nets; the open outputs have no net
sign-off ``lvs``                           PASS: 19,054 instances, spares included, 0 opens and shorts
sign-off ``electrical``                    PASS (37 items), the tie nets among them
sign-off ``gatesim``                       PASS (24 items) on the final netlist with the spares
sign-off ``clocks``                        PASS: 1,516 sinks, skew 0.118 ns
scan flush of the routed partition         passed on 4 chains of 379 flops, 394 checked bits each
(``make scan-sim-quad``)                   (``build/sim/scan_final``)
hand-off models (``make models-quad``)     104 drivers without a load, 100 of them spare outputs
=========================================  ==========================================================

Failing inputs
--------------

The floorplan and scan check was run once by hand on three copies of Q13's
placed DEF in ``build/check_bad``. Each ended in exit 1:

==============================================  ==================================================================
input                                           result
==============================================  ==================================================================
``spare_quad_c01_r01_flop_1`` taken off its     ``FAIL 1 scan flops on no chain, such as spare_quad_c01_r01_flop_1``
chain, its neighbours joined
the module of tile c02 r01 removed              ``FAIL tile c02 r01 has no spare module``, with the broken chain
                                                and its balance (``[379, 325, 379, 379]``)
a ninth load on ``spare_quad_c00_r00_tielo_1``  ``FAIL spare tie spare_quad_c00_r00_tielo_1 drives 9 pins, over 8``
==============================================  ==================================================================

``scripts/spare_table.py`` stops without a table on a level whose DEF holds
no spare cell (the routed DEF of ``base``: ``holds no spare cell``, exit 1).

The first clock tree of Q13 stopped in the spare script, which marked the
cells FIXED, a status the database does not know (``Unknown placement
status``). The script now marks them LOCKED, which the DEF writes as FIXED.

Not checked
-----------

* No metal-only change was tried on a spare cell, so the use of the spares
  rests on their connections as listed here.
* The equivalence proofs do not reach the spare flops (see above). Their
  scan path is covered by the scan flush alone.
* The top's figures below come from the release run's layout; no failing
  input was tried on the top's copy of the check beyond the partition's.

Top
---

The compact top carries the same module, placed by the same script with its
own settings (``flow/cep_top/compact.mk``): tiles of 150 um over the core,
leaving out the south port strip, the gaps and channels between macros (row
stretches under 100 um) and a band of 20 um along every SRAM's pin edge. The
spare flops take ``clk`` and the top's core reset, and the stitch step puts
them into the ``clk`` chains, so the ``ro_clk`` chain keeps its own clock.
These figures are from run R19.

=========================================  =============================
figure (R19)                               value
=========================================  =============================
modules                                    46 in tiles of 12 x 19
spare cells                                644 (460 logic, 46 flops, 138 ties)
share of the top's placed cells            2.19% of 29,461
chains                                     12 of 484 flops on ``clk``,
                                           ``ro_clk`` chain of 78
=========================================  =============================

=========================================  ==========================================================
check (R19)                                result for the spares
=========================================  ==========================================================
floorplan and scan (``make check-top``)    PASS: 46 modules in 46 tiles, 644 cells, 46 flops, chains
                                           balanced
sign-off ``equiv``, ``rtl``                PASS; as in the partition, the spare flops reach only scan
                                           paths and are left out of the proofs
sign-off ``structure``                     PASS
sign-off ``lvs``                           PASS, spares included
scan flush of the routed top               passed on every chain, spare flops included
(``make scan-sim``)
hand-off table (``make handoff``)          644 rows for the top beside the partition's 140
=========================================  ==========================================================

Used spares
-----------

A metal-only change takes some spares into use, and from then on they must
neither be required to stay tied nor be counted as free. Both the floorplan
check and the spare table take a list of the used spares, one instance name a
line (blank lines and lines starting with ``#`` are skipped)::

   python3 scripts/check_floorplan.py cep_top DEF --used USED_SPARES
   python3 scripts/spare_table.py --out spares.tsv --used USED_SPARES cep_quad=DEF cep_top=DEF

With the list, the check applies these rules, and every other rule stays as
before. A spare that is not on the list must still be tied with its outputs
open.

===========================  ===========================================================
cell on the list             rule
===========================  ===========================================================
any name                     must be a spare cell of the DEF and be listed once
logic spare                  every input on a net with another pin, at least one
                             output with a load, inputs may stay on their tie
spare flop                   ``D`` on a net and off its tie cell, clock, reset, scan
                             enable and chain as for every spare flop
tie cell                     may drive cells outside its module
tie cell of a module that    may be left without a load
holds a used spare
===========================  ===========================================================

The check adds a line with the number of used spares and the free ones of
each kind. The spare table gets a last column ``used`` (``yes`` or ``no``),
and a listed name that is no spare of the given levels stops it with no table
written.

Without the list both scripts behave as before. On release 1.2's placed and
routed DEFs of both levels (runs Q17 and R19) the check printed the same
lines with the same exit status as the previous version, and the spare table
of the two routed DEFs is byte for byte the hand-off's ``spares.tsv`` of the
release (SHA-256 ``d8a2bfde2769465e...``, 784 rows).

Failing used lists
~~~~~~~~~~~~~~~~~~

The check was run once by hand with used lists on R19's placed DEF of the
top, where every spare is still tied, and on a copy of that DEF in
``build/spares/bad`` in which ``spare_top_c10_r06_xor2_1`` takes two queue
register outputs, drives the module's ``buf4_1`` and that drives the ``D`` of
the module's flop. The copy's tie ``spare_top_c10_r06_tielo_3`` is left
without a load.

==========================================  ====  ===========================================================================
input                                       exit  result
==========================================  ====  ===========================================================================
placed DEF, list of ``xor2_1`` and          1     ``FAIL used spare flop spare_top_c10_r06_flop_1 still has D on a tie cell``,
``flop_1`` of tile c10 r06                        ``FAIL used spare spare_top_c10_r06_xor2_1 has no load on its output``
placed DEF, list with a register, a         1     ``FAIL used spare spare_top_c99_r99_nand2_1 is not in the DEF``,
missing name and a name twice                     ``FAIL used spare u_accum.g_bank[2]...entry[9]$_DFF_PN0_ is not a spare
                                                  cell``, ``FAIL used spare spare_top_c10_r06_flop_1 is listed more than
                                                  once``, and the tied spares as above (6 faults)
placed DEF, missing list file               1     ``FAIL cannot read the used spares ...: No such file or directory``
placed DEF, empty list                      0     ``spares: 0 used, free nand2 92, nor2 92, inv 92, a21o 46, mux2 46,
                                                  xor2 46, buf4 46, flop 46``
copy, no list                               1     the three cells' inputs not on a tie cell, their outputs connected and
                                                  ``FAIL spare tie spare_top_c10_r06_tielo_3 drives nothing`` (7 faults)
copy, list of the three cells               0     ``spares: 3 used, free ... xor2 45, buf4 45, flop 45``, PASS
copy, list of ``xor2_1`` alone              1     ``buf4_1/A`` and ``flop_1/D`` not on a tie cell, ``buf4_1/X`` connected
spare table, list with a register, a        1     ``spares: FAIL, 3 problems; no table written``
missing name and a name twice
spare table, list of the three cells        0     784 rows, 3 of them ``yes``
==========================================  ====  ===========================================================================

Not checked for used spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The floorplan check reads a placed DEF. On R19's routed DEF of the top it
  fails (run without a list) with 47 faults, the last bank column's gap and
  46 tiles with too little cell area, because the routed DEF's rows are cut
  and trimmed to the cells. No spare connection fault was reported there, but
  the check cannot yet judge a routed layout of the ECO as a whole. The
  partition's routed DEF fails only its placement density (62.9%).
* A used flop's ``Q`` is not required to reach logic beside its chain.
* A tie's load capacitance counts only spare cells, so a tie on the list that
  drives other cells is judged by its fanout alone.
* The spare table checks names only. It does not look at the cells' nets.
