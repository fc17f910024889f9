Runs
====

Every layout run of both levels, one row each. Setup WNS and TNS are read at
the slow corner in the func mode, and hold WNS at the worst corner. Placement
runs are timed with ideal clocks and placement estimates, later stages with
the built tree. Rows that reached sign-off give sign-off's figures. Overflow
counts gcell edges over capacity after global routing, and the DRC count is
the router's violations and the KLayout deck's markers. Area is the die. A
dash means the run did not reach that step. Each run is described in the
record named in the last column.

=====  ========  ==========  =========  ========  =========  ========  =====  ====================  ==========================
run    level     stage       WNS (ns)   TNS (ns)  hold WNS   overflow  DRC    area (um)             record
=====  ========  ==========  =========  ========  =========  ========  =====  ====================  ==========================
Q1     cep_quad  placement   +1.261     0         --         --        --     699.84 x 517.86       Floorplan and placement
T1     cep_top   placement   +0.242     0         --         --        --     2,978.40 x 1,863.54   Floorplan and placement
Q2     cep_quad  placement   +0.916     0         --         0         --     699.84 x 517.86       Floorplan and placement
T2     cep_top   placement   +0.477     0         --         60,133    --     2,978.40 x 1,863.54   Floorplan and placement
T3     cep_top   placement   +0.328     0         --         0         --     2,978.40 x 1,863.54   Floorplan and placement
T4     cep_top   placement   +0.425     0         --         --        --     2,978.40 x 1,863.54   Floorplan and placement
Q3     cep_quad  placement   +1.363     0         --         --        --     699.84 x 517.86       Floorplan and placement
T5     cep_top   placement   +1.196     0         --         --        --     2,978.40 x 1,863.54   Floorplan and placement
Q4     cep_quad  placement   +1.372     0         --         --        --     699.84 x 517.86       Floorplan and placement
T6     cep_top   placement   +1.083     0         --         --        --     2,978.40 x 1,863.54   Floorplan and placement
Q5     cep_quad  clock tree  +1.748     0         +0.100     --        --     699.84 x 517.86       Partition clock tree
Q6     cep_quad  sign-off    +1.988     0         +0.091     0         0, 0   699.84 x 517.86       Partition clock tree
Q7     cep_quad  sign-off    +1.964     0         +0.090     0         0, 0   699.84 x 517.86       Partition clock tree
Q8     cep_quad  sign-off    +1.891     0         +0.090     0         0, 0   699.84 x 517.86       Partition clock tree
C1     cep_top   clock tree  +0.973     0         +0.100     --        --     2,978.40 x 1,863.54   Top clock tree and routing
C3     cep_top   clock tree  +1.361     0         +0.100     --        --     2,978.40 x 1,863.54   Top clock tree and routing
R1     cep_top   routing     +1.520     0         +0.100     2         0      2,978.40 x 1,863.54   Top clock tree and routing
T7     cep_top   final       +1.41      0         +0.100     0         0      2,978.40 x 1,863.54   Top clock tree and routing
R8     cep_top   GDS         +1.79      0         +0.100     2         0      2,978.40 x 1,863.54   Top clock tree and routing
R9     cep_top   sign-off    +1.812     0         +0.059     --        0      2,978.40 x 1,863.54   Sign-off of cep_top
Q9     cep_quad  sign-off    +1.891     0         +0.090     0         0, 0   699.84 x 517.86       Sign-off of cep_quad
R10    cep_top   sign-off    +1.135     0         +0.139     0         0, 1   2,978.40 x 1,863.54   Sign-off of cep_top
Q10    cep_quad  sign-off    +1.891     0         +0.090     0         0, 0   699.84 x 517.86       Sign-off of cep_quad
R11    cep_top   sign-off    +1.634     0         +0.080     6         0, 20  2,978.40 x 1,863.54   Sign-off of cep_top
Q11    cep_quad  sign-off    +1.891     0         +0.090     0         0, 0   699.84 x 517.86       Sign-off of cep_quad
R12    cep_top   sign-off    +1.622     0         +0.080     6         0, 0   2,978.40 x 1,863.54   Sign-off of cep_top
R13    cep_top   sign-off    +1.691     0         +0.064     1         0, 0   2,978.40 x 1,863.54   Sign-off of cep_top
Q12    cep_quad  sign-off    +1.891     0         +0.090     0         0, 0   699.84 x 517.86       Sign-off of cep_quad
R14    cep_top   sign-off    +1.691     0         +0.064     1         0, 0   2,978.40 x 1,863.54   Sign-off of cep_top
Q13    cep_quad  sign-off    +1.907     0         +0.084     0         0, 0   646.08 x 559.44       Partition clock tree
K1     cep_top   placement   +0.352     0         --         --        --     2,763.36 x 1,772.82   Compact top
K2     cep_top   placement   -5.557     -1,534.5  --         --        --     2,763.36 x 1,772.82   Compact top
K3     cep_top   placement   -2.299     -47.85    --         --        --     2,763.36 x 1,772.82   Compact top
K4     cep_top   global      +1.54      0         --         67        --     2,763.36 x 1,772.82   Compact top
                 route
K5     cep_top   global      +1.18      0         --         15        --     2,763.36 x 1,772.82   Compact top
                 route
K8     cep_top   global      +0.98      0         --         7         --     2,763.36 x 1,772.82   Compact top
                 route
K10    cep_top   routing     +1.19      0         --         3         1,420  2,763.36 x 1,772.82   Compact top
K13    cep_top   routing     +1.68      0         --         10        0      2,763.36 x 1,772.82   Compact top
K15    cep_top   late        +0.997     0         +0.010     7         0      2,763.36 x 1,772.82   Compact top
                 repair
K16    cep_top   late        +0.990     0         +0.078     30        0      2,763.36 x 1,772.82   Compact top
                 repair
Q14    cep_quad  sign-off    +1.907     0         +0.084     0         0, 0   646.08 x 559.44       Sign-off of cep_quad
R15    cep_top   routing     --         --        --         --        0      2,763.36 x 1,772.82   Sign-off of cep_top
R16    cep_top   late        +1.579     0         +0.088     --        0      2,763.36 x 1,772.82   Sign-off of cep_top
                 repair
Q15    cep_quad  sign-off    +1.907     0         +0.084     0         0, 0   646.08 x 559.44       Sign-off of cep_quad
R17    cep_top   sign-off    +1.613     0         +0.066     24        0, 0   2,763.36 x 1,772.82   Sign-off of cep_top
Q16    cep_quad  sign-off    +1.891     0         +0.090     0         0, 0   699.84 x 517.86       Sign-off of cep_quad
R18    cep_top   sign-off    +1.691     0         +0.064     1         0, 0   2,978.40 x 1,863.54   Sign-off of cep_top
Q17    cep_quad  sign-off    +1.907     0         +0.084     0         0, 0   646.08 x 559.44       Sign-off of cep_quad
R19    cep_top   sign-off    +1.506     0         +0.065     24        0, 0   2,763.36 x 1,772.82   Sign-off of cep_top
E1     cep_top   change      --         --        --         --        0, --  2,763.36 x 1,772.82   Functional ECO
E2     cep_top   change      +1.620     0         +0.284     --        0, --  2,763.36 x 1,772.82   Functional ECO
E3     cep_top   change      +1.505     0         +0.065     --        0, --  2,763.36 x 1,772.82   Functional ECO
Q18    cep_quad  sign-off    +1.907     0         +0.084     0         0, 0   646.08 x 559.44       Functional ECO
R20    cep_top   sign-off    +1.506     0         +0.065     24        0, 0   2,763.36 x 1,772.82   Functional ECO
E4     cep_top   sign-off    +1.505     0         +0.065     --        0, 0   2,763.36 x 1,772.82   Functional ECO
E5     cep_top   release     +1.505     0         +0.065     --        0, 0   2,763.36 x 1,772.82   Functional ECO
Q19    cep_quad  sign-off    +1.891     0         +0.090     0         0, 0   699.84 x 517.86       Functional ECO
R21    cep_top   sign-off    +1.691     0         +0.064     1         0, 0   2,978.40 x 1,863.54   Functional ECO
QG1    cep_quad  sign-off    +1.207     0         +0.084     0         0, 0   646.08 x 559.44       Speed grade g125
G1     cep_top   slack       +0.805     0         --         --        --     2,763.36 x 1,772.82   Speed grade g125
G2     cep_top   global      +0.95      0         --         20        --     2,763.36 x 1,772.82   Speed grade g125
                 route
G3     cep_top   late        +0.133     --        +0.016     18        0, --  2,763.36 x 1,772.82   Speed grade g125
                 repair
G4     cep_top   slack       +0.470     0         +0.051     32        0, --  2,763.36 x 1,772.82   Speed grade g125
G5     cep_top   slack       +0.468     0         +0.050     32        0, --  2,763.36 x 1,772.82   Speed grade g125
G6     cep_top   slack       +0.513     0         +0.022     14        0, --  2,763.36 x 1,772.82   Speed grade g125
G7     cep_top   placement   -0.699     --        --         --        --     2,763.36 x 1,772.82   Speed grade g125
G8     cep_top   routing     --         --        --         --        --     2,763.36 x 1,772.82   Speed grade g125
G9     cep_top   slack       +0.598     0         +0.062     8         0, --  2,763.36 x 1,772.82   Speed grade g125
Q20    cep_quad  sign-off    +1.207     0         +0.084     0         0, 0   646.08 x 559.44       Speed grade g125
R22    cep_top   sign-off    +0.598     0         +0.062     8         0, 0   2,763.36 x 1,772.82   Speed grade g125
G10    cep_top   release     +0.598     0         +0.062     8         0, 0   2,763.36 x 1,772.82   Speed grade g125
Q21    cep_quad  sign-off    +1.907     0         +0.084     0         0, 0   646.08 x 559.44       Speed grade g125
R23    cep_top   sign-off    +1.506     0         +0.065     24        0, 0   2,763.36 x 1,772.82   Speed grade g125
E6     cep_top   sign-off    +1.505     0         +0.065     --        0, 0   2,763.36 x 1,772.82   Speed grade g125
M3     cep_quad  sign-off    +2.008     0         +0.076     0         0, 0   646.08 x 559.44       Memory test and reset repairs
M4     cep_top   sign-off    +0.893     0         +0.064     --        0, 0   2,763.36 x 1,772.82   Memory test and reset repairs
M8     cep_top   sign-off    +1.176     0         +0.063     --        --     2,763.36 x 1,772.82   Memory test and reset repairs
M9     cep_quad  sign-off    +1.927     0         +0.089     0         0, 0   646.08 x 559.44       Memory test and reset repairs
M9     cep_top   sign-off    +0.842     0         +0.037     --        0, 0   2,763.36 x 1,772.82   Memory test and reset repairs
M10    cep_top   sign-off    +1.200     0         +0.074     --        0, 0   2,763.36 x 1,772.82   Memory test and reset repairs
Q25    cep_quad  sign-off    +1.927     0         +0.089     0         0, 0   646.08 x 559.44       Memory test and reset repairs
R27    cep_top   sign-off    +1.147     0         +0.066     --        0, 0   2,763.36 x 1,772.82   Memory test and reset repairs
R28    cep_top   routing     --         --        --         --        --     2,763.36 x 1,772.82   Memory test at a frame's start
R29    cep_top   sign-off    +0.905     0         +0.074     --        0, 0   2,763.36 x 1,772.82   Memory test at a frame's start
Q26    cep_quad  sign-off    +1.927     0         +0.089     0         0, 0   646.08 x 559.44       Memory test at a frame's start
R30    cep_top   sign-off    +0.905     0         +0.074     --        0, 0   2,763.36 x 1,772.82   Memory test at a frame's start
Q27    cep_quad  sign-off    +1.927     0         +0.089     0         0, 0   646.08 x 559.44       Mutants
R31    cep_top   sign-off    +0.905     0         +0.074     --        0, 0   2,763.36 x 1,772.82   Mutants
W1     cep_top   sign-off    +0.731     0         +0.080     --        0, 0   2,763.36 x 1,772.82   TopMetal2 wide-line space
W2     cep_top   sign-off    +1.034     0         +0.081     --        --     2,763.36 x 1,772.82   TopMetal2 wide-line space
Q28    cep_quad  sign-off    +1.927     0         +0.089     0         0, 0   646.08 x 559.44       TopMetal2 wide-line space
R32    cep_top   sign-off    +1.034     0         +0.081     --        0, 0   2,763.36 x 1,772.82   TopMetal2 wide-line space
=====  ========  ==========  =========  ========  =========  ========  =====  ====================  ==========================

The global routes of Q2, T2 and T3 were side runs from those placements, and
Q5's figures are the flow's own in the layout mode. Q8 is Q7's flow rebuilt
from synthesis on the RTL whose BIST read register loads only with read data
(commit 3f7db6e): the whole sign-off run passed again, at 14.25 mW. The top
runs C1 to R8 give the flow's own figures in the layout mode (hold at the
repair's margin of 0.1 ns); R9 is R8's flow rebuilt from synthesis on the
same RTL, with the trunk buffers named apart from their nets and scan_en held
in shift, and its figures are those of its whole sign-off run in
``runs/signoff_cep_top.rst``, which had not ended in drc when its record
was written. Q9 is Q8 rebuilt from a clean checkout on a replaced machine,
with equal figures. R10 is the top rebuilt on Q9 with the hold repair of the
constraints' layout mode at its own inputs (-0.15 ns host, -0.35 ns test)
and a repair margin of 0.2 ns, which flat timing across the hierarchy called
for; its figures are those of its whole sign-off run, which ended in
SIGNOFF FAIL on drc alone: two parts of the kit's extra rules ran out of
time, and the parts that ended marked one minimum-area error inside a
partition's black box (the DRC count of 1). R11 is the top from its clock
tree with a hold repair margin of 0.1 ns, the rows cut to their stretches of
cells before fill, and the late repair stage (62 hold buffers); its drc ended
in every part and marked 20 notches where two rows sharing a rail ended one
site apart (19 NW.b, 1 pSD.b), besides markers inside a partition that its
run could not take as judged (see Sign-off of cep_top). Q10 is Q9's layout
judged again with its GDS written anew. Q11 and R12 are the final run, one
``make signoff`` from a clean checkout of commit 7b6c73d: both ended in
SIGNOFF PASS, and the release runs of the same checkout too. The overflow
of R11 and R12 counts tracks on six gcell edges over the derated capacity,
none short of tracks. R13 is the top rebuilt from its placement on the
partition's hand-off models, with Q11 as the partition (see Partition timing
models at the top); its late repair added 63 hold buffers, and one gcell edge
stayed one track over the derated capacity after global routing. Q12 and R14
are the final run of release 1.1, one ``make signoff`` from a clean checkout of
commit a69cad5. Q12 repeats Q11 and R14 repeats R13, each with the same
routed DEF, and both ended in SIGNOFF PASS, as did the release runs of the
same checkout. Q13 is the partition of the compact outline, with its spare
cells and widened supply grid (Partition clock tree, routing and sign-off,
Compact outline, and Spare cells). The records are
Floorplan and placement runs, and Partition clock tree, routing and
sign-off.

Q14 and R15 were the first ``make signoff`` of the compact outline from a
clean checkout (commit 1dc0f1d). The partition passed its sign-off, and the
top's layout stopped at the routed trunk check: the drop to ``u_quad0`` ran
4.32 um on Metal3 beside a strap's via stacks. R16 is R15's top routed again
in the same build with a landing buffer at the end of each drop; its
diode at the clk pin first pulled the landing net onto Metal2, and without
it the trunk check passed, with the late repair's figures given. Q15 and R17
are the second ``make signoff`` (commit 99648d6): both levels ended in SIGNOFF
PASS, the grid passed under both readings of the cut layers, and flat timing
passed, but the crosstalk bound missed by 0.605 ns on bank 7's read data
(Flat timing across the hierarchy). R17's overflow counts 25 tracks on 24
gcell edges, none short of tracks. Q16 and R18 are ``make signoff
VARIANT=base SIGNOFF_RECORD=`` from a clean checkout of commit 1785115: both
layouts are byte for byte those of Q12 and R14, and both sign-off runs ended
in SIGNOFF PASS with every figure held to release 1.1's records.

Q17 and R19 are release 1.2, one ``make signoff`` from a clean checkout of
commit af2d026 with the late repair timing setup under the crosstalk bound's
coupling. Both ended in SIGNOFF PASS, as did the release runs of the same
checkout. R19's overflow counts 25 tracks on 24 gcell edges, none short of
tracks.

E1 to E4 are release 1.3's change of the compact top, the map error flag,
made from spare cells on a copy of the final database of release 1.2's top
(record Functional ECO: map error flag). The change routes only its own 26
nets, so no run of it has a global route of the whole top to count. E1 chose
the spare modules, with the router's count only. E2 gives the flag's own
paths (its D pin's setup at the slow corner and hold at the fast corner) on
the trial's extraction, E3 the sign-off slack check of the trial's layout.
Q18, R20 and E4 are release 1.3, one ``make signoff`` from a clean checkout
of commit 323d966: release 1.2's levels, built again and equal to Q17 and
R19 in every recorded figure and, for the top, in every layer of its GDS,
and the changed top, all three ending in SIGNOFF PASS. E5 is the release run
(``signoff run --release``) of the changed top from the same checkout, which
passed as well, as did those of Q18 and R20. Q19 and R21 are ``make signoff
VARIANT=base SIGNOFF_RECORD=`` from a clean checkout of commit deaca60 (the
release's code, with records and documents added): both levels ended in
SIGNOFF PASS with every recorded figure held to release 1.1's (``record``, 24
of 24 at each level).

K1 to K16 are trials of the compact top on the compact partition's placed
abstract and release 1.1's partition models, so their figures are estimates
(see Compact top: floorplan, grid and clock trunk). K1 to K8 give the placed
slack or the global route's, K10 and K13 the global route's slack and the
router's count, K15 and K16 the late repair's figures on its scaled
extraction. K16 is the present compact top; none of them was signed off.

QG1 and G1 to G9 are the trials of the speed grade g125 at 8.00 ns (record
Speed grade g125). QG1 is ``cep_quad-g125`` on release 1.2's partition,
whose only failed check was ``record`` (no row yet); G1 times release 1.3's
top at 8.00 ns (``--only slack``, setup only), with flat timing and the bound
in the record. G2 gives the global route's slack estimate, G3 the late
repair's figures on its own view, G4 to G6 and G9 sign-off's slack check of
the trial's layout, G7 the placed slack before it was stopped and G8 a run
whose trunk check failed after routing. Q20 and R22 are release 1.4, one
``make signoff VARIANT=g125`` from a clean checkout of commit 9be898d; both
ended in SIGNOFF PASS, R22's layout is G9's, and G10 is their release run
(the partition's passed as well). Q21, R23 and E6 are the default ``make
signoff`` from a clean checkout of the same commit: releases 1.2 and 1.3
built again, equal to Q17, R19 and E4 in every recorded figure and, for both
tops, in every layer of their GDS.

P1 to P6 are the trials of the power-recovered variant lp (record Power
recovery): P1 maps sign-off's power of release 1.3's top (E6) and release
1.2's partition (Q21) by group without any layout, P2 to P6 rank layouts by
the layout flow's own power estimate, P4S is ``cep_quad-lp`` on P4's
partition (failed only ``goals`` and ``record``), and P4F times the
partition of P4's flow flat under E6's top. Q22 and R24 are release 1.5, one
``make signoff VARIANT=lp`` from a clean checkout of commit 2651cb1; both
ended OPEN on the power goals alone, and P7, their release run, failed on
them. The first such run, from commit 19d37e8, failed the
top's trunk check and was stopped. Q23, R25 and E7 are the default ``make
signoff``, and Q24 and R26 ``make signoff VARIANT=g125``, from clean
checkouts of the same commit, both with their records held to the committed
figures (``SIGNOFF_RECORD=``). Q24 and R26 ended in SIGNOFF PASS with 30
and 31 checks, every recorded figure held, and both GDS equal to their
committed layer tables (35 and 39 layers).

M1 to M8 are the trials of release 1.6 on the repaired RTL (record Memory
test, reset and scan_en repairs): M3 is a partition sign-off run while its
shift constraints were being edited, M4 the top's first layout and sign-off
(failed on one clock pin over the fanout limit), and M8 the top with the split
and the balance's spacing, judged by sign-off's slack, electrical and clock
checks alone. M9 is the first ``make signoff`` of the repaired design, from
a clean checkout of 2582d68 outside the project's folder (no lock compared),
and M10 its top laid out again from placement. Q25 and R27 are release 1.6, one ``make signoff`` from a clean
checkout of commit 5497a67.

R28 and R29 are the top laid out from the RTL of d646ba8, whose bank SRAM
wrapper sends no read while the memory test holds port B (record Memory test
at a frame's start). R28 stopped at the trunk check, and R29, with the
balance stages kept clear of the TopMetal1 straps, reached sign-off, which
failed only ``levels`` (the partition's report predated the RTL) and
``record``. Q26 and R30 are one ``make signoff`` from a clean checkout of
commit 61402d4.

Q27 and R31 are one ``make signoff`` from a clean checkout of commit
12bc60e, whose RTL, constraints and layout scripts are those of 61402d4 and
whose testbench adds the test ``drop_full_queue`` (record Mutants, A fault
outside the draw). Every stage ended with exit 0 in 2,452 s, both levels
ended in SIGNOFF PASS (29 and 30 passed), and every figure of the record,
``runs/signoff.csv``, came out as Q26's and R30's, so the file did not
change. The release runs of the same checkout (7 jobs each, side by side)
ended in SIGNOFF PASS with 30 and 31 passed and ``record`` 25 of 25 at each
level. The top's release draw of mutants caught 28 of 30; its survivors are
14 (``stage2`` of the store reset synchronizer never reset,
``cep_reset_sync.sv:11``) and 28 (bit 0 of ``map_ready_q`` stuck at 1,
``cep_host.sv:132``), listed as found, not analysed. The partition's release
survivors are 6, 92 and 107, as before.

W1 and W2 are the top with the grid of 5.0 um TopMetal2 pairs, built on
the partition of commit 35a2c97 (record TopMetal2 wide-line space). W1
(commit 093cdbd) failed sign-off's ``electrical`` on a slew at bank 1's
BIST address pins and the flat crosstalk bound on a reset path; W2 (commit
5ff228b) ran sign-off's ``parasitics``, ``electrical`` and ``slack`` alone
and flat timing with the bound, all passing. Q28 and R32 are one ``make
signoff`` from a clean checkout of commit 5ff228b: every stage ended with
exit 0 in 4,804 s, both levels ended in SIGNOFF PASS (29 and 30 passed), the
partition's layout and figures are Q27's, and the top's layout is W2's. The release runs of the same checkout (7 jobs each, side by side)
ended in SIGNOFF PASS with 30 and 31 passed and ``record`` 25 of 25 at each
level; the top's draw caught 28 of 30 mutants (survivors 14 and 28, as in
R31's release run) and the partition's 29 of 30.
