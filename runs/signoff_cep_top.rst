Sign-off of cep_top
===================

Run R32
-------

The top of release 1.9, with the grid of 5.0 um TopMetal2 pairs: ``make
signoff`` in a clean checkout of commit 5ff228b, with an empty build folder,
which built both levels from the RTL, signed off the partition (Q28) and
built the top on the partition's hand-off models (record TopMetal2 wide-line
space). The top's check lines, copied from the stage's log with the notes
left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  antenna      1 of 1 items passed, 258 s
   PASS  grid         7 of 7 items passed, 265 s
   PASS  placement    3 of 3 items passed, 403 s
   PASS  crossings    15 of 15 items passed, 640 s
   PASS  routing      6 of 6 items passed, 647 s
   PASS  macros       11 of 11 items passed, 864 s
   PASS  parasitics   3 of 3 items passed, 931 s
   PASS  electrical   37 of 37 items passed, 932 s
   PASS  corners      18 of 18 items passed, 934 s
   PASS  slack        90 of 90 items passed, 935 s
   PASS  lvs          11 of 11 items passed, 1172 s
   PASS  coverage     3 of 3 items passed, 1287 s
   PASS  power        4 of 4 items passed, 1725 s
   PASS  rtl          6 of 6 items passed, 1768 s
   PASS  bench        16 of 16 items passed, 1846 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  gatesim      24 of 24 items passed, 1954 s
   PASS  exceptions   3 of 3 items passed, 2267 s
   PASS  clocks       32 of 32 items passed, 2268 s
   PASS  constrained  33 of 33 items passed, 2269 s
   PASS  sdc          43 of 43 items passed, 2273 s
   PASS  mutants      2 of 2 items passed, 2450 s
   PASS  drc          4 of 4 items passed, 2656 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cep_top-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``drc`` check's items are ``own/topmetal2_wide_space`` (1 rule ran),
``gds/wires``, ``gds/cells`` and ``deck`` (862 KLayout rules), all passing.
Setup at the slow corner is +1.034 ns, hold at the fast corner +0.081 ns,
power 107.61 mW and the IR check's drop 0.62%.

Run R19
-------

The release run of the compact outline: ``make signoff`` in a clean checkout
of commit af2d026, with an empty build folder. It built both levels from the
RTL, signed off the partition (Q17), wrote the partition's hand-off models
from Q17's parasitics and built the top on them. The late repair timed setup
at the slow corner with the crosstalk bound's late coupling: on its own
extraction it went from hold -0.071 ns and setup -1.557 ns (with 50 slew and
94 capacitance misses under that coupling) to hold +0.078 ns and setup
-0.047 ns, and rerouted 1,567 nets. The routed trunk check passed (38 nets,
3,057 um on Metal4 and 4,375 um on Metal5), and the global route ended 25
tracks over on 24 gcell edges, none short of tracks.

The top's sign-off stopped at once, because the build folder held the
output of a run that had been stopped in another checkout, whose folder name
was then linked to this build (``holds files that signoff did not write``).
That folder was removed, and the top's sign-off and the stages after it were
run by hand with the Makefile's own commands, which ``build/signoff/stages.txt``
records::

   layout-quad 91 s exit 0
   signoff-quad 835 s exit 0
   models-quad 9 s exit 0
   layout-top 253 s exit 0
   signoff-top 2 s exit 2
   simulation 99 s exit 0
   resumed 2026-12-21T05:40:36Z af2d026: signoff-top and later stages again, by hand
   antenna-strict 1202 s exit 0
   signoff-top 2947 s exit 0
   min-area-recheck 5 s exit 0
   handoff 23 s exit 0
   flat-timing 67 s exit 0
   grid 282 s exit 0

The top's check lines, copied from the stage's log with the notes left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  crossings    13 of 13 items passed, 176 s
   PASS  placement    3 of 3 items passed, 222 s
   PASS  bench        16 of 16 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 537 s
   PASS  parasitics   3 of 3 items passed, 663 s
   PASS  electrical   37 of 37 items passed, 665 s
   PASS  corners      18 of 18 items passed, 682 s
   PASS  macros       11 of 11 items passed, 785 s
   PASS  slack        90 of 90 items passed, 810 s
   PASS  routing      6 of 6 items passed, 811 s
   PASS  power        4 of 4 items passed, 844 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  lvs          11 of 11 items passed, 1238 s
   PASS  gatesim      24 of 24 items passed, 1300 s
   PASS  rtl          6 of 6 items passed, 1313 s
   PASS  exceptions   3 of 3 items passed, 1707 s
   PASS  clocks       32 of 32 items passed, 1708 s
   PASS  constrained  33 of 33 items passed, 1708 s
   PASS  sdc          43 of 43 items passed, 1711 s
   PASS  mutants      2 of 2 items passed, 1867 s
   PASS  drc          3 of 3 items passed, 2939 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cep_top-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

===========================  ==============================================
figure                       value
===========================  ==============================================
setup slack, slow corner     +1.506 ns
hold slack, fast corner      +0.065 ns (at least +0.05 ns)
power, peak workload         106.25 mW at 25 C (sign-off's power check);
                             108.45 mW with leakage bounded at 125 C
placed standard cells        29,461 in the top and 4 x 8,599 in the
                             partitions, 63,857 in all, with 12 SRAMs
mutants                      28 of 30 and 20 of 20 (survivors 12 and 27)
die                          2,763.36 x 1,772.82 um, 4,898,940 um2 at
                             1.559:1 (compact goals: at most 4,900,000 um2,
                             1.55 to 1.65:1)
===========================  ==============================================

Release 1.2
~~~~~~~~~~~

The same checkout of commit af2d026 then ran ``signoff run
signoff/NAME.toml --release`` at both levels, each with its own output
folder, the partition's beside the top's sign-off (32 minutes) and the top's
beside a run of the continuous integration (28 minutes)::

   SIGNOFF PASS cep_quad-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cep_top-compact: 31 passed; not applicable: frozen, rebuilt, faults

Each ``record`` compared the run's figures with those that Q17 and R19 had
written to ``runs/signoff.csv``. At a release the second bench does not
count: the partition's mutants passed with 29 of 30 and 18 of 20 (survivors
6, 92 and 107). Commit af2d026 is release 1.2.

Run R18
-------

The base outline rebuilt: one ``make signoff VARIANT=base SIGNOFF_RECORD=``
in a clean checkout of commit 1785115, with an empty build folder, so that
each level's sign-off held its figures to release 1.1's records instead of
writing them. The partition (Q16) and the top are byte for byte the routed
DEFs of Q12 and R14, and the top's check lines end::

   PASS  drc          3 of 3 items passed, 2881 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS cep_top-base: 31 passed; not applicable: frozen, rebuilt, faults

Setup +1.691 ns, hold +0.064 ns and 102.78 mW are release 1.1's figures.
Every later stage passed too (flat timing, the grid with the per-cut reading,
antenna-strict, the memory test, the scan flush and the hand-off). The merged
grid lists its worst via per square micron of cut at 99.81% (VDD TopVia1 over
the map SRAM of ``u_quad0``), which the base outline does not judge. The run
took 77 minutes beside other runs.

The shared layout scripts changed after commit 1785115 (the partition
diodes, the late repair and flat timing), each behind a setting or a cell
that only the compact outline has. On commit d890e9e the base top was built
again from its placement through the late repair
(``make VARIANT=base cts-top global-route-top route-top final-top eco-top``),
and its final DEF and netlist are byte for byte R14's.

Run R17
-------

The second ``make signoff`` of the compact outline, in a clean checkout of
commit 99648d6. The top was built on the hand-off models of Q15 and its
sign-off ended in SIGNOFF PASS::

   PASS  mutants      2 of 2 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 2990 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cep_top-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup was +1.613 ns and hold +0.066 ns at the fast corner, power 106.09 mW at
25 C. The goals item holds the compact die (4,898,940 um2, at most
4,900,000) and its aspect ratio (1.559:1). Flat timing stopped first on the
spare cells' open outputs (STA-0231) and, once it read them, passed, but the
crosstalk bound missed by 0.605 ns on bank 7's read data (Flat timing across
the hierarchy). The late repair now times setup at the slow corner with the
bound's late coupling, and R19 is the run with that repair.

Run R14
-------

The final run of release 1.1: one ``make signoff`` in a clean checkout of
commit a69cad5, with an empty build folder. It built both levels from the
RTL, signed off the partition (Q12), wrote the partition's hand-off models
from Q12's parasitics, built the top on those models and ran the top's
sign-off with ``--record``. The top's routed DEF is byte for byte that of R13
below. The check lines, copied from the stage's log with the notes left
out::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  antenna      1 of 1 items passed, 177 s
   PASS  crossings    13 of 13 items passed, 194 s
   PASS  bench        16 of 16 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 418 s
   PASS  electrical   37 of 37 items passed, 440 s
   PASS  corners      18 of 18 items passed, 441 s
   PASS  macros       11 of 11 items passed, 509 s
   PASS  slack        90 of 90 items passed, 536 s
   PASS  power        4 of 4 items passed, 537 s
   PASS  coverage     3 of 3 items passed, 594 s
   PASS  routing      6 of 6 items passed, 621 s
   PASS  ir           2 of 2 items passed, 688 s
   PASS  gatesim      24 of 24 items passed, 727 s
   PASS  rtl          6 of 6 items passed, 842 s
   PASS  lvs          11 of 11 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 1396 s
   PASS  clocks       32 of 32 items passed, 1396 s
   PASS  constrained  33 of 33 items passed, 1397 s
   PASS  sdc          43 of 43 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 2302 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, rebuilt, faults, record

===========================  ==============================================
figure                       value
===========================  ==============================================
setup slack, slow corner     +1.691 ns (shift +2.449 ns)
hold slack, fast corner      +0.064 ns (every mode; slow corner +0.237 ns)
static IR drop               0.63% (limit 1.0%), fed only at the ten
                             TopMetal2 taps, typical corner at 25 C
power, peak workload         102.78 mW at 25 C (sign-off's power check);
                             104.93 mW with leakage bounded at 125 C
                             (Merged supply grid)
placed standard cells        27,418 in the top and 4 x 8,517 in the
                             partitions, 61,486 in all, with 12 SRAMs
mutants                      28 of 30 and 20 of 20 (survivors 12 and 27,
                             see Mutants)
die                          2,978.40 x 1,863.54 um, 5,550,368 um2 (goal at
                             most 5,551,000)
===========================  ==============================================

The whole ``make signoff`` took 59 minutes. The partition's sign-off now
comes before the top's layout, which reads its models. Its stages, from
``build/signoff/stages.txt`` (three at a time where their inputs allowed)::

   layout-quad 84 s exit 0
   signoff-quad 795 s exit 0
   models-quad 7 s exit 0
   layout-top 161 s exit 0
   simulation 83 s exit 0
   antenna-strict 839 s exit 0
   signoff-top 2308 s exit 0
   min-area-recheck 4 s exit 0
   handoff 25 s exit 0
   flat-timing 60 s exit 0
   grid 197 s exit 0

Release 1.1
~~~~~~~~~~~

After the ``make signoff`` above, the same checkout of commit a69cad5 ran
``signoff run signoff/NAME.toml --release`` at both levels, each with its own
output folder::

   SIGNOFF PASS cep_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cep_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run took 29 minutes and the top's 33, side by side
and beside a run of the continuous integration. At a release the second bench
of the Mutants record does not count: the partition's mutants check passed
with 29 of 30 and 18 of 20 (survivors 6, 92 and 107), the top's with 28 of 30
and 20 of 20 (survivors 12 and 27). Each ``record`` compared the run's
figures with those that Q12 and R14 had written to ``runs/signoff.csv``.
Commit a69cad5 is release 1.1.

Run R13
-------

The top rebuilt from its placement on the partition's hand-off models, with
Q11 as the partition, in a working build (Partition timing models at the
top). The late repair stage found hold at -0.102 ns on its own extraction,
inserted 63 hold buffers and rerouted 120 nets, for +0.086 ns. Its whole
sign-off run, without ``--record`` and with the testbench of release 1.0,
ended in ``SIGNOFF PASS cep_top: 31 passed; not applicable: frozen, rebuilt,
faults`` (``record`` passed 24 of 24 items against release 1.0's ``runs/signoff.csv``), with setup
+1.691 ns and hold +0.064 ns.

Run R12
-------

The final run: one ``make signoff`` in a clean checkout of commit 7b6c73d,
with an empty build folder, which built both levels from the RTL and ran the
partition's sign-off (Q11) and then the top's with ``--record``, on the
partition that Q11 had judged. The top's layout is that of R11 with the row
cut of ``flow/cep_top/fill_rows.tcl`` corrected (see Top-level clock tree and
routing runs). The check lines, copied from the stage's log with the notes
left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  placement    3 of 3 items passed, 157 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  bench        16 of 16 items passed, 175 s
   PASS  crossings    13 of 13 items passed, 218 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  electrical   37 of 37 items passed, 433 s
   PASS  corners      18 of 18 items passed, 436 s
   PASS  slack        90 of 90 items passed, 439 s
   PASS  coverage     3 of 3 items passed, 441 s
   PASS  grid         7 of 7 items passed, 521 s
   PASS  power        4 of 4 items passed, 614 s
   PASS  routing      6 of 6 items passed, 619 s
   PASS  macros       11 of 11 items passed, 742 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  rtl          6 of 6 items passed, 845 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  lvs          11 of 11 items passed, 933 s
   PASS  exceptions   3 of 3 items passed, 1218 s
   PASS  clocks       32 of 32 items passed, 1218 s
   PASS  constrained  33 of 33 items passed, 1218 s
   PASS  sdc          43 of 43 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 2268 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS cep_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every part of the kit's decks ended, in 5 to 14 minutes each (main rules:
front 5.3, back 5.4, wells 6.3; extra rules: 6.5 to 14.2), on one thread in
flat mode, and none marked anything. No minimum-area marker stands inside a
partition's black box any longer, so ``make min-area-recheck`` has no marker
to measure; the pending list is empty.

===========================  ==============================================
figure                       value
===========================  ==============================================
setup slack, slow corner     +1.622 ns (shift +1.807 ns)
hold slack, fast corner      +0.080 ns (every mode; slow corner +0.209 ns)
static IR drop               0.63% (limit 1.0%), fed only at the ten
                             TopMetal2 taps
power, peak workload         102.99 mW: the top's cells and SRAMs 45.98 mW
                             and 14.25 mW for each partition
routed standard cells        27,998 in the top (1,564 antenna diodes among
                             them) and 4 x 8,517 in the partitions, 62,066
                             in all, with 12 SRAMs
die                          2,978.40 x 1,863.54 um, 5,550,368 um2 (goal at
                             most 5,551,000)
===========================  ==============================================

The whole ``make signoff`` took 52 minutes. Its stages, from
``build/signoff/stages.txt`` (three at a time where their inputs allowed)::

   layout-quad 84 s exit 0
   layout-top 204 s exit 0
   simulation 76 s exit 0
   signoff-quad 662 s exit 0
   antenna-strict 928 s exit 0
   signoff-top 2275 s exit 0
   min-area-recheck 4 s exit 0
   flat-timing 20 s exit 0
   handoff 24 s exit 0
   grid 116 s exit 0

Release 1.0
~~~~~~~~~~~

After the ``make signoff`` above, the same checkout of commit 7b6c73d ran
``signoff run signoff/NAME.toml --release`` at both levels, each with its own
output folder::

   SIGNOFF PASS cep_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cep_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's release run took 22 minutes. Its drc ran the kit's main rules
alone, since a release of over 10,000 cells leaves out the extra rules, and
took the partition as a black box passed by Q11. Its ``record`` compared
every figure with those that R12 had written to ``runs/signoff.csv``. Commit
7b6c73d is release 1.0.

Run R11
-------

The layout of R11 (see Top-level clock tree and routing runs) was judged by a
whole run without ``--record``, on the partition of Q9. It ended in
SIGNOFF FAIL on four checks. Timing passed (setup +1.634 ns, hold +0.080 ns).
The layout flow had written the partition's GDS again without a change to
its database, and the new file carried no run of its own, so ``levels``
failed, ``lvs`` could not take the partition as clean, and ``drc`` checked the
partition's SRAM whole, whose own cells stand off the 5 nm grid
(``metal1_pin_Offgrid``, 2,048 markers inside ``u_quad3``). Q10 then judged
that GDS. ``record`` failed because the figures had moved from R10's
(setup, cell area and wire length) and because the power held the top alone
(45.98 mW against 103.45), the partitions having no run of their own. The two markers that the top's own layout caused
were ``NW.b`` (19) and ``pSD.b`` (1), every one where two rows sharing a
rail ended one site apart after the row cut; R12's cut ends them together or
at least 2.4 um apart. Every drc part ended, the longest in 59 minutes.

Run R10
-------

The top's whole sign-off run on the layout of run R10 (RTL of commit 3f7db6e,
flow and constraints of commit 2090ef8: hold repaired with 0.2 ns in hand,
and at the top's own inputs against -0.15 ns for the host and -0.35 ns for
the test inputs), made with ``signoff run signoff/cep_top.toml -j 8 --record``
on the partition of run Q9, whose own run passed. The check lines below are
copied from the run's log, with the one error's path shortened; the notes
under each check are left out.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  bench        16 of 16 items passed, 167 s
   PASS  antenna      1 of 1 items passed, 181 s
   PASS  crossings    13 of 13 items passed, 224 s
   PASS  placement    3 of 3 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  grid         7 of 7 items passed, 293 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  power        4 of 4 items passed, 706 s
   PASS  gatesim      24 of 24 items passed, 715 s
   PASS  macros       11 of 11 items passed, 725 s
   PASS  parasitics   3 of 3 items passed, 869 s
   PASS  electrical   37 of 37 items passed, 880 s
   PASS  slack        90 of 90 items passed, 908 s
   PASS  corners      18 of 18 items passed, 921 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  rtl          6 of 6 items passed, 1444 s
   PASS  lvs          11 of 11 items passed, 1625 s
   PASS  mutants      2 of 2 items passed, 1751 s
   PASS  exceptions   3 of 3 items passed, 1838 s
   PASS  clocks       32 of 32 items passed, 1839 s
   PASS  constrained  33 of 33 items passed, 1839 s
   PASS  sdc          43 of 43 items passed, 1844 s
   ERROR drc          2 of 3 items passed, 11768 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared

   SIGNOFF FAIL cep_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The run took 196 minutes. Its drc check passed its items ``gds/wires`` and
``gds/cells`` (the GDS holds every shape and cell of the database) and
failed on ``run``: of the six parts of the kit's extra rules, the latch-up
part (LU.c and LU.c1) and the front-end part (181 rules) had not ended after
180 minutes each, on one thread in flat mode on the 3 mm die, and were
stopped. The kit's main rules (front end, back end, wells) had ended with no
marker, and the other four extra parts with one marker between them. The
drc check named no rule item, since its run did not end. The miss stands in
``signoff/pending`` as ``cep_top:drc:run``, and the configuration now sets
``patience = 6``, which doubles every time-out of the next run.

The one marker, in the report of an extra part that had ended
(``drc/extra5.lyrdb``)::

   M3.d  Min. Metal3 area (um2) = 0.144
         polygon (2473.965,61.22; 2474.485,61.42), cell cep_top, 0.104 um2

It lies 0.74 um inside ``u_quad3``, above the partition's Metal4 pin
``ev_patch[37]``. The top's drc takes the partition, whose own drc and lvs
passed on the same GDS (run Q9), as a black box: the GDS that it checks
holds the partition's metal near its edge but none of its via cells, so this
Metal3 wire stands there without the Via2 and Via3 landing pads that it
ends in. In the merged GDS of the flow the wire and the pads form one
polygon of 0.1449 um2 (``make min-area-recheck``, which measures the metal
under each such marker in the merged GDS, and which fails with 0.1040 um2
when pointed at the GDS that sign-off checked). When a run of the top's drc
ends, this item will fail as ``rule/M3.d`` and needs a pending row whose
reason starts with ``tool:``; no such row stands now, because R10 did not
judge it.

Main figures of R10, read from the run's timing, power and IR reports:

===========================  ==============================================
figure                       value
===========================  ==============================================
setup slack, slow corner     +1.135 ns (func, capture, mbist; shift +2.178 ns)
hold slack, fast corner      +0.139 ns (every mode; slow corner +0.436 ns)
static IR drop               0.63% of VDD and of VSS (limit 1.0%), fed only
                             at the ten TopMetal2 taps
power, peak workload         103.45 mW: the top's cells and SRAMs 46.44 mW
                             (power/instances.tsv) and 14.25 mW for each
                             partition, from its own run
routed standard cells        32,792 (1,559 antenna diodes among them) and 8
                             bank SRAMs, with four partitions of 8,517
===========================  ==============================================

The project's own checks on the same outputs: flat timing across the
hierarchy passes in every mode and corner (fast hold +0.062 ns, setup
+0.829 ns), the top's EM check gives 24.74% of the LEF limit, the merged
grid of both levels 0.863% drop and 47.27% of the LEF limit, the scan flush
passes on all 29 chains of both routed levels, and the layer-by-layer
antenna deck finds no marker in the merged GDS.

Run time of the drc check
-------------------------

Sign-off's drc runs the kit's rule decks on one thread in flat mode. On R10
the two parts that ran out of time were the latch-up rules (LU.c and LU.c1)
and the front-end part of the extra rules (181 rules, stopped in Act.c). The
partition's drc, on the same decks, took under five minutes a part, so the
time did not follow the die's area alone. The parts' own scripts, as sign-off
wrote them for R10, were run by KLayout on GDS files derived from R10's
checked GDS, one thread each:

==========================================  =========  ==========  =========
GDS                                         part       minutes     markers
==========================================  =========  ==========  =========
R10 as checked (465,315 filler cells)       latch-up   over 180    not ended
R10 as checked                              extra0     over 180    not ended
west quarter of R10 (x 0 to 750 um)         extra0     over 19.5   stopped
R10 with no filler                          latch-up   7.2         0
R10, filler only in gaps up to 10 um        latch-up   8.8         0
R10, filler only in gaps up to 10 um        extra0     18.2        1 (pSD.b)
R10, filler only in gaps up to 10 um        front      5.7         0
R10, filler only in gaps up to 10 um        wells      6.8         0
==========================================  =========  ==========  =========

The cause was the filler. Every row of the top ran the whole width of the
die, including the north band and the ends of the bank band where no cell is
placed, and the fill step covered them with 465,315 two-site filler cells:
cells took 27% of the 609,087 um of row, filler the rest. Each filler cell
holds the substrate and well ties under its rails, with their contacts, so
the tie Activ of every row merged into strips up to 2,900 um long. The
latch-up rules grow each tie contact inside its Activ in 29 steps of
0.21 um, each step a sizing and a Boolean AND with all the Activ of the die,
and Act.c measures the gates' enclosure by that same Activ; in flat mode
both work on the whole strips. The one pSD.b marker lies where the derived
GDS had lost filler by its centre point at a row end, 0.11 um from the next
row's end, which the flow's own cut does not do.

The fix is in the flow (``flow/cep_top/fill_rows.tcl``, before the fill
step): each row keeps only its stretches of cells, a gap of up to 10 um stays
in the stretch and is filled, and a wider gap loses its sites. Fill takes the
wide fill cells as well. The layout of run R11 holds 18,054 filler cells; the
block's GDS leaves Activ and poly fill of the empty areas to the chip, as it
already left metal fill.

Run R9
------

The top's first whole sign-off run on a routed layout, run R9 (RTL of commit
3f7db6e, the flow of commit 706c72f, with its trunk buffers named apart
from their nets), made with ``signoff run signoff/cep_top.toml -j 12 --record``
on the partition of run Q8, whose own run passed. The check lines below are
copied from the run's log as they stood when this record was written; the
notes under each check are left out.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  bench        16 of 16 items passed, 198 s
   FAIL  crossings    11 of 12 items passed, 259 s
   PASS  placement    3 of 3 items passed, 334 s
   PASS  antenna      1 of 1 items passed, 341 s
   PASS  parasitics   3 of 3 items passed, 408 s
   PASS  electrical   37 of 37 items passed, 411 s
   PASS  grid         7 of 7 items passed, 476 s
   PASS  slack        90 of 90 items passed, 492 s
   PASS  corners      18 of 18 items passed, 504 s
   PASS  coverage     3 of 3 items passed, 506 s
   PASS  routing      6 of 6 items passed, 616 s
   PASS  power        4 of 4 items passed, 676 s
   PASS  gatesim      24 of 24 items passed, 744 s
   PASS  macros       11 of 11 items passed, 793 s
   PASS  exceptions   3 of 3 items passed, 1084 s
   PASS  clocks       32 of 32 items passed, 1084 s
   PASS  constrained  33 of 33 items passed, 1086 s
   PASS  sdc          43 of 43 items passed, 1104 s
   PASS  rtl          6 of 6 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1158 s
   PASS  lvs          11 of 11 items passed, 1860 s

The run had not ended when this record was written: the drc check (the
kit's deck with its extra rules, still running after 30 minutes on the 3 mm
die), levels, goals and record had printed no result, so the run has
no verdict yet and the top is not signed off.

The one failing check, as the run printed it::

   FAIL  crossings    11 of 12 items passed, 259 s
           fail reset/rst_n: rst_n reaches u_quad0.rst_n, which is no flip-flop, rst_n reaches u_quad1.rst_n, which is no flip-flop, rst_n reaches u_quad2.rst_n, which is no flip-flop and 1 more

The raw ``rst_n`` reaches the partitions' ``rst_n`` pins, behind which each
partition synchronizes it, as the partition's own run shows (crossings,
reset/rst_n). The configuration now names those pins in a crossing entry of
their own, and ``signoff run signoff/cep_top.toml --only crossings`` passes
13 of 13 items on the same layout.

The first attempt, on the layout of run R8, failed parasitics on 20 trunk
nets, each named like the buffer that drives it, so that the parasitics
reader took the net's nodes for pins of the buffer; and constrained in shift
mode, where a false path through ``scan_en`` had left the crossings
unbounded. R9 carries the fixes of both, and both checks pass above.

Main figures of R9, read from the run's timing and IR reports:

===========================  ===================
figure                       value
===========================  ===================
setup slack, slow corner     +1.812 ns (func, capture, mbist)
hold slack, fast corner      +0.059 ns (shift, capture)
static IR drop               0.63% of VDD (limit 1.0%)
===========================  ===================
