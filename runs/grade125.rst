Speed grade g125
================

The grade runs the compact design's core clock at 8.00 ns (specification,
section Speed grade: 125 MHz). These runs first timed the released layouts at
the new period, then laid the top out again in flow variant ``g125`` until
sign-off and the crosstalk bound passed, and ended in the release run.

Trial G1: the starting map
--------------------------

No layout changed. Release 1.2's routed partition and release 1.3's routed top
(run E4's databases and sign-off parasitics) were timed with the constraints of
the grade (``CEP_CLK_PERIOD=8.00``, ``CEP_CROSSING_NS=7.0``,
``CEP_RESET_NS=7.9``): the partition by its own configuration ``cep_quad-g125``
(run QG1), the top by ``cep_top-g125`` on the partition's models written again
at 8.00 ns (``--only slack,clocks,sdc,constrained``), both levels flat (``make
flat-timing flat-crosstalk``) and the partition alone under the bound
(``FLAT_CROSSTALK_SCOPE=partition``). Every endpoint under +0.3 ns was listed
(``FLAT_LIST_BELOW=0.3``).

============================  ===============  ===============  ===============
figure (ns)                   func             capture          shift
============================  ===============  ===============  ===============
partition sign-off, setup     +1.207           (all modes)
partition sign-off, hold      +0.084           (all modes)
partition alone, bound        +0.974           +0.974           +2.230
top sign-off, setup           +0.805           (all modes)
flat, setup                   +0.928           +0.810           +0.810
flat, hold (fast)             +0.065           +0.065           +0.065
bound, setup                  -0.011           -0.011           +0.456
bound, hold (fast)            +0.039           +0.039           +0.039
============================  ===============  ===============  ===============

mbist reads as func, with the bound at -0.015 ns. The partition's sign-off
passed 29 checks and failed only ``record``, because the configuration had no
recorded row yet. Its timing models at 8.00 ns are byte for byte those at
8.70 ns: they hold arcs, not budgets.

Paths under +0.3 ns, by class:

=================  =====  =========================================================
class              paths  where and why
=================  =====  =========================================================
bank pick          11     under the bound only (12 in mbist): a queue's count to the
                          word register, banks 0, 1 and 7, worst bank 0's
                          ``g_queue[1].count[0]`` to ``r_word[4]`` at -0.011 ns. The
                          word registers of banks 0, 1 and 6 stand west of their
                          columns, so the pick crosses 300 to 600 um of coupled
                          wire (1.11 ns of the bound's cost on the worst).
port budget        0      host inputs +0.805 ns at sign-off (``host_valid`` to
                          ``u_host.run``), the decoder 1,000 um south of its pins
SRAM read          0      the read stage has the SRAM clock's 0.7 ns lead
long link          0      --
crossing           0      --
clock skew         --     0.84 ns at the slow corner in every core path's budget
=================  =====  =========================================================

So the grade's layout must hold each bank's pick and read stage in its own
column, and bring the host decoder's first stage to its pins.

Trials G2 to G5: the grade's top
--------------------------------

Each trial synthesized the patched RTL at 8.00 ns and laid the top out on the
compact floorplan in variant ``g125`` on the grade's partition models. G2 and G3
were judged at placement and global route, G3 to G5 also routed, extracted
(``signoff run --only slack``) and timed flat with the bound.

G2 held each bank's read-stage registers (``last``, ``r_access``, ``r_update``,
``r_read``, ``r_word``, ``r_half``) and the pick logic that only they and the
queues read in the box of the bank's queues (6,051 cells in five boxes, against
3,392). The own-column test then reads 100% for every bank's queues, read stage
and box. Its global route ended 20 gcell edges over by 21 tracks, with +0.95 ns
of setup on the router's estimate.

G3 added the host decoder's first stage: every cell from a host input to the
first registers, and ``host_ready``, 201 cells in a box of 180 x 77 um under
the east end of the host pins' span. The boxes of the queues were filled at
0.55 instead of 0.6, the most that still leaves the trunk's spine below bank
row B, and Metal2 kept 40% of its tracks for global routing instead of 35%.
The host paths gained 0.2 ns (flat +1.026 ns, under the bound +0.898 ns) and the
picks all passed the bound (worst +0.713 ns). The bound then failed in capture
and shift at -0.208 ns on ``rst_n`` to a register of ``u_quad0``: with
``test_mode`` set, rst_n runs through the top (2.18 ns) and the partition's
reset tree (5.67 ns), and the bound took 0.71 ns of coupling on the way, which
the partition's models do not show the top's repair. A run with 100 global
routing iterations instead of 30 left the same overflow (the router stops
after nine).

G4 timed the reset inputs 0.8 ns inside their bound in the layout flow
(``CEP_RESET_LAYOUT_MARGIN``), so repair shortened the top's share. The bound
passed in every mode.

G5 was G4 on four threads, as ``make signoff`` runs it, with the late repair
holding hold at 0.06 ns on its own view wherever it read less than 0.05 ns,
because G4 met the top's hold goal by 0.5 ps.

=============================  ========  ========  ========  ========  ========
figure                         G3        G4        G5        G9        goal
=============================  ========  ========  ========  ========  ========
global route, edges over       18        32        32        8         0
global route, tracks over      20        35        35        8         0
late repair, setup before      -1.704    -2.128    -2.128    -1.909
late repair, setup after       +0.133    -0.396    -0.304    -0.629    0
late repair, hold after        +0.016    +0.056    +0.054    +0.096
nets rerouted by it            2,204     3,024     3,401     3,304
slow skew (ns)                 0.978     0.783     0.787     0.791     0.61
sign-off setup (ns)            --        +0.470    +0.468    +0.598
sign-off hold, fast (ns)       --        +0.051    +0.050    +0.062    +0.05
flat setup, func (ns)          +1.005    +0.604    +0.602    +0.692
flat setup, shift (ns)         +0.502    +0.997    +1.051    +0.759
flat hold, fast (ns)           +0.047    +0.051    +0.050    +0.062
bound, func (ns)               +0.713    +0.090    +0.184    +0.070
bound, shift (ns)              -0.208    +0.492    +0.619    +0.254
bound, hold fast (ns)          +0.015    +0.032    +0.043    +0.046
=============================  ========  ========  ========  ========  ========

Capture reads as func in every trial from G4 on, and as shift in G3; mbist
reads as func to within 3 ps. The commit that set G5's settings (ff87342)
quotes G4's bound as G5's; the table gives G5's own.

The late repair's own view holds the reset inputs 0.8 ns inside their bound
from G4 on, so its setup figure reads the layout flow's margin, not sign-off's
bound.

Trials G6 to G8: what did not help
----------------------------------

G6 read the top's constraints again in the late repair with the reset margin
off, so that its view would read sign-off's bound, and gave Metal2 and Metal3
more of their tracks in global routing (adjustments 0.5 and 0.4). Its view
ended at -0.056 ns with 3,624 nets rerouted, but sign-off's hold at the fast
corner fell to +0.022 ns, on scan paths between registers of the host
decoder's first stage that the repair's view read above +0.059 ns. The
constraints read a second time left that view's hold apart from sign-off's,
and the step was dropped. The global route ended 14 edges over; with Metal2
at 0.55 on the same placement it ended 8 edges over by 8 tracks.

G7 and G8 put planned repeaters on every wire longer than a fixed length
before detailed placement (``repair_design -max_wire_length``). At 400 um the
repair inserted 2,045 repeaters on 1,380 nets and warned that its own best
spacing is 1,472 um; placement lost a further 0.04 ns, and the run was
stopped. At 1,000 um it inserted 187 repeaters on 178 nets, but the trunk
check then failed on a balancing stage of group 3's tap, routed 27 um on
Metal3 beside the north edge, so the repeaters were dropped.

Trial G9: the release's settings
--------------------------------

G9 is G5 with Metal2 and Metal3 keeping 45% and 60% of their tracks in global
routing (adjustments 0.55 and 0.4), on four threads. Its global route ends 8
gcell edges over by 8 tracks, each a Metal2 edge of two to six derated tracks
where a TopMetal1 strap pair's via stacks fall into one gcell, or beside the
boxes' west edges. Sign-off's hold at the fast corner is +0.062 ns, and the
crosstalk bound passes in every mode. Eight of its ten worst paths under the
bound are bank 6's pick (``g_queue[2].count[2]`` to ``r_word`` and ``r_half``,
+0.070 to +0.407 ns, 1.2 to 1.3 ns of the bound's cost each), one is bank 6's
``w_data[27]`` to its scan output (+0.238 ns) and one bank 7's write-back
merge (``d_forward[2]`` to ``w_data[29]``, +0.409 ns). Bank 6's box lies in
strip S2, which is 123 um high, so its pick spreads along the strip. The late
repair's own view, with its scaled extraction and the bound's late coupling,
reads -0.629 ns after it on the same picks, with the reset inputs 0.67 ns
inside their layout bound.

Release 1.4: runs Q20, R22 and G10
----------------------------------

A first ``make signoff VARIANT=g125`` in a clean checkout of ed7cc7e failed
the partition's bench checks, because its bench reads the patched copy of the
sources that only the top's synthesis had made by then, and its hand-off and
floorplan checks read a partition variant file that does not exist. The top
it built was G9's, its final DEF equal byte for byte. With those fixed
(75d6e2d, 9be898d), one ``make signoff VARIANT=g125`` ran in a clean checkout
of 9be898d with a new empty build folder, from 17:30 to 19:04 UTC, every stage
ending with exit 0::

   layout-quad 99 s exit 0
   signoff-quad 1183 s exit 0
   models-quad 11 s exit 0
   layout-top 230 s exit 0
   simulation 191 s exit 0
   antenna-strict 1957 s exit 0
   signoff-top 3837 s exit 0
   grade-checks 64 s exit 0
   min-area-recheck 5 s exit 0
   flat-timing 82 s exit 0
   handoff 25 s exit 0
   grid 265 s exit 0

::

   SIGNOFF PASS cep_quad-g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cep_top-g125: 30 passed; not applicable: frozen, rebuilt, faults, record

Q20 is the partition's run and R22 the top's; both wrote their figures to
``runs/signoff.csv``, the first record of these configurations. The top's
final DEF is G9's byte for byte. The grade's own checks of the same run::

   check_periods: PASS build/signoff/cep_quad_g125
   check_periods: PASS build/signoff/cep_top_g125
   slow_1p08V_125C  u_fifo.write_gray  clk  5 yes  0.0214  0.4369  0.3770  0.8353  8.00  6.1861  pass
   crossing skew: pass
   cep_quad: PASS, 0 faults
   cep_top: PASS, 0 faults
   bank 6: 564 registers, 67.2% in its own column (S2 column 0), queues 100.0% of 304, read stage 100.0% of 15, its box 100.0% of 926 cells
   grade-clock: skew 0.791 ns at the slow corner, aim 0.61 ns missed
   layers: 35 layers compared, 0 differ
   PASS  drop 1.069% (12.830 mV) VSS u_quad1 (router), limit 2%
   PASS  current density 23.44% VSS TopMetal2 outside (router), bar 60%, reading per cut
   PASS  current density 52.26% VDD Via4 u_quad3 (openroad), bar 60%, reading per square micron of cut
   model check: pass (16 figures)

The worst path under the crosstalk bound before (trial G1, release 1.3's top)
and after (R22), func at the slow corner::

   G1   path 1 slack -0.0107 from u_accum.g_bank[0].u_bank.g_queue[1].u_queue.count[0]$_DFF_PN0_/Q to u_accum.g_bank[0].u_bank.r_word[4]$_DFF_PN0_/D
        terms bound launch_clock 2.7069 data 6.9097 capture_clock 2.0531 crpr 0.1804 arrival 9.6166 required 9.6059 slack -0.0107
   R22  path 1 slack 0.0697 from u_accum.g_bank[6].u_bank.g_queue[2].u_queue.count[2]$_DFF_PN0_/Q to u_accum.g_bank[6].u_bank.r_word[7]$_DFF_PN0_/D
        terms bound launch_clock 2.6039 data 7.1647 capture_clock 2.2827 crpr 0.1742 arrival 9.7686 required 9.8382 slack 0.0697

Against release 1.3 (run E4, 8.70 ns) and its layout timed at 8.00 ns (G1):

======================================  ==============  ==============  ==============
figure                                  release 1.3     G1 (8.00 ns)    release 1.4
======================================  ==============  ==============  ==============
core period (ns)                        8.70            8.00            8.00
partition setup, hold (ns)              +1.907, +0.084  +1.207, +0.084  +1.207, +0.084
top setup, hold fast (ns)               +1.505, +0.065  +0.805, --      +0.598, +0.062
flat setup func, shift (ns)             +1.629, +0.910  +0.928, +0.810  +0.692, +0.759
flat hold fast (ns)                     +0.065          +0.065          +0.062
bound setup func, shift (ns)            +0.689, +0.556  -0.011, +0.456  +0.070, +0.254
bound hold fast (ns)                    +0.039          +0.039          +0.046
top skew, slow (ns)                     0.84            0.84            0.791
global route, edges over                24              24              8
top cells placed                        29,461          29,461          31,536
power at 125 C (mW)                     108.45          --              118.73
merged drop at 1.25 x peak              0.984%          --              1.069%
worst via per um2 of cut                48.05%          --              52.26%
peak, uniform (events/s)                460 M, 460 M    --              500 M, 500 M
======================================  ==============  ==============  ==============

Release 1.3's flat and bound figures are release 1.2's (R19), which the
change left within a picosecond on the top's sign-off; its skew is R20's
clock report. The release runs of the same checkout, ``signoff run
signoff/NAME.toml --release`` on both grade configurations after the ``make
signoff`` had ended, are run G10::

   SIGNOFF PASS cep_quad-g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cep_top-g125: 31 passed; not applicable: frozen, rebuilt, faults

At the same commit, one ``make signoff`` (the default, ``compact``) in
another clean checkout with a new empty build folder rebuilt releases 1.2 and
1.3 (runs Q21, R23 and E6, side by side with the grade's)::

   SIGNOFF PASS cep_quad-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cep_top-compact: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS cep_top-eco: 31 passed; not applicable: rebuilt, faults, record

Its records left ``runs/signoff.csv`` unchanged, so every recorded figure
equals Q17's, R19's and E4's. Its own checks compared the rebuilt top's GDS
with release 1.2's committed layer table and the rebuilt change's with
release 1.3's (``runs/release_1.3_layers.tsv``, written from E4's GDS)::

   layers: 39 layers compared, 0 differ
   layers: PASS, 0 faults

The recorded figure max_delays_ns
---------------------------------

The figure ``max_delays_ns`` that R22 recorded for ``cep_top-g125`` (14.9)
is not the longest ``set_max_delay``, so it is not held to the locked
``max_delay_ns`` of 8.0 ns. In R22's report it is a figure of the
``exceptions`` check, with no bar, beside ``exceptions`` (16) and
``excepted_endpoints`` (24,040). The effective SDC of every mode holds three
bounds, 7.0 ns from ``clk`` to ``ro_clk`` and back and 7.9 ns from ``rst_n``
and ``ro_rst_n``. The report does not define the figure, but it equals the
sum of the two distinct values (7.0 + 7.9), and the other rows of
``runs/signoff.csv`` read the same way: 8 where both bounds are 8.0 ns, and
7.9 for ``cep_quad-g125``, whose only bound is the reset's. The limit
``max_delay_ns`` bounds the longest ``set_max_delay`` and is judged by the
``sdc`` check in its items ``limits/func``, ``limits/shift``,
``limits/capture`` and ``limits/mbist``. All four passed in R22 ("holds at 3
corners"), with 7.9 ns as the longest bound in every mode, and again in the
release run G10, whose report gives the same 14.9. The items do not print
the value that they compared. This was read from R22's report and effective
SDCs and from G10's report, and no check was run again.
