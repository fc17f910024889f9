First synthesis
===============

Both levels were synthesized from the RTL at the slow corner
(``slow_1p08V_125C``) against the layout SDC of each level, with registers
kept by name and polarity and the instantiated clock gates kept. The partition
``cep_quad`` was synthesized alone. In the top it is a black box, so the top's
figures count its own cells only. The tools and their settings are described
in ``tools/README.rst``.

The figures below come from ``make synth-quad synth-top synth-counts
equiv-quad`` (``build/synth/counts.tsv``, ``build/synth/*/results.txt`` and
the synthesis logs), followed by the early sign-off runs named in each section.

Cell counts
-----------

"Logic cells" are the standard cells less buffers and tie cells. The timing
estimate is the synthesis tool's own, with estimated wires, clock tree and
port buffers. The slack at ideal clocks is timed with wires by fan-out alone
and no repair.

==========================  ===================  =====================
figure                      ``cep_quad``         ``cep_top`` (8 banks)
==========================  ===================  =====================
cells, with macros          6,740                16,869
standard cells              6,739                16,857
logic cells                 6,562                16,489
flip-flops                  1,506                5,840
clock gates                 19                   294
SRAMs                       1                    8
partitions (black boxes)    0                    4
standard-cell area (um2)    123,836              396,963
timing estimate             met, 0.31 ns spare   missed by 0.08 ns
worst slack, ideal clocks   -0.27 ns             -1.19 ns
==========================  ===================  =====================

The partition is a little over half of its planned 12,000 cells, and the top
at 8 banks is a fifth over its planned 14,000. Of the top's 5,840 flip-flops,
78 are clocked by ``ro_clk``.

The top's estimate is set by ``scan_en`` into the scan-enable pin of
``u_quad3``. Without a timing view the black box takes its inputs as due at
0.6 of the period, which leaves 0.87 ns behind the 4.35 ns port budget. The
partition's own budget for that pin is 6.35 ns (see `Port budgets of the
partition`_), so this path should close once the partition's view replaces
the black box. The worst path at ideal clocks is the saturating 32-bit count
``u_counters.dropped``, built as a ripple increment of 29 cells (9.38 ns
against 8.19 ns required). The synthesis estimate calls that
path met. The first placement will show which of the two figures holds.

Placed-count estimate
---------------------

The layout adds cells that synthesis does not place. Each share below is
taken from the synthesized figures, and the first placement will replace
them with counts.

=====================  ===========================  ==========================================================
addition               share                        reason
=====================  ===========================  ==========================================================
clock tree             0.15 per flip-flop           the fanout limit of 8 makes one leaf buffer per 8 sinks,
                                                    plus about a fifth more above the leaves
reset and ``scan_en``  0.28 per flip-flop           two nets reach every flip-flop, each a buffer tree of
                                                    fanout 8 (0.14 each); scan swaps flops in place and adds
                                                    no cell of its own
data repair            0.08 per logic cell          fanout and slew repair of the 73 wide nets that synthesis
                                                    leaves to the layout, and setup repair
crossbar lanes         62.5 per bank (top only)     repeaters on the lanes of up to 2.9 mm, about 500 at 8
                                                    banks
hold                   0.20 per flip-flop           shift paths (``scan_en`` is free in the layout SDC) and
                                                    fast-corner hold
SRAM hold              one delay cell per input     88 pins of each map SRAM and 108 of each bank SRAM with a
                       pin                          hold check and a driven net
=====================  ===========================  ==========================================================

The SRAM share is taken at one delay cell for every driven input pin with a
hold check. The early SRAM clock covers most of the hold time of up to 1.0 ns,
and the delay cells mend what the clock credit and the on-chip variation
leave, which on some pins will take two cells and on others none. Tied pins
(bit masks and the unused write data of port A) need none.

=====================  ===========  ===========
level                  synthesized  placed
=====================  ===========  ===========
``cep_quad``           6,739        8,301
``cep_top``, 8 banks   16,857       23,219
total, 4 + 1           43,813       56,423
=====================  ===========  ===========

Bank count
----------

The top was synthesized at each bank count from a copy of ``cep_top.sv``
whose default of ``N_BANKS`` was changed in the build folder (``make
synth-banks``). ``TOP_CHAINS`` is the number of the top's chains at 500
flip-flops a chain, plus the ``ro_clk`` chain.

============  ========  ==========  ===========  ===========  ===============  ======  ==========  ============
``N_BANKS``   cells     flip-flops  top, placed  total        against 62,000   SRAMs   bank rows   TOP_CHAINS
============  ========  ==========  ===========  ===========  ===============  ======  ==========  ============
6             13,955    4,736       19,045       52,249       -15.7%           10      2           11
8             16,857    5,840       23,219       56,423       -9.0%            12      2           13
10            20,561    6,955       28,252       61,456       -0.9%            14      3           15
12            23,768    8,063       32,745       65,949       +6.4%            16      3           17
============  ========  ==========  ===========  ===========  ===============  ======  ==========  ============

Each bank adds about 1,650 standard cells and 555 flip-flops to the top, and
about 2,300 placed cells.

By the count alone, 10 banks come nearest to 62,000 placed cells. The
recommended count is nevertheless 8, for these reasons:

* Ten banks need a third bank row and band, about 450 um of die height on a
  core of about 1,850 um, so the die grows by about a quarter for two more
  banks. The die width is set by the bank rows either way.
* Eight banks keep the twelve SRAMs of the requirements, the two bank rows of
  the floorplan and the 4.0 events per cycle of the crossbar model.
* The 5,600 cells by which 8 banks fall short are a design that came in
  smaller than planned, mostly in the partition, and not a missing function.

If the first placement counts more than about 59,000 cells at 8 banks, the
midpoint between the 8-bank and 10-bank totals, then 8 is also the nearest by
count. At 8 banks ``TOP_CHAINS`` must be 13 (twelve ``clk`` chains of at most
500 flip-flops and the ``ro_clk`` chain), where the RTL has 10.

Port budgets of the partition
-----------------------------

The partition's ports either pass through the top to a block port, or form a
link to a register of the top. The budgets follow from the top's.

==============================================  ============================  ===========  ============
ports                                           derivation                    func etc.    shift
==============================================  ============================  ===========  ============
``ev_*``                                        top budget + 0.8 ns           4.7 ns       10.8 ns
``scan_in``, ``scan_out``                       top budget + 0.8 ns           5.15 ns      10.8 ns
``scan_en``, ``test_mode``                      top budget + 2.0 ns           6.35 ns      12.0 ns
``cfg_mode3x3``, ``map_*``, ``pos_*``,          half the period               4.35 ns      20.0 ns
``mbist_*``
==============================================  ============================  ===========  ============

The 0.8 ns is the top's port buffer and wire on the south edge, where the
patch streams and scan chains enter in front of their partition. ``scan_en``
and ``test_mode`` enter on the north edge and cross about 1.1 mm of the die
through a buffer tree, for which 2.0 ns is allowed. Every link between the
levels is registered on both sides, so each side gets half the period. The
``mbist_*`` ports of the partition are links, because the top registers the
memory test controls. The reset ``rst_n`` is bounded by a maximum delay of
8.0 ns at both levels and has no budget.

``scan_en`` and ``test_mode`` are held by case analysis in every mode but
shift, so only shift and the layout SDC time them. The 6.35 ns applies to the
layout flow, where it leaves about 2.1 ns for the partition's own
``scan_en`` tree and the reset bypass.

Equivalence
-----------

The partition's netlist was compared with its RTL (``make equiv-quad``),
with one clock and the rule against new pulses on clocks and clears on. The
check did not pass::

    Verdict: INCONCLUSIVE (exit 2): control-hazard the paired registers step alike:
    _551_[0]:clear or preset may pulse where the golden's cannot

The reset synchronizer's bypass (``test_mode ? rst_n_in : stage2`` in
``cep_reset_sync``) drives the clears of every flip-flop, and synthesis built
it from gates because the library has no AO222 cell. Such a mux of gates can
pulse when its select and one arm change together. The same job with that
rule off gave ``EQUIVALENT (exit 0)``, so no other difference was found. A
copy of ``cep_reset_sync`` in the build folder with the mux as an
instantiated ``sg13g2_mux2_1`` gave ``EQUIVALENT (exit 0)`` with the rule on,
so the fix is a mux cell in the RTL wrapper. The job was also seen to fail on
a bad input: a copy of ``cep_position`` with one sign bit changed gave
``NOT-EQUIVALENT (exit 1)``.

Early sign-off
--------------

``signoff run signoff/cep_quad.toml --early build/synth/cep_quad/cep_quad.v``
and the same for the top checked the SDC of every mode on the synthesized
netlists, with ideal clocks and unstitched scan chains. Both ended in
``SIGNOFF PARTIAL``, the best verdict of an early run, with lock, sdc,
constrained and exceptions passed. At the top the partitions have no timing
view yet, so the paths into and out of them were not judged.

The crossing check needs a layout, so each level's synthesized netlist was
turned into an unplaced DEF in the build folder and named in a copy of the
configuration, for this purpose alone (the top synthesized flat, with its
partitions). On the top it first failed in shift mode::

    fail unlisted/shift: 1 crossings with no [[crossing]] entry: scan_en (clk)
    to u_ro_port.u_data_gate.u_cell.SCE (ro_clk)

``scan_en`` had an input delay against ``clk`` alone, and reaches the clock
gate of the ``ro_clk`` output register. It now has input delays against both
clocks, and the check passed at both levels with the listed crossings.

An early run of the partition on a copy of its SDC with a patch budget of
4.5 ns failed the ``input_delay`` and ``output_delay`` items for ``ev_*``, so
the partition's budget entries are seen to bind.

Not checked
-----------

* Timing after placement: all slack figures here are the synthesis tool's
  estimates.
* The placed-count shares, which await the first placement.
* The top's equivalence, which sign-off checks on the final netlist.
* The structure check on the synthesized partition lists the tied scan
  outputs and unread scan inputs, which stitching removes.
