TopMetal2 wide-line space
=========================

The kit's rule TM2.bR holds two TopMetal2 lines at least 5.0 um apart where
at least one of them is wider than 5.0 um and they run side by side for more
than 50 um. The compact top's grid broke it: its TopMetal2 straps of 10 um
stood in VSS and VDD pairs 2 um apart, its TopMetal2 ring had lines of 10 um
2 um apart, and its highest VDD strap ended 4.34 um from the ring. Sign-off's
DRC passed that layout (runs R27 to R31).

The deck
--------

``scripts/topmetal2_wide_space.drc`` checks the rule. It takes the parts of
TopMetal2 that are wider than 5.0 um (shrunk by 2.5 um from each side and
grown back), and marks any TopMetal2 edge under 5.0 um from them over a
projected run of at least 50.001 um. Its separation check is transparent: a
wide line lies on the layer's own edge, and a shielded check lets that edge
hide the other line of the pair. Each gap is one marker. The top's sign-off
runs it as one of its own decks (``decks.own``), whose items are
``own/topmetal2_wide_space``.

``make topmetal2-space-test`` (in ``make test``) runs the deck on a layout of
nine line pairs that ``scripts/topmetal2_space_test.py`` writes. Five break
the rule: 10 um lines 2 um apart, 4.995 um apart, a 10 um line 2 um from a
2 um line, 10 um lines 2 um apart over 50.01 um, and a vertical pair. Four
keep it: 10 um lines 5.0 um apart, 2 um apart over exactly 50 um, 5.0 um
lines 2 um apart, and lines end to end. The test passes only when each of
the five gaps has one marker and nothing else is marked. It failed on three
changed copies of the deck: without ``transparent`` (1 of 5 marked), with
runs of 50 um counted (a sixth marker), and with the 5.0 um lines taken as
wide (a sixth marker).

The kit's main deck, run in KLayout 0.30.8 with its TopMetal2 table on the
same layout, marked only the 10 um line beside the 2 um line, and none of
the pairs of wide lines.

``make topmetal2-space`` runs the deck on the top's GDS alone. On the top
built from commit ``35a2c97`` it gave 18 markers:

=============================================  =======  =====================================
gap                                            markers  place (um)
=============================================  =======  =====================================
ring, south, between the VDD and VSS lines     1        y 14.24 to 16.24, x 11.18 to 2,752.18
strap pairs, VSS below VDD                     15       y 50.24 + 120k to 52.24 + 120k, across the die
highest VDD strap and the ring's VSS line      1        y 1,742.24 to 1,746.58
ring, north                                    1        y 1,756.58 to 1,758.58
=============================================  =======  =====================================

The grid
--------

The straps stay 10 um wide at a pitch of 120 um, and the two of a pair now
stand 5.0 um apart. The first VSS strap is centred 10.5 um above the core's
south edge, so VSS straps are centred at y = 40.74 + 120k um and VDD straps
at 55.74 + 120k um. The highest VDD strap then keeps 5.84 um from the ring,
and the pair in the pin channel (VSS 635.74 to 645.74 um, VDD 650.74 to
660.74 um) lies within the channel's rows (629.92 to 679.76 um). The
TopMetal2 ring has lines of 8.5 um 5.0 um apart, so it keeps the 22 um band
of the TopMetal1 ring and its outer edge 4.24 um from the north and south
edges; each of its corners holds 20 TopVia2 cuts to the TopMetal1 ring. The
ten taps follow the straps: VDD at 295.74, 895.74 and 1,495.74 um west and
535.74 and 1,135.74 um east, VSS at 640.74 and 1,240.74 um west and 280.74,
880.74 and 1,480.74 um east. The west VSS tap at two thirds of the height
moved from the strap at 1,125.24 um to the one at 1,240.74 um, now the
nearer. The partition has no TopMetal2 and did not change.

Trials
------

The grid moved every TopVia2 array. The top's placement came out different
from the first global placement on, and so did its routing: of the 24,739
cells that the placement DEFs of W1 and of the build from ``35a2c97`` both
hold, 23,103 stand elsewhere.

W1 is the top of commit ``093cdbd`` on the partition of commit ``35a2c97``.
Its TM2.bR deck found no marker. Sign-off failed one check, ``electrical``:
bank 1's ``A_BIST_ADDR[5]`` and ``B_BIST_ADDR[5]`` read a slew of 0.717 ns
at the slow corner against 0.595 ns. The late repair had put a buffer in the
gap between bank rows B and C, north of bank 1, whose pins face south, and
the router took its new net 1,309 um round the SRAM on Metal4 and Metal5 (in
the build from ``35a2c97`` the same net ran 279 um over the SRAM on
TopMetal1). The late repair's own view ended at setup -0.752 ns with 2 slews
and 1 capacitance over their limits. The flat crosstalk bound also failed in
shift and capture: ``rst_n`` to ``u_quad3``'s input registers at -0.266 ns,
0.843 ns under the same path at factor 1 (+0.578 ns), through a
``sg13g2_buf_1`` with 163 fF and an ``sg13g2_inv_4`` with 531 fF of load in
the top. Setup at sign-off was +0.731 ns, hold +0.080 ns, and the merged
grid's drop 1.002%.

W2 is the top of commit ``5ff228b`` on the same partition. The late repair
runs up to two more rounds of ``repair_design`` on its routed and extracted
parasitics, and the layout flow times ``rst_n`` and ``ro_rst_n`` 0.8 ns
inside their bound, as the speed grade does. Its own view ended the first
round at setup -0.198 ns, hold +0.114 ns, slew 0 and capacitance 3, and one
more round, which rerouted 16 nets, left capacitance 0. The global route
ended 141 tracks on 136 gcell edges over the router's derated capacity, none
short of tracks, and detailed routing ended with no violation. Sign-off's
``electrical`` (37 of 37), ``parasitics`` and ``slack`` passed, with setup
+1.034 ns and hold +0.081 ns; flat timing read +1.192 ns (shift +2.023 ns)
and the crosstalk bound +0.740 ns (shift +1.581 ns), hold under the bound
+0.035 ns. The TM2.bR deck found no marker.

Run of record
-------------

Q28 and R32 are one ``make signoff`` from a clean checkout of commit
``5ff228b`` with a new empty build folder. Every stage ended with exit 0 in
4,804 s::

   layout-quad 96 s exit 0
   signoff-quad 1567 s exit 0
   models-quad 10 s exit 0
   layout-top 207 s exit 0
   simulation 76 s exit 0
   antenna-strict 1302 s exit 0
   signoff-top 2665 s exit 0
   min-area-recheck 5 s exit 0
   handoff 21 s exit 0
   scan-en-timing 10 s exit 0
   flat-timing 58 s exit 0
   grid 256 s exit 0

The partition's final DEF is byte for byte that of the build from
``35a2c97``, and the top's components, nets and special nets are W2's. Both
levels ended in ``SIGNOFF PASS cep_quad-compact: 29 passed`` and
``SIGNOFF PASS cep_top-compact: 30 passed``. The top's ``drc`` check lists
``own/topmetal2_wide_space`` (1 rule ran, no marker) beside the kit's 862
rules. The release runs of the same checkout (``signoff run
signoff/NAME.toml --release``, 7 jobs each, side by side) ended in
``SIGNOFF PASS cep_quad-compact: 30 passed`` and
``SIGNOFF PASS cep_top-compact: 31 passed``, with ``record`` 25 of 25 at each
level and the top's draw of mutants at 28 of 30 (survivors 14 and 28, as
before). The late repair's report::

   eco: before hold -0.145 setup -2.436 slew 31 capacitance 104 fanout 0
   eco: 2292 nets rerouted
   eco: after hold 0.114 setup -0.198 slew 0 capacitance 3 fanout 0
   eco: limits round 2: 16 nets rerouted
   eco: after limits round 2 hold 0.114 setup -0.197 slew 0 capacitance 0 fanout 0

=====================================  ============================================  ===========================================
figure                                 R32 and Q28                                   R31 and Q27 (grid of 2 um pairs)
=====================================  ============================================  ===========================================
top setup, slow corner                 +1.034 ns (``host_valid`` into the host        +0.905 ns
                                       decoder); shift +2.189 ns
top hold, fast corner                  +0.081 ns                                      +0.074 ns
partition setup, hold                  +1.927 ns, +0.089 ns                           the same
flat timing, setup                     +1.192 ns (func, capture, mbist),              +0.904 ns, +0.868 ns
                                       +2.023 ns (shift)
flat hold, fast corner                 +0.081 ns                                      +0.074 ns
crosstalk bound, setup                 +0.740 ns, shift +1.581 ns                     +0.713 ns, +0.128 ns
crosstalk bound, hold                  +0.035 ns                                      +0.023 ns
top power at 25 C                      107.61 mW                                      107.58 mW
clock skew of the top                  0.581 ns                                       0.659 ns
cell area of the top                   617,237 um²                                    618,665 um²
wire length of the top                 2.80362 x 10^6 um                              2.73117 x 10^6 um
global route over derated capacity     141 tracks on 136 gcell edges                  25 tracks on 24 edges
merged drop at 1.25 x peak             1.002% (VSS, ``u_quad1``, P&R solver)          0.999%
current density per cut                21.88% (VSS TopMetal2 at the east tap          21.92%
                                       at y = 280.74 um)
current density per um² of cut         48.23% (VDD Via4 at ``u_quad3``'s map SRAM)     48.60%
``scan_en`` in shift                   6,219 loads, setup +15.844 ns, hold            6,219 loads, +16.222 ns,
                                       +0.682 ns at the fast corner                   +0.779 ns
SRAM pin groups                        172 of 172 (top), 11 of 11 (partition)         172 of 172 (top)
memory test on the final netlists      5,128 cycles, each of 12 forced faults         the same
                                       raises its own fail bit alone
hand-off models                        16 figures, largest difference 2.0 ps          0.8 ps
TM2.bR markers                         0                                              18
=====================================  ============================================  ===========================================

With the leakage of every cell bounded at the rated 125 C junction the
peak workload draws 109.85 mW (91.54 mA a rail), of which 2.26 mW is that
bound. The merged grid's drop at 1.25 times that power is 0.801% of VDD and
1.002% of VSS (P&R solver; OpenROAD 0.774% and 0.968%), against the limit of
2%. The ten taps' currents are in Glockner-CEP integration notes, Supply.
