Memory test, reset and scan_en repairs
======================================

Five faults of the compact design with release 1.3's function were mended in
the RTL and the constraints, and both levels were laid out again from the
repaired RTL (runs Q25 and R27). The RTL now holds release 1.3's map error
flag itself (commit ``1e043ba``), so the metal-only change of release 1.2's
top is no longer made. Each fault has a test that failed before the repair
and passes after it.

Faults and their tests
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - repair
     - test, and what it gave before the repair
   * - ``mbist_start`` held at 1 through a core reset started a new test
     - The start edge registers (``cep_mbist`` start and start_last,
       ``cep_mbist_ctrl`` memory_test_start) have no reset.
     - ``mbist_reset_held``: ``mbist_done rose 5130 cycles after rst_n rose,
       with mbist_start held at 1 over the reset``
   * - a test started with ``mbist_mode``, or a cycle after it, put a stale
       word into a paused frame
     - A bank's BIST takes the SRAM's read port only from March element 1.
     - ``mbist_readout_pause``: in each of four passes ``data word 615 (bank 0,
       word 76) over a memory test: expected 00020001 or 00000000, seen
       00020002`` and the like, each the bank's previous read
   * - after a core reset in memory test mode the streams took words
     - The ``memory_test`` registers of both levels have no reset.
     - ``mbist_reset_streams``: ``ev0 took an event in memory test mode``
   * - a core reset's asynchronous assertion could write a bank word that no
       position touched
     - ``cep_sram_reset``: the banks, the map read stages and the BIST
       controllers take a reset that asserts and releases at ``clk`` edges.
     - ``make sram-pins``: on the synthesized netlists before the repair, 0 of
       11 pin groups of the partition and 0 of 172 of the top with its
       partitions passed (``w_valid`` cleared by the core reset's
       synchronizer); after it all pass
   * - ``scan_en`` was not timed at the top
     - Shift no longer holds it by case analysis, the layout flow bounds it by
       what shift allows, the models carry its setup arc, and the partition
       takes it at 20.0 ns.
     - ``make scan-en-timing``: with the old constraints 0 of 306 loads of the
       synthesized top timed, and 0 of 6,203 of a routed trial top

``make bench-unrepaired`` runs the three tests in the simulator on the RTL of
``1e043ba`` and passes only when each fails there; ``make test`` runs it. The
first ERROR lines of that run were::

   mbist_reset_held: ERROR 23669000 ns cycle 2721: host_ready is 1 in memory test mode
   mbist_readout_pause: ERROR 122459000 ns cycle 14076: word 615 bin (78, 9): expected 0 to 1, seen 2
   mbist_reset_streams: ERROR 22825000 ns cycle 2624: ev0 took an event in memory test mode

With the repaired RTL of ``75fdcbf`` in its place the same target failed, as
it must, on all three. ``make sram-pins-bad`` runs the pin check on a
netlist whose read enable is cleared straight from ``rst_n``, which it fails::

   FAIL       u_sram A_MEN: 1 of 1 bit, first A_MEN: flop u_enable (sg13g2_dfrbpq_1): RESET_B from port rst_n

The three tests were written from the fault reports and the interface, and
each was also run on scratch mutants of the repaired RTL, none kept (a
readout port that never pauses, read data dropped in memory test mode, a start
one stage late or never passed on, an early done, a mode flag that never
clears, an SRAM fault forced into bank 0); each mutant failed its test.

``mbist_readout_pause`` picks each pass's mode edge from what it sees at the
ports, because the phase of ``clk`` against ``ro_clk`` at a given word depends
on the random ``ro_ready`` sequence, which differs between simulators. An
edge is taken when a readout word moved three to four cycles before it, so
that a bank read is in flight, and when the readout side's stop falls within
four ``clk`` cycles. The second condition is the locked testbench's: it fails
``ro_valid`` at 1 more than four cycles into memory test mode, while the
interface lets the readout side send the word on its outputs and up to three
more at its first ``ro_clk`` edges. On the repaired RTL a phase of up to
9.8 ns passed and from 9.9 ns the locked check fired, and before the repair
stale words appeared at phases of 2.7 to 11.3 ns with the start a cycle
after the mode, and at every phase with both at one edge. A sweep of start
words 600 to 790 in steps of 10 over the four configurations, in both
simulators and on both RTLs (320 runs), failed every run before the repair
and passed every run after it.

Layout trials
-------------

Each trial started from the repaired RTL in the working tree.

M1, partition floorplan. The repaired partition synthesized to 6,905 cells
(204,957 um2 with the SRAM) against 6,759 (203,671 um2) before, with the
same registers but two; the difference is the synthesis of the sums and
moments. At the starting density of 56% the floorplan then took 145 rows,
a die of 646.08 x 563.22 um (363,885 um2), over the partition's goal of
362,500 um2, and the top places the 144-row outline. The compact partition
therefore keeps 144 rows (``CORE_ROWS``), and its starting density is 56.5%;
placed it is 60.2%.

M2, spare flops. ``make check-quad`` failed: all ten spare flops were not on
the level's main reset. The spare script counted the roots of the ungated
``clk`` flops alone, among which the SRAM-side reset of the map read stage
now outnumbered the core reset, while the check counts every flop. Both now
count every flop with a clear, and the check passes.

M3, partition sign-off (trial, constraints being edited). 28 checks passed;
``exceptions`` failed on the half-edited shift constraints, and ``record`` on
the moved figures. Setup +2.008 ns, hold +0.076 ns, 14.50 mW.

M4, top layout and sign-off on M3's models. 28 checks passed. ``electrical``
failed in every mode: the tree builder hung nine leaf buffers, 64 loads, on
the group tap ``clk_trunk_tap2_buf``, one over the fanout limit of 8. Setup
+0.893 ns, hold +0.064 ns, 107.1 mW.

M5 to M7, the fanout. Splitting nets over the limit behind buffers, as lp does,
added a stage to group 2, and the balance then added stages to the others.
Stages whose feeder was nearer than twice the spacing went halfway towards
it, and at 40 um (M5) and 60 um (M6) spacing such stages stood 8 and 22 um
apart; the router took their nets onto Metal3 and the trunk check failed::

   trunk: FAIL clk_trunk_tap0_buf_delay_net9017: 21.84 um on Metal3 at (1069.68, 1124.76)

Handing the loads of the leaf with the fewest loads to another leaf with room
(M7) moved them 506 um within the group, and to the nearest leaf of any
branch put a clock gate behind another gate, which stopped the flow. It was
dropped.

M8, the split with balance stages that never stand closer than their spacing
(a stage whose feeder is nearer than twice the spacing goes the spacing
beyond its head). The trunk check passed (42 nets, 2,881 um on Metal4, 4,694
um on Metal5), and the late repair's view ended at setup +0.202 ns and hold
+0.074 ns. Sign-off's ``electrical``, ``slack`` and ``clocks`` passed: setup
+1.176 ns, hold +0.063 ns. ``make scan-en-timing`` on its routed netlist
timed 6,203 of 6,203 loads (302 clock gates, 5,897 scan flops, 4 partition
pins): setup +12.638 ns at ``u_quad0/scan_en``, hold +1.431 ns slow and
+0.563 ns fast.

M9, the first ``make signoff`` from a clean checkout of ``2582d68`` (outside
the project's folder, so sign-off's lock had nothing to compare). The
partition ended in ``SIGNOFF PASS cep_quad-compact: 28 passed`` (setup
+1.927 ns, hold +0.089 ns, 14.544 mW) and the top in ``SIGNOFF PASS
cep_top-compact: 29 passed`` (setup +0.842 ns, 107.3 mW), with every own
check passing but two. The top's hold at the fast corner was +0.037 ns, under
the goal of +0.05 ns, on a scan path into ``u_host.map_valid[2]``, after the
late repair had read +0.061 ns on its own view. The hand-off model check
failed on ``host_ready``::

   cep_top   slow_1p08V_125C  host_ready  setup  4.3977         3.9580      -439.7           FAIL    u_host.host_ready$_DFF_PN0_/Q

M10, the top of M9 laid out again from placement with the late repair aiming
at 0.075 ns of hold, and the buffers of the north-edge outputs placed in front
of their pins, on the guess that the 930 um port net of ``host_ready`` was
counted twice by the model. Sign-off: 29 checks passed, ``record`` failed on
the moved figures, setup +1.200 ns, hold +0.074 ns; the model check still
read -440.4 ps. Model sessions on M10's database then found the cause:

==========================================================  ==============================
constraints of the model session                            ``host_ready`` setup (ns)
==========================================================  ==============================
routed top (database side)                                  4.0133
model, constraints of 363badc                               4.0129
model, constraints of 2582d68                               3.5729
the same with test_mode's and scan_en's setup false paths   3.5729
the same with the crossing bound between the clocks          4.0129
==========================================================  ==============================

The crossing bound had been written from each clock's registers, which a
model does not have. It now starts at the registers in shift alone, the port
buffers went back, and the hold target stayed.

Run of record
-------------

Q25 and R27 are one ``make signoff`` in a clean checkout of commit
``5497a67`` beside the project's folder, with a new empty build folder. Every
stage ended with exit 0, in 36 minutes::

   start 2026-12-22T23:33:45Z 5497a67
   layout-quad 40 s exit 0
   signoff-quad 541 s exit 0
   models-quad 3 s exit 0
   layout-top 98 s exit 0
   simulation 37 s exit 0
   antenna-strict 494 s exit 0
   signoff-top 1353 s exit 0
   min-area-recheck 3 s exit 0
   handoff 12 s exit 0
   scan-en-timing 6 s exit 0
   flat-timing 38 s exit 0
   grid 156 s exit 0

::

   SIGNOFF PASS cep_quad-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cep_top-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), whose
compact rows are now release 1.6's. After the run, the release runs of the
same checkout (``signoff run signoff/NAME.toml --release``, 7 jobs each, side
by side) ended in::

   SIGNOFF PASS cep_quad-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cep_top-compact: 31 passed; not applicable: frozen, rebuilt, faults

with ``record`` holding every figure to the committed ones (25 of 25 at
each level).

============================================  ==================================  ==================================
figure                                        release 1.6 (Q25, R27)              release 1.2 (Q17, R19)
============================================  ==================================  ==================================
partition setup, slow corner                  +1.927 ns                           +1.907 ns
partition hold                                +0.089 ns                           +0.084 ns
partition power at the peak workload          14.544 mW                           14.294 mW
top setup, slow corner                        +1.147 ns                           +1.506 ns
top hold, fast corner                         +0.066 ns                           +0.065 ns
top power at the peak workload (25 C)         107.93 mW                           106.25 mW
block power, leakage bounded at 125 C         110.17 mW                           108.45 mW
top clock skew (sign-off)                     0.730 ns                            --
flat setup (func, mbist / shift, capture)     +1.308 / +0.270 ns                  +1.629 / +0.910 ns
flat hold                                     +0.066 ns                           +0.065 ns
crosstalk bound setup (func / shift)          +0.453 / +0.069 ns                  +0.689 / +0.556 ns
crosstalk bound hold                          +0.022 ns                           +0.039 ns
merged grid drop at 1.25 x peak               0.998% (VSS, ``u_quad1``)           0.984%
current density per cut                       21.89% (VSS TopMetal2)              21.54%
current density per square micron of cut      48.56% (VDD Via4, ``u_quad3``)      48.05%
scan_en in shift, 6,203 loads                 setup +14.251 ns, hold +0.686 ns    not timed
SRAM pin groups at ``clk`` edges              172 of 172 (12 SRAMs)               0 of 172 (synthesized netlists)
hand-off model check                          16 figures, largest 0.9 ps          2.2 ps
============================================  ==================================  ==================================

The memory test ran on the final netlists of both levels with 5,128 cycles
and each of the 12 forced SRAM faults raised its own fail bit alone; the scan
flush passed on 4 and 29 chains, the reset check saw no unknown control
output on the RTL and the netlists, and the antenna rules of the merged GDS
and the minimum-area recheck passed. Flat setup in shift and capture is
+0.270 ns, on ``rst_n`` through the reset bypass within its 8.0 ns bound,
down from +0.910 ns; the crosstalk bound leaves +0.069 ns there.


Not run or not judged
---------------------

- No timed simulation of the final netlists was made for the SRAM pins.
  Their check is structural: every SRAM input pin traces back only to flops
  on ``clk`` whose clears are tied or come from a flop without a clear.
- The repairs were not applied to ``base``, ``g125`` or ``lp``; those are
  built at commit ``363badc``.
- The locked testbench's four-cycle rule on ``ro_valid`` in memory test mode
  is stricter than the interface. An RTL that sent the three words the
  interface allows would fail it at any phase, so ``mbist_readout_pause``
  depends on the readout side's present latencies to reach a bank read in
  flight; a changed readout pipeline could leave it passing without reaching
  one.
- ``mbist_reset_streams`` forbids any transfer with the mode at 1, which is
  stricter than the interface's three edges on entry; the repaired RTL
  passes it.
