Sign-off of cep_top
===================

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
