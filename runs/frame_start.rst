Memory test at a frame's start
==============================

A memory test started with ``mbist_mode``, or one cycle after it, in the
first cycles of a READOUT could write a bank SRAM word on port B at the edge
at which a readout read issued before the mode read the same word on port A.
The readout stops issuing at the edge that registers the mode, but a read
needs four more edges to reach the macro (request, select, the bank's pin
register, the macro), and each bank's March C- writes word a at edge S + 3 +
a, where S samples the start. The two-port macro does not resolve such a
read. Its simulation model returns the old word, so every frame looked right
in simulation.

The bank SRAM wrapper now drops ``A_MEN`` and ``A_REN`` while ``bist_active``
holds port B, and the bank returns 0 for a readout read held back (commit
``d646ba8``). Only reads reaching the macro from S + 3 on are held, which
happens only when the start comes with the mode or one cycle after it, and
the test keeps its 5,128 cycles. Only the top's RTL changed, and the
partition's netlist is the same as before.

Test
----

``mbist_frame_start`` (in ``eco/tb_repair.patch``) raises the mode at each of
the 25 edges H to H + 24 after the READOUT header's edge H, with the start at
the same edge and one cycle later, and checks that every data word of the
frame is its count or 0. Because the model hides the fault, the test is run
by ``make bench-frame-start`` with ``tb/sram_collision.sv`` bound into every
bank SRAM, which reports a port-A read and a memory-test write of one word at
one edge. ``make bench-frame-start-before`` runs the same on the RTL of
``b4b9b47``::

   memory test in the first cycles of a READOUT: 50 cases, mode 0 to 24 cycles after the header, start with it and one cycle later, 440 of 800 first data words read as zero
   sram collision watch: 8 SRAMs watched, 1024000 memory-test writes, 1024050 port-A reads with the test holding port B, 24 collisions
   ERROR collision 1337577.65 ns in cep_tb.dut.u_accum.g_bank[0].u_bank.u_sram.u_macro.u_collision: port-A read 1 of word 0 and memory test write 1 of word 0 at one edge

========================================  ======================  ======================
50 cases, 8 banks                         before (``b4b9b47``)    after (``d646ba8``)
========================================  ======================  ======================
bench                                     BENCH PASS              BENCH PASS
collisions                                24                      0
functional port-A reads with port B held  50                      0
first 2N data words read as 0             440 of 800              480 of 800
========================================  ======================  ======================

The collisions fell where the fault report put them: with the start at the
mode's edge, the read at M + 3 met the write of word 0 for d = 7 to 14 and
the read at M + 4 the write of word 1 for d = 14 to 21; with the start a
cycle later, the read at M + 4 met the write of word 0 for d = 6 to 13. The
sign-off bench runs every seventh delay (8 cases) in its memory test run,
which moved the runs' total from 21.6 s to 24.9 s.

Layout
------

R28, the top from the new netlist, stopped at the trunk check::

   trunk: FAIL clk_trunk_west: 4.80 um on Metal3 at (1010.40, 1147.44)

The last balance stage of bank 1's SRAM lead stood under a TopMetal1 strap
(x 1,006.8 to 1,012.8 um), whose via stacks close Metal4, so the trunk net
came down 5.3 um from the stage's input and ran on Metal3. Moving such a
stage to the strap's nearer edge left another stage 22 um from its
neighbour, and that net ran 21.7 um on Metal3. A stage under a strap now goes
4.0 um beyond the strap edge on the side away from its head
(``BALANCE_STRAP_CLEARANCE``). R29 passed the trunk check (42 nets, 2,800 um
on Metal4, 4,825 um on Metal5).

The late repair ended at setup -0.255 ns on its own view (slow corner,
coupling x2 late), on bank 6's read address register ``r_word``: the path
starts at a queue count register under group 3's free tree, whose clock
arrives 0.8 ns later than that of the capture register under group 1, and
crosses 156 um of bank 6's pick logic. A second repair pass on the routed
database gained 0.016 ns and was not kept. Sign-off read setup +0.905 ns on
R29, so the layout was kept, and the run of record's crosstalk bound on the
same layout read +0.713 ns.

Run of record
-------------

Q26 and R30 are one ``make signoff`` in a clean checkout of commit
``61402d4`` beside the project's folder, with a new empty build folder.
Every stage ended with exit 0, in 39 minutes::

   start 2026-12-23T03:46:20Z 61402d4
   layout-quad 53 s exit 0
   signoff-quad 715 s exit 0
   models-quad 5 s exit 0
   layout-top 129 s exit 0
   simulation 40 s exit 0
   antenna-strict 557 s exit 0
   signoff-top 1318 s exit 0
   min-area-recheck 3 s exit 0
   handoff 10 s exit 0
   scan-en-timing 4 s exit 0
   flat-timing 28 s exit 0
   grid 124 s exit 0

::

   SIGNOFF PASS cep_quad-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cep_top-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). After
the run, the release runs of the same checkout (``signoff run
signoff/NAME.toml --release``, 7 jobs each, side by side) ended in::

   SIGNOFF PASS cep_quad-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cep_top-compact: 31 passed; not applicable: frozen, rebuilt, faults

with ``record`` holding every figure to the committed ones (25 of 25 at
each level).

============================================  ==================================  ==================================
figure                                        Q26, R30                            Q25, R27
============================================  ==================================  ==================================
partition setup / hold                        +1.927 / +0.089 ns                  +1.927 / +0.089 ns
partition power at the peak workload          14.544 mW                           14.544 mW
top setup, slow corner                        +0.905 ns                           +1.147 ns
top hold, fast corner                         +0.074 ns                           +0.066 ns
top power at the peak workload (25 C)         107.58 mW                           107.93 mW
block power, leakage bounded at 125 C         109.82 mW                           110.17 mW
top clock skew (sign-off)                     0.659 ns                            0.730 ns
top wire length                               2.731 m                             2.943 m
flat setup (func, mbist / shift, capture)     +0.904 / +0.868 ns                  +1.308 / +0.270 ns
flat hold                                     +0.074 ns                           +0.066 ns
crosstalk bound setup (func / shift)          +0.713 / +0.128 ns                  +0.453 / +0.069 ns
crosstalk bound hold                          +0.023 ns                           +0.022 ns
merged grid drop at 1.25 x peak               0.999% (VSS, ``u_quad1``)           0.998%
current density per cut                       21.92% (VSS TopMetal2)              21.89%
current density per square micron of cut      48.60% (VDD Via4, ``u_quad3``)      48.56%
scan_en in shift                              6,219 loads, setup +16.222 ns,      6,203 loads, setup +14.251 ns,
                                              hold +0.779 ns fast                 hold +0.686 ns fast
SRAM pin groups at ``clk`` edges              172 of 172                          172 of 172
hand-off model check                          16 figures, largest 0.8 ps          16 figures, largest 0.9 ps
============================================  ==================================  ==================================

The memory test ran on the final netlists of both levels with 5,128 cycles,
and each of the 12 forced SRAM faults raised its own fail bit alone. The scan
flush, the reset check, the antenna rules of the merged GDS and the
minimum-area recheck passed.

Not run or not judged
---------------------

- The frame check accepts 0 for any data word of a paused frame, so on its
  own it would pass a design that zeroed more words than it must, and it
  passes on the faulty RTL. Only the collision watch tells the two RTLs
  apart.
- ``mbist_frame_start`` was run at 8 banks only, with ``ro_ready`` at 1 and
  one ``ro_clk`` phase a case. Phases at which the locked testbench's
  four-cycle rule on ``ro_valid`` would fail are skipped.
- The collision watch ran on the RTL. No run of it on the final netlists is
  in the build.
- The bench takes every bank word as 0 after a test, from the end of March
  C-. The interface states this only for a test that ended with no fail bit.
