# Glockner-CEP

Glockner-CEP is the centroiding event processor of an electron camera's
readout ASIC, in IHP SG13G2 at 115 MHz. Four copies of the hardened partition
`cep_quad`, one per sensor quadrant, turn thresholded 5x5 patches into
positions in 1/256 pixel through a per-quadrant correction map. The top
`cep_top` steers the four position streams through a crossbar into eight
accumulator banks that histogram a region-of-interest window, takes its
configuration from a 32-bit host stream and sends the counts out on an 80 MHz
readout stream.

<img src="doc/images/cep_top_compact_routed.png" width="560" alt="cep_top, compact outline, routed: the four partitions along the south edge, bank rows A and B facing the strip between them, row C back to back with row B, the side area to the west, the TopMetal2 straps across the die">

The block comes in two outlines. `compact` (the default) stands the eight
banks in three rows over a narrower partition row, carries spare cells in
both levels for a later metal-only change, and sizes its supply vias for both
readings of a cut layer's current limit. Since release 1.6 it is built from
the repaired RTL, which holds release 1.3's map error flag. `base` is release
1.1's outline, and `g125` (release 1.4, the core clock at 8.00 ns) and `lp`
(release 1.5, power recovered) are implementations of release 1.3's function.
Those three do not carry the repairs of releases 1.6 and 1.7: they are built at commit
`363badc` (`make signoff VARIANT=base`, `g125` or `lp` there), and this
commit's Makefile stops on them.

## Release 1.9: TopMetal2 wide-line space

The kit's rule TM2.bR holds TopMetal2 lines 5.0 um apart where one of them is
wider than 5.0 um and they run side by side for more than 50 um. The compact
top broke it at 18 places, `cep_top-compact:drc:rule/TM2.bR`: its 10 um
straps stood in VSS and VDD pairs 2 um apart (15 gaps), its TopMetal2 ring
had lines of 10 um 2 um apart (north and south), and its highest VDD strap
ended 4.34 um from the ring. Sign-off's DRC passed it. The kit's deck, run
on a test layout in KLayout 0.30.8, marks a wide line beside a narrow one but
no pair of wide lines.

- An own deck, `scripts/topmetal2_wide_space.drc`, checks the rule, and the
  top's sign-off runs it (`decks.own`, item `own/topmetal2_wide_space`).
  `make topmetal2-space-test`, in `make test`, runs it on nine line pairs,
  where exactly the five that break the rule must be marked; it failed on
  three changed copies of the deck. `make topmetal2-space` runs it on the
  top's GDS: 18 markers on the top built from commit `35a2c97`, 0 now.
- The straps of a pair now stand 5.0 um apart (VSS centred at
  y = 40.74 + 120k um, VDD at 55.74 + 120k um), and the TopMetal2 ring has
  lines of 8.5 um 5.0 um apart in the same 22 um band. The ten taps moved
  with the straps (`signoff/variant/cep_top.compact.toml`).
- The new grid moved every TopVia2 array, and the top's placement and
  routing came out different. The first such build (trial W1) missed a slew
  limit at bank 1's BIST address pins, where the router had taken a net of
  the late repair 1,309 um round the SRAM, and the flat crosstalk bound on a
  reset path into `u_quad3` by 0.266 ns. The late repair now runs up to two
  more rounds of slew, capacitance and fanout repair on its routed
  parasitics (`ECO_LIMIT_ROUNDS`), and the compact layout flow times
  `rst_n` and `ro_rst_n` 0.8 ns inside their bound, as the speed grade does.

One `make signoff` in a clean checkout of commit `5ff228b` with a new empty
build folder ended every stage with exit 0 in 4,804 s, in
`SIGNOFF PASS cep_quad-compact: 29 passed` (run Q28, the partition's layout
and figures unchanged) and `SIGNOFF PASS cep_top-compact: 30 passed` (run
R32), with every one of the project's own checks passing. The release runs of
the same checkout (7 jobs each, side by side) ended in
`SIGNOFF PASS cep_quad-compact: 30 passed` and
`SIGNOFF PASS cep_top-compact: 31 passed`, with `record` 25 of 25 at each
level; the top's release draw caught 28 of 30 mutants, with the same
survivors 14 and 28 as release 1.8. The continuous integration (`.ci/run`
in a clean clone of commit `5656a2d` with an empty HOME), whose `make test`
now runs `make topmetal2-space-test`, passed its three groups in 2,050 s; on
this machine `make test`'s two sign-off benches alone took 20 minutes, and
release 1.8's run took 1,106 s on an earlier one.
The figures of this section come from commit `5ff228b`; the commits after it
add the corner picture's target (`make picture-topmetal2`) and change
documents and records only. The record is `runs/topmetal2_space.rst`.

<img src="doc/images/cep_top_compact_topmetal2_corner.png" width="420" alt="the top's south-east corner, 83 x 75 um: the TopMetal2 ring's two lines of 8.5 um 5.0 um apart at the bottom, the first VSS and VDD straps of 10 um 5.0 um apart above them, the TopMetal1 ring in green outlines and the TopVia2 arrays in black">

| figure | required | release 1.9 (`compact`) | run |
|---|---|---|---|
| TopMetal2 wide-line space (TM2.bR) | no marker | 0 markers (18 on the build from `35a2c97`) | R32 (`drc`, `own/topmetal2_wide_space`), `make topmetal2-space` |
| setup at the slow corner, 5% OCV | met | partition +1.927 ns, top +1.034 ns; flat +1.192 ns (func, capture, mbist), +2.023 ns (shift) | Q28, R32, `make flat-timing` |
| hold | met; top at least +0.05 ns at the fast corner | partition +0.089 ns, top +0.081 ns, flat +0.081 ns | Q28, R32 |
| crosstalk bound (coupling x2 late, x0 early) | at or above 0 | setup +0.740 ns (func, capture, mbist), +1.581 ns (shift), hold +0.035 ns | R32, `make flat-crosstalk` |
| `scan_en` in shift | timed at every load | 6,219 loads, setup +15.844 ns, hold +0.682 ns at the fast corner | R32, `make scan-en-timing` |
| SRAM pins at `clk` edges | every SRAM | 172 of 172 pin groups | R32, Q28 (`make sram-pins`) |
| memory BIST on the final netlists | passes | 5,128 cycles, each of 12 forced faults raises its own fail bit alone | `make mbist-gate` |
| power at the peak workload | (input to IR and EM) | 107.61 mW at 25 C in sign-off, partition 14.544 mW; 109.85 mW with leakage bounded at 125 C | R32, Q28, `make hot-power` |
| static IR drop at 1.25 x peak | 2% merged | 1.002% (VSS, `u_quad1`) | `make merged-grid` |
| current density at 1.25 x peak | under 60% of the DC limit | 21.88% per cut (VSS TopMetal2 at the east tap at y = 280.74 um), 48.23% per square micron of cut (VDD Via4 at `u_quad3`), which binds | `make merged-grid` |
| hand-off models | within 25 ps of the routed levels | 16 figures, largest difference 2.0 ps | `make handoff-check` |

The die sizes and event rates are those of release 1.6's table.

## Release 1.8: dropped positions behind a full queue

Release 1.8 adds one test and changes no RTL, constraint or layout script. A
one-line fault in the source's place stage,
`assign place_free = ~place_valid & ~place_keep | credit_ok;` for
`~place_valid | ~place_keep | credit_ok`, passed every test of the continuous
integration at commit `b547294`. A source with it keeps a position in its
last stage while it has no credit for the bank of the position's bin, also
when the position is dropped, and then counts it in dropped in every cycle it
waits.

- `drop_full_queue` (in `eco/tb_full_queue.patch`) sends all four quadrants
  on bank 6, each position followed by one 64 rows above or below it, outside
  the window, so that every source's credits for the bank run out just
  before a dropped position whose bin lies on it. On the RTL the frame's
  trailer reads counted 4,000 and dropped 4,000. With the fault
  (`tests/mutants/place_free.patch`) dropped reads 11,930 and T0 + T1
  exceeds the 8,000 positions taken, so the bench fails. `make
  bench-full-queue` and `bench-full-queue-mutant` run the two, and `make
  test` runs both. The sign-off bench runs the test with `one_bank`.
- The fault's other effect, a position after a gap waiting for a credit of
  the bank that the source's previous position took, shows only in the
  timing of `ev<q>_ready`, which the interface leaves open; no test looks at
  it.
- The interface and the specification now say that a dropped position takes
  no credit, leaves the source in one cycle and counts once, also while full
  queues hold its source. The run record is Mutants, section A fault
  outside the draw.

One `make signoff` in a clean checkout of commit `12bc60e` with a new empty
build folder ended every stage with exit 0 in 2,452 s, in
`SIGNOFF PASS cep_quad-compact: 29 passed` (run Q27) and
`SIGNOFF PASS cep_top-compact: 30 passed` (run R31), with every one of the
project's own checks passing. Every figure of release 1.7's table came out
the same (top setup +0.905 ns, hold +0.074 ns, 107.58 mW; partition +1.927 /
+0.089 ns, 14.544 mW; flat +0.904 / +0.868 ns, crosstalk bound +0.713 /
+0.128 ns; merged drop 0.999%; 48.60% per square micron of cut; `scan_en`
6,219 loads; 172 of 172 SRAM pin groups; hand-off models within 0.8 ps), and
`runs/signoff.csv` did not change. The release runs of the same checkout
ended in `SIGNOFF PASS cep_quad-compact: 30 passed` and
`SIGNOFF PASS cep_top-compact: 31 passed`, with `record` 25 of 25 at each
level; the top's release draw caught 28 of 30 mutants (survivors 14 and 28,
not analysed). The continuous integration (`.ci/run` in a clean clone of
commit `12bc60e` with an empty HOME) passed its three groups in 1,077 s.
The figures of this section come from commit `12bc60e`; the commits after it
change documents and records only.

## Release 1.7: memory test at a frame's start

Release 1.7 mends one fault of `compact`: a memory test started with
`mbist_mode`, or one cycle after it, in the first cycles of a READOUT could
write a bank SRAM word on port B at the edge at which a readout read issued
before the mode read it on port A, which the macro does not resolve. The bank
SRAM wrapper now sends no read while the test holds port B, and a readout
read held back returns 0 (commit `d646ba8`). The test keeps its 5,128
cycles. Only the top's RTL changed, so the partition's netlist and figures are
those of release 1.6 (run Q26 repeats Q25's figures), and the top was laid
out again.

- `mbist_frame_start` (in `eco/tb_repair.patch`) starts a test at each of the
  first 25 cycles of a READOUT, with the mode and one cycle after it, and
  checks every word of the frame. The SRAM model returns the old word where a
  read meets a write, so the test runs with a collision watch bound into every
  bank SRAM (`tb/sram_collision.sv`): `make bench-frame-start` passes with no
  collision, and `make bench-frame-start-before` passes only when the RTL
  before the mend (`b4b9b47`) shows collisions, of which it showed 24.
  `make test` runs both. The sign-off
  bench takes every seventh start (8 cases).
- The top's clock balance keeps its stages clear of the TopMetal1 straps,
  whose via stacks had pushed a trunk net onto Metal3 (run R28).
- The interface now says what a paused frame's words hold over a test and
  that a core reset before a frame's first word is offered can still send up
  to three first words and the aborted trailer.

One `make signoff` in a clean checkout of commit `61402d4` with a new empty
build folder built both levels from the RTL, every stage ending with exit 0
in 39 minutes, and ended in `SIGNOFF PASS cep_quad-compact: 29 passed` (run
Q26) and `SIGNOFF PASS cep_top-compact: 30 passed` (run R30), with every one
of the project's own checks passing on the same outputs. After it had ended,
the release runs of the same checkout (`signoff run signoff/NAME.toml
--release`) ended in `SIGNOFF PASS cep_quad-compact: 30 passed` and
`SIGNOFF PASS cep_top-compact: 31 passed`, every recorded figure held. The continuous integration (`.ci/run` in a clean
clone of commit `78df80c` with an empty HOME), whose `make test` now runs
`make bench-frame-start` and `bench-frame-start-before`, passed its three
groups in 883 s.
The figures of this section come from commit `61402d4`; the commits after it
change documents and records only. The record is `runs/frame_start.rst`.

| figure | required | release 1.7 (`compact`) | run |
|---|---|---|---|
| setup at the slow corner, 5% OCV | met | partition +1.927 ns, top +0.905 ns; flat +0.904 ns (func, mbist), +0.868 ns (shift, capture) | Q26, R30, `make flat-timing` |
| hold | met; top at least +0.05 ns at the fast corner | partition +0.089 ns, top +0.074 ns, flat +0.074 ns | Q26, R30 |
| crosstalk bound (coupling x2 late, x0 early) | at or above 0 | setup +0.713 ns (func, mbist), +0.128 ns (shift, capture), hold +0.023 ns | R30, `make flat-crosstalk` |
| `scan_en` in shift | timed at every load | 6,219 loads, setup +16.222 ns, hold +0.779 ns at the fast corner | R30, `make scan-en-timing` |
| SRAM pins at `clk` edges | every SRAM | 172 of 172 pin groups | R30, Q26 (`make sram-pins`) |
| memory BIST on the final netlists | passes | 5,128 cycles, each of 12 forced faults raises its own fail bit alone | `make mbist-gate` |
| power at the peak workload | (input to IR and EM) | 107.58 mW at 25 C in sign-off, partition 14.544 mW; 109.82 mW with leakage bounded at 125 C | R30, Q26, `make hot-power` |
| static IR drop at 1.25 x peak | 2% merged | 0.999% (VSS, `u_quad1`) | `make merged-grid` |
| current density at 1.25 x peak | under 60% of the DC limit | 21.92% per cut (VSS TopMetal2), 48.60% per square micron of cut (VDD Via4 at `u_quad3`), which binds | `make merged-grid` |
| hand-off models | within 25 ps of the routed levels | 16 figures, largest difference 0.8 ps | `make handoff-check` |

The die sizes and event rates are those of release 1.6's table.

## Release 1.6: memory test, reset and scan_en repairs

Release 1.6 mends five faults of the compact design with release 1.3's
function and lays out both levels of `compact` again from the repaired RTL.
Only `compact` carries the repairs. `base`, `g125` and `lp` keep their
releases' RTL and layouts and are built at commit `363badc`, where
`make signoff VARIANT=...` and release 1.3's metal-only change of release
1.2's top (`make signoff` with `stage-eco-checks`, `eco/rtl.patch`,
`flow/map_error*.mk`, `signoff/cep_top-eco.toml`, `make eco-checks`,
`make bench-eco-unpatched`) still run. At this commit the Makefile stops on
those variants, and the change's scripts and patches stay in the tree
outside the build and CI.

- The RTL holds the map error flag itself (`eco/rtl.patch` folded in), and
  the benches read the locked testbench with its release 1.3 patch and a
  further patch, `eco/tb_repair.patch`, that adds the repairs' tests.
- `mbist_start` held at 1 through a core reset no longer starts a test, and a
  start rising one cycle after `rst_n` rises still does (test
  `mbist_reset_held`).
- A memory test started with `mbist_mode`, or a cycle after it, no longer puts
  a stale word into a paused frame: a bank's BIST takes the SRAM's read port
  only from its first read (test `mbist_readout_pause`). The test keeps its
  5,128 cycles.
- The event and host streams stay held through a core reset in memory test
  mode (test `mbist_reset_streams`).
- Every register at an SRAM pin changes only at `clk` edges: the banks, the
  map read stages and the BIST controllers take a reset that asserts and
  releases at `clk` edges (`cep_sram_reset`), checked on the final netlists
  of both levels by `make sram-pins`.
- `scan_en` is timed in shift at the top from its port to every scan-enable
  pin against each clock, the hand-off models carry its setup arc, and the
  partition takes it at 20.0 ns of 40 ns (the top's 10 ns and 10.0 ns for its
  tree), checked by `make scan-en-timing`.

Each test failed before the repair: `make bench-unrepaired` runs the three
bench tests on the RTL of `1e043ba` and passes only when each fails there,
the SRAM pin check failed all 12 SRAMs of the old netlists, and the scan_en
check timed none of the old top's loads (`runs/repairs.rst`). The layout
needed these changes, each with its cause recorded there: the partition keeps
its 144 rows (starting density 56.5%), spare flops take the reset that most
flops share, the top's clock nets over the fanout limit are split and the
balance's stages never stand closer than their spacing, the top's late repair
aims at 0.075 ns of hold, and the crossing bound starts at the registers only
in shift, so that the hand-off models match the routed top.

One `make signoff` in a clean checkout of commit `5497a67` with a new empty
build folder built both levels from the RTL, every stage ending with exit 0
in 36 minutes, and ended in `SIGNOFF PASS cep_quad-compact: 29 passed` (run
Q25) and `SIGNOFF PASS cep_top-compact: 30 passed` (run R27), with every one
of the project's own checks passing on the same outputs (scan flush, reset
check, memory test with 12 faults, SRAM pins, scan_en timing, flat timing and
its crosstalk bound in every mode, both levels' grids and the merged grid,
antenna rules, minimum area, hand-off with its model check). `signoff/pending`
holds only lp's two power goals of release 1.5. After it had ended, the
release runs of the same checkout (`signoff run signoff/NAME.toml --release`)
ended in `SIGNOFF PASS cep_quad-compact: 30 passed` and
`SIGNOFF PASS cep_top-compact: 31 passed`, every recorded figure held. The
continuous integration
(`.ci/run` in a clean clone of commit `ffa26f9` with an empty HOME), whose
`make test` now runs the repairs' tests and `make bench-unrepaired`, and whose
layout group runs the SRAM pin check, passed its three groups in 959 s. The
figures of this section come from commit `5497a67`; the commits after it
change documents and records only. The records are `runs/repairs.rst` and
`runs/runs.rst`.

| figure | required | release 1.6 (`compact`) | run |
|---|---|---|---|
| die of the top | at most 4,900,000 um2 at 1.55:1 to 1.65:1 | 2,763.36 x 1,772.82 um, 4,898,940 um2, 1.559:1 | R27 (`goals`) |
| die of the partition | at most 362,500 um2, 56% starting density | 646.08 x 559.44 um, 361,443 um2; 144 rows, starting density 56.5% | Q25 (`goals`) |
| peak workload and uniform rate | 4.0 and 3.5 events a cycle | 4.0 and 4.0 | R27 (bench) |
| setup at the slow corner, 5% OCV | met | partition +1.927 ns, top +1.147 ns; flat +1.308 ns (func, mbist), +0.270 ns (shift, capture, on `rst_n`) | Q25, R27, `make flat-timing` |
| hold | met; top at least +0.05 ns at the fast corner | partition +0.089 ns, top +0.066 ns, flat +0.066 ns | Q25, R27 |
| crosstalk bound (coupling x2 late, x0 early) | at or above 0 | setup +0.453 ns (func, mbist), +0.069 ns (shift, capture), hold +0.022 ns | R27, `make flat-crosstalk` |
| `scan_en` in shift | timed at every load | 6,203 loads (302 clock gates, 5,897 scan flops, 4 partition pins), setup +14.251 ns, hold +0.686 ns at the fast corner | R27, `make scan-en-timing` |
| SRAM pins at `clk` edges | every SRAM | 172 of 172 pin groups of the 12 SRAMs | R27, Q25 (`make sram-pins`) |
| memory BIST on the final netlists | passes | 5,128 cycles, each of 12 forced faults raises its own fail bit alone | `make mbist-gate` |
| power at the peak workload | (input to IR and EM) | 107.93 mW at 25 C in sign-off, partition 14.544 mW; 110.17 mW with leakage bounded at 125 C | R27, Q25, `make hot-power` |
| static IR drop at 1.25 x peak | 2% merged | 0.998% (VSS, `u_quad1`); partition's own grid 0.043%, top's 0.831% | `make merged-grid em-quad em-top` |
| current density at 1.25 x peak | under 60% of the DC limit | merged 21.89% per cut (VSS TopMetal2), 48.56% per square micron of cut (VDD Via4 at `u_quad3`), which binds | `make merged-grid` |
| hand-off models | within 25 ps of the routed levels | 16 figures, largest difference 0.9 ps; `scan_en` with setup and hold arcs | `make handoff-check` |

## Release 1.2: compact outline

Release 1.2 is commit `af2d026`: one
`make signoff` in a clean checkout of it built both levels from the RTL and
ended in `SIGNOFF PASS cep_quad-compact` (run Q17, 29 checks) and
`SIGNOFF PASS cep_top-compact` (run R19, 30 checks), with every one of the
project's own checks passing on the same outputs. The release runs of that
checkout (`signoff run signoff/NAME.toml --release`) ended in
`SIGNOFF PASS cep_quad-compact: 30 passed` and
`SIGNOFF PASS cep_top-compact: 31 passed`. `signoff/pending` was empty then. The
`make signoff` was stopped once, after both layouts and the partition's
sign-off, by a stray output folder of a stopped run in its build folder, and
its remaining stages were run again by hand with the same commands (Sign-off
of cep_top, Run R19). The continuous integration (`.ci/run` in a clean clone
of commit `b14917e` with an empty HOME) passed its three groups in 953 s. The
records are `runs/signoff_cep_quad.rst` and `runs/signoff_cep_top.rst`, and the outline's own records are
`runs/top_compact.rst`, `runs/partition_backend.rst` (Compact outline) and
`runs/spares.rst`.

`base` was rebuilt by `make signoff VARIANT=base SIGNOFF_RECORD=` from a clean
checkout (commit `1785115`, runs Q16 and R18): both routed layouts are byte for
byte those of release 1.1, and both levels ended in SIGNOFF PASS with every
recorded figure held to release 1.1's (`record`, 24 of 24 at each level). At
release 1.3 the same command in a clean checkout of commit `deaca60` ended
the same way (runs Q19 and R21, `runs/eco.rst`); its layouts were not compared
byte for byte.

## Release 1.5: power-recovered variant lp

Release 1.5 is commit `2651cb1` (tag `v1.5`). It adds `lp`, a new
implementation of both levels of the compact design with release 1.3's
function at the specification's clocks, built to draw less power at the peak
workload (`doc/specification.rst`, Power-recovered variant). The partition is
laid out again from its frozen RTL, the top is synthesized from the patched
RTL of `eco/` at 8.70 ns and laid out again on the compact floorplan over the
new partition, and every new step and setting is on in `lp` alone. Its clock
trees take inverters and buffers of up to four times with leaves aimed at
0.16 ns, the top's clock nets over the fanout limit are split before the
balance, the partition times `rst_n` inside its bound by the top's share and
the setup floor, the late repairs work under the crosstalk bound's coupling,
and a recovery stage after the late repair sizes cells down where the floor
and the bound allow. The power map, the trials and the release are recorded
in `runs/power.rst`.

The target is missed. Sign-off's power figure of the block at the peak
workload is 101.68 mW (run R24), 4.57 mW (4.3%) under release 1.3's 106.25 mW
(E4), against the target of 97.7 mW (8%). The saving is in the clock
networks (the partition's fell from 2.158 to 1.484 mW, the top's from 9.008
to 6.83 mW); the registers' clock pins (26.3 mW) and the SRAMs (35.0 mW)
stay with the function and the workload, and the recovery step found little
to size down. Three attempts are recorded: the leaves' slew aim and drive
limit, clock-aware register placement, and trees of small cells with the
recovery step. Both power goals stand in `signoff/pending`.

Sign-off's power figure counts each bank SRAM at 0.508 of the energy that
its Liberty view gives for the workload's reads and writes: each bank
wrapper drives `A_MEN` and `A_REN` from one net and `B_MEN` and `B_WEN` from
another, and sign-off weighs the view's `when` conditions as if those pins
were independent (trial P1). The eight banks count 18.38 mW of 36.19 mW, so
the block draws about 17.8 mW more than the figure says. The target and the
comparison with release 1.3 stay on sign-off's figure, which counted release
1.3 the same way; `lp`'s grid and EM runs take every SRAM at its table
energy (`make sram-table`).

One `make signoff VARIANT=lp` in a clean checkout of `2651cb1` with a new
empty build folder built both levels from the RTL and ended in
`SIGNOFF OPEN cep_quad-lp: 28 passed; open: goals` (run Q22, power
13.607 mW against the partition's goal of 13.15 mW) and `SIGNOFF OPEN cep_top-lp: 28 passed; open: levels, goals` (run
R24), with the variant's own checks passing but for three: the clock table (the map SRAM's clock lead is
0.750 ns, under 0.8 ns), the top's level grid and the merged grid
(one VSS Via4 at 60.81% and 61.24% of its limit per square micron of cut in
OpenROAD's solution, with every SRAM at its table energy). After it had ended, the
release runs of the same checkout (`signoff run signoff/NAME.toml --release`)
ended in `SIGNOFF FAIL cep_quad-lp: 29 passed; failed: goals` and
`SIGNOFF FAIL cep_top-lp: 29 passed; failed: levels, goals` (run P7),
since a release allows nothing open: the power goals, and at the top the
partition's open run. The first `make signoff VARIANT=lp`, at commit
`19d37e8`, failed the top's trunk check on jogs of two balancing stages' nets routed on Metal2 and
Metal3; with the stages 60 um apart instead of 40 um the same placement
passed, and the run of record started again from a clean checkout of
`2651cb1`. At the same commit, `make signoff` (the default) rebuilt releases
1.2 and 1.3 (runs Q23, R25 and E7) and ended in `SIGNOFF PASS` at all
three (30, 31 and 32 passed, every recorded figure held to the committed
ones), the top's GDS equal to release 1.2's layer table and the changed top's
to release 1.3's, 39 of 39 layers each, with release 1.3's own checks (`make eco-checks`)
passing and every stage ending with exit 0, and `make signoff VARIANT=g125`
rebuilt release 1.4 (runs Q24 and R26) and ended in
`SIGNOFF PASS cep_quad-g125: 30 passed` and `SIGNOFF PASS cep_top-g125: 31
passed`, every recorded figure held to the committed ones (`record`, 25 of
25 at each level), the partition's GDS equal to release 1.2's partition on
35 of 35 layers and the top's to release 1.4's new table on 39 of 39. The continuous integration
(`.ci/run` in a clean clone of commit `be540dc`, the release with its records
and documents, with an empty HOME), whose `make test` now also runs the lock
of both `lp` configurations, passed its three groups in 965 s.

<img src="doc/images/cep_top_lp_routed.png" width="420" alt="cep_top, power-recovered variant lp, routed: the compact floorplan with the four new partitions along the south edge and the eight banks in three rows">

| figure of the variant | goal | release 1.5 (`lp`) | release 1.3 | run |
|---|---|---|---|---|
| power at the peak workload, sign-off, 25 C (block) | at most 97.7 mW | 101.68 mW (4.3% under release 1.3); missed | 106.25 mW | R24 |
| partition, each copy | at most 13.15 mW | 13.607 mW (4.8% under); missed | 14.294 mW | Q22 |
| top's own cells and bank SRAMs | | 28.86 mW and 18.39 mW | 30.69 mW and 18.38 mW | R24 |
| clock network of the block (power map) | | 12.77 mW (27.6% under) | 17.64 mW | R24, Q22 (`make power-table`) |
| hold cells of the block (power map) | | 1.17 mW | 0.37 mW | R24, Q22 |
| energy per event at 4.0 events a cycle | | 221.2 pJ | 231.1 pJ | R24 |
| block with every SRAM at its table energy | | 119.49 mW at 25 C, 121.70 mW with leakage bounded at 125 C | 124.06 mW at 25 C | R24 (`make sram-table`) |
| power with leakage bounded at 125 C, sign-off's SRAM count | | 103.89 mW | 108.45 mW | R24 (`make hot-power`) |
| setup at the slow corner, 5% OCV | at least +0.50 ns in every mode | partition +1.551 ns (func, capture, mbist), +4.777 ns (shift); top +0.769 ns, +2.381 ns (shift) | +1.907 / +1.505 ns | Q22, R24 |
| hold | met; top at least +0.05 ns at the fast corner | partition +0.085 ns (fast), +0.287 ns (slow); top +0.114 ns at the fast corner in every mode | +0.084 / +0.065 ns | Q22, R24 |
| flat timing across the hierarchy | at least +0.50 ns, hold met | setup +0.920 ns (func, capture, mbist), +2.102 ns (shift); hold +0.085 ns | +1.629 / +0.910 ns | R24 (`make flat-timing`) |
| crosstalk bound (coupling x2 late, x0 early) | at or above 0 in every mode | setup +0.526 ns (func, capture, mbist), +1.607 ns (shift), hold +0.074 ns; partition alone +1.339 ns, hold +0.078 ns | +0.689 / +0.556 ns | R24 (`make flat-crosstalk`) |
| clock of the top, slow corner | skew aim at most 0.61 ns | skew 1.193 ns (own clock report; sign-off's `clock_skew_ns` 1.009 ns), mean insertion 2.507 ns; aim missed | 0.84 ns, 2.31 ns | R24 |
| clock of the partition, slow corner | | skew 0.300 ns (sign-off), mean insertion 1.440 ns | 0.118 ns, 1.337 ns | Q22 (`make clock-table`) |
| SRAM clock lead below its tap, slow corner | at least 0.8 ns | banks 0.939 to 1.118 ns; map SRAM 0.750 ns, missed | banks from 0.733 ns, map 0.799 ns | R24, Q22 (`make clock-table`) |
| die | at most 4,900,000 um2 at 1.55:1 to 1.65:1 | 2,763.36 x 1,772.82 um, 4,898,940 um2, 1.559:1 | the same | R24 |
| cells | | top 33,562 (4,643 hold cells), partition 8,803 (467 hold cells), fill excluded | | R24, Q22 (`7_recover.rpt`) |
| static IR drop at 1.25 x peak, SRAMs at table energy | 2% merged | merged 0.957%; partition's own grid 0.026%, top's 0.802% | 0.984% | R24 (`make merged-grid em-quad em-top`) |
| current density at 1.25 x peak, SRAMs at table energy | under 60% of the DC limit | merged: 61.24% per square micron of cut on one VSS Via4 in OpenROAD's solution (35.63% in the router's); top's own grid 60.81% (35.64%); partition's 24.85%; missed | 48.05% | R24 |
| throughput at peak and uniform | 4.0 and 3.5 events a cycle | 4.0 and 4.0 events a cycle: 460 M events/s | the same | R24 (bench) |

## Release 1.4: speed grade g125

Release 1.4 is commit `9be898d` (tag `v1.4`). It adds the speed grade `g125`:
`clk` at 8.00 ns in func, capture and mbist, with `ro_clk` (12.5 ns), shift
(40 ns), the modes, the pins, the compact outline and every other target
unchanged (`doc/specification.rst`, Speed grade: 125 MHz). The constraints
read the period and the grade's tighter crossing and reset bounds (7.0 and
7.9 ns) from variables whose defaults are `compact`'s, and only
`VARIANT=g125` sets them. The partition is release 1.2's routed partition
with its masks: signed off at 8.00 ns and timed alone under the crosstalk
bound, it was kept. The top is synthesized from the patched RTL of `eco/`
at 8.00 ns and laid out anew on the compact floorplan (flow variant `g125`),
with each bank's pick and read stage in its own column and the host
decoder's first stage under the host pins.

One `make signoff VARIANT=g125` in a clean checkout of `9be898d` with a new
empty build folder built both grade levels from the RTL and ended in
`SIGNOFF PASS cep_quad-g125: 29 passed` (run Q20) and
`SIGNOFF PASS cep_top-g125: 30 passed` (run R22), with the grade's own checks
passing on the same outputs (flat timing and its crosstalk bound in every
mode, the partition's bound timed alone, both grids and EM at the grade's
power, antenna rules, minimum area, scan flush, reset check with the flag,
memory test with 12 faults, hand-off with its model check, the periods and
bounds of every mode, the crossing skew, the floorplan and spare checks, the
own-column test and the partition's layer table). After it had ended, the
release runs of the same checkout (`signoff run signoff/NAME.toml --release`)
ended in `SIGNOFF PASS cep_quad-g125: 30 passed` and
`SIGNOFF PASS cep_top-g125: 31 passed` (run G10). At the same commit, one
`make signoff` (the default) in another clean checkout rebuilt releases 1.2
and 1.3 (runs Q21, R23 and E6) and ended in `SIGNOFF PASS` at all three
(29, 30 and 31 passed) with every recorded figure equal to the committed
ones, the top's GDS equal to release 1.2's committed layer table and the
changed top's to release 1.3's (`runs/release_1.3_layers.tsv`), 39 of 39
layers each. `signoff/pending` was empty then. The continuous integration
(`.ci/run` in a clean clone of commit `30d2259` with an empty HOME), whose
`make test` now also runs the lock, design and bench of `cep_top-g125`,
passed its three groups in 1,476 s while the release runs took the rest of
the machine. The records are `runs/grade125.rst` (the starting map G1,
trials G2 to G9 and the release) and `runs/runs.rst`.

<img src="doc/images/cep_top_g125_routed.png" width="420" alt="cep_top, speed grade g125, routed: the compact floorplan with the four partitions along the south edge and the eight banks in three rows">

| figure of the grade | goal | release 1.4 (`g125`) | run |
|---|---|---|---|
| core period | at most 8.00 ns in func, capture and mbist | 8.00 ns in every functional mode, 40 ns in shift, as read from each mode's constraints; `ro_clk` 12.5 ns | Q20, R22 (`goals`, `make grade-periods`) |
| setup at the slow corner, 5% OCV | met | partition +1.207 ns, top +0.598 ns (sign-off) | Q20, R22 |
| hold | met; top at least +0.05 ns at the fast corner | partition +0.084 ns, top +0.062 ns in every mode | Q20, R22 |
| flat timing across the hierarchy | met | setup +0.692 (func, capture, mbist) and +0.759 ns (shift), hold +0.062 ns | R22, `make flat-timing` |
| crosstalk bound (coupling x2 late, x0 early) | at or above 0 in every mode | setup +0.070 (func, capture), +0.067 (mbist), +0.254 ns (shift), hold +0.046 ns; partition alone +0.974 ns | R22, `make flat-crosstalk` |
| clock skew of the top's `clk` registers, slow corner | aim at most 0.61 ns | 0.791 ns (own measurement; sign-off's `clock_skew_ns` 0.635 ns), port skew 0.238 ns; aim missed | R22 |
| crossings of the readout FIFO | pointer skew and delay within a `clk` period | write pointer 0.021 ns of skew, 0.437 ns of delay, +6.19 ns on the 7.0 ns bound | R22, `make grade-crossing-skew` |
| die | at most 4,900,000 um2 at 1.55:1 to 1.65:1 | 2,763.36 x 1,772.82 um, 4,898,940 um2, 1.559:1 (compact's) | R22 (`goals`) |
| cells | | top 31,536 placed, partition 8,599 placed (each of four) | Q20, R22 |
| throughput at peak and uniform | 4.0 and 3.5 events a cycle | 4.0 and 4.0 events a cycle: 500 M events/s | R22 (bench) |
| power at the peak workload | (input to IR and EM) | 118.73 mW with leakage bounded at 125 C (116.50 mW at 25 C in sign-off; release 1.2: 108.45 mW) | R22, `make hot-power` |
| static IR drop at 1.25 x peak | 2% merged | merged grid 1.069% (VSS, `u_quad1`); each level's own grid at peak: partition 0.054%, top 0.889% | R22, `make merged-grid` |
| supply current density at 1.25 x peak | under 60% of the DC limit, per cut and per square micron of cut | merged grid 23.44% per cut (VSS TopMetal2 at an east tap), 52.26% per square micron of cut (VDD Via4 at `u_quad3`); level grids: partition 30.82%, top 45.91%, per square micron of cut | R22, `make merged-grid em-quad em-top` |
| global route overflow | no gcell edge over capacity | 8 edges by 8 tracks, each with free tracks; detailed routing ends with no violation; not met | R22 |
| late repair's own view under the bound's coupling | at or above 0 | -0.629 ns after repair (bank 6's pick), 3,304 nets rerouted; sign-off's bound passes on the same paths; not met | R22 (`7_eco.rpt`) |
| own column | every bank's pick and read stage | queues, read stage and box 100% for all eight banks | R22, `make grade-columns` |

## Release 1.3

Release 1.3 is commit `323d966` (tag `v1.3`). It adds the map error flag in
bit 30 of trailer word T2 (`doc/interface.rst`, Readout frame) as a
metal-only change of release 1.2's routed compact top, built from ten of its
spare cells with every other wire held (`doc/specification.rst`, Functional
ECO: map error flag). The RTL, model and testbench changes stand as patches in
`eco/`, which make applies to a copy in the build folder, so the frozen RTL,
the locked testbench and release 1.2's scripts are unchanged. One `make
signoff` in a clean checkout of `323d966` with an empty build folder rebuilt
release 1.2's levels (runs Q18 and R20: every recorded figure equal to Q17's
and R19's, and the top's merged GDS equal to release 1.2's on all 39 layers),
made the change on a copy of R20's final database and ended in
`SIGNOFF PASS cep_top-eco: 31 passed` (run E4) beside
`SIGNOFF PASS cep_quad-compact: 29 passed` and
`SIGNOFF PASS cep_top-compact: 30 passed`, with release 1.2's own checks and
the change's own checks (`make eco-checks`: spare check, layer comparison,
scan flush, reset check, memory test, flat timing and its crosstalk bound,
both grids, antenna rules, minimum area and hand-off) passing on the same
outputs. The release runs of that checkout (`signoff run signoff/NAME.toml --release`)
ended in `SIGNOFF PASS cep_quad-compact: 30 passed`,
`SIGNOFF PASS cep_top-compact: 31 passed` and
`SIGNOFF PASS cep_top-eco: 32 passed` (run E5). `signoff/pending` was
empty. The continuous integration (`.ci/run` in a clean clone
of commit `894bcae` with an empty HOME), whose `make test` now also runs the
patched model's tests and the lock, design and bench of `cep_top-eco`, passed
in 969 s. The records are `runs/eco.rst`, `runs/eco_checks.rst` and
`runs/eco_bench.rst`.

<img src="doc/images/cep_top_eco_change.png" width="420" alt="cep_top, release 1.3: the west part of the top around the host decoder and the readout stage, with the 26 changed nets highlighted and the three used spare modules spare_top_c02_r05, spare_top_c02_r07 and spare_top_c06_r09 labelled">

The picture (`make picture-map-error`, drawn again from E4's DEF and equal
byte for byte to the committed file) shows the changed nets and the three
spare modules used.

| figure of the change | goal | release 1.3 | run |
|---|---|---|---|
| spare cells used | from the spare modules only | 10 of the top's 644, in 3 modules: `spare_top_c02_r05` (412.8, 854.3), `spare_top_c02_r07` (412.8, 1156.7), `spare_top_c06_r09` (1012.8, 1455.3) um | E4, `make map-error-spares` |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | E4 (`frozen`, `goals`) |
| nets rerouted | at most the change's list | 26, the list's count; every other net's wiring held | E4 |
| masks changed | no base layer | 8 metal and via layers: Metal2 to Metal5, Via1 to Via4 (exclusive-or 47.1, 0.97, 3.43, 178.8, 1.62, 604.2, 2.78 and 383.9 um2 in the order Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5); Metal1, TopMetal1, TopVia1, TopMetal2, TopVia2 and every base layer equal | E4, `make layers-eco` |
| held layers | TopMetal2 and TopVia2 at least | TopMetal1, TopVia1, TopMetal2, TopVia2, with ports, pins, outline, placement, base layers and clock tree | E4 (`frozen`, 11 of 11) |
| setup at the slow corner | met | +1.505 ns (release 1.2: +1.506 ns) | E4 |
| hold at the fast corner | at least +0.05 ns | +0.065 ns (release 1.2: +0.065 ns) | E4 |
| the flag's own paths | met | D setup +1.620 ns (slow), hold +0.284 ns (fast); T2 bit 30 setup +4.800 ns (was +5.014 ns) | E4, `make map-error-timing` |
| port skew of `clk` | at most 0.5 ns | 0.227 ns over 131 port registers, the flag among them | E4 |
| new bench cases | pass on the patched RTL, fail on the frozen one | bench 16 of 16 with `map_error`; on the frozen RTL the map error cases fail on T2 bit 30 alone | E4, `make bench-eco-unpatched` (`runs/eco_bench.rst`) |
| coverage and mutants | sign-off bars | lines 99.4%, branches 99.0%; mutants 28 of 30 (survivors 12 and 27, as release 1.2's) | E4 |

## Targets and results of release 1.2

Every figure is that of `compact` from release 1.2's `make signoff` (Q17 for
the partition, R19 for the top, and the project's own checks of the same run)
unless the row names another run. Release 1.6's figures are in its own
section above; the run records are in `runs/` and the
table of runs is `runs/runs.rst`.

| target | required | `compact` (release 1.2) | run |
|---|---|---|---|
| die of the top | at most 4,900,000 um2 at 1.55:1 to 1.65:1 | 2,763.36 x 1,772.82 um, 4,898,940 um2, 1.559:1; 651,428 um2 (11.7%) under `base` | R19 (`goals`) |
| die of the partition | at most 362,500 um2, 56% starting density | 646.08 x 559.44 um, 361,443 um2; 59.8% placed with its spares | Q17 (`goals`), `make check-quad` |
| peak workload | 4.0 events a cycle | 4.000 | bench `peak_workload` (R19) |
| sustained uniform rate | 3.5 events a cycle | 4.000 | bench `uniform` (R19) |
| setup at slow corner, 5% OCV | met | partition +1.907 ns, top +1.506 ns (sign-off); flat +0.910 (shift; func +1.629) ns; flat with coupling counted twice +0.556 (shift; func +0.689) ns (estimate) | Q17, R19; `runs/flat_timing.rst` |
| hold at slow and fast corners | met; top at least +0.05 ns at the fast corner | partition +0.084 ns, top +0.065 ns (sign-off); flat +0.065 ns; flat with no coupling on the early side +0.039 ns (estimate) | Q17, R19 |
| placed size | about 62,000 cells, 12 SRAMs | placed 63,857 standard cells (4 x 8,599 + 29,461, spare cells, antenna diodes and hold buffers included), 12 SRAMs at 8 banks | Q17, R19 |
| spare cells | one module per 150 x 150 um of cell area | partition 10 modules (140 cells, 1.6%), top 46 modules (644 cells, 2.2%), all flops on chains, listed in the hand-off's `spares.tsv` | `make check-quad check-top`, `runs/spares.rst` |
| memory BIST on all SRAMs | passes in the final netlist | passes on the final netlists of both levels, and each of 12 injected SRAM faults raises exactly its own fail bit | `make mbist-gate` |
| power at the peak workload | (input to IR and EM) | 108.45 mW with leakage bounded at 125 C (106.25 mW at 25 C in sign-off) | `make hot-power` |
| static IR drop | 2% at 1.25 x peak (0.6% partition, 1.0% top) | merged grid from the ten taps 0.984% (VSS, `u_quad1`) at 1.25 x peak; each level's own grid at peak: partition 0.050%, top 0.619% (OpenROAD; 0.819% from the first solver) | `make em-quad em-top merged-grid` |
| supply current density | under 60% of the LEF DC limit at 1.25 x peak, per cut and per square micron of cut | merged grid 21.54% per cut (VSS TopMetal2 at an east tap) and 48.05% per square micron of cut (VDD Via4 at the map SRAM of `u_quad3`); level grids partition 28.36%, top 42.17% (VSS Via4 at a bank), both per square micron of cut, which binds | `make em-quad em-top merged-grid` |
| clock trunks | double width on Metal4 and Metal5 | held by `scripts/check_trunk.py` (PASS) | R19 |
| mutants and coverage | sign-off bars | partition 29/30 and 18/20, top 28/30 and 20/20 (design's own bench, as at a release) | Q17, R19 |

Release 1.1's figures of `base`, which the rebuild R18 and Q16 repeated: top
2,978.40 x 1,863.54 um (5,550,368 um2, 1.60:1), partition 699.84 x 517.86 um;
setup +1.891 ns (partition) and +1.691 ns (top), hold +0.090 ns and +0.064 ns;
102.78 mW at 25 C and 104.93 mW at 125 C; merged-grid drop 1.094% and current
density 22.19% per cut (99.81% per square micron of cut, listed and not judged
for `base`). The runs are Q12 and R14, and Q16 and R18.

`N_BANKS` is 8. RTL freeze: the RTL was frozen at commit `3f7db6e` for
releases 1.1 to 1.5, whose later function stood as patches in `eco/`.
Release 1.6 changes it: commit `1e043ba` folds release 1.3's patch into
`rtl/`, and `75fdcbf` holds the repairs. The testbench is locked, and its
patches stand in `eco/`.

## Closed and open

Closed in release 1.9: rule TM2.bR on the compact top (18 markers to 0)
with the own deck in the top's sign-off and its test in `make test`; the
late repair's rounds for slew, capacitance and fanout and compact's reset
margin in the layout flow; both levels signed off again (Q28, R32) and their
release runs; the integration notes' Supply section (taps, drops, current
density) and the slacks of Port budgets and Scan from R32 and Q28.

Open in release 1.9:

- `base`, `g125` and `lp`, built at `363badc`, keep the TopMetal2 ring of
  10 um lines 2 um apart, and `g125` and `lp` also the strap pairs 2 um
  apart. Read from their scripts, they break TM2.bR as the compact top did
  (`cep_top-base:drc:rule/TM2.bR`, `cep_top-g125:drc:rule/TM2.bR`,
  `cep_top-lp:drc:rule/TM2.bR`); they were not built or run through the deck
  in this release.
- The kit's deck did not mark two wide TopMetal2 lines too close on the test
  layout, and sign-off's DRC passed the top that broke TM2.bR; the own deck
  covers TM2.bR alone, and no other rule of the kit was held to a test
  layout in this way.
- The top's global route ends 141 tracks on 136 gcell edges over the router's
  derated capacity (R32; 25 on 24 in R31), none short of tracks; detailed
  routing ends with no violation.
- The continuous integration took 2,050 s at commit `5656a2d`, over the
  20 minutes it aims at; its sign-off benches ran slower on this machine
  than on the one of release 1.8 (1,106 s), and it was not shortened.
- The late repair's own view (coupling x2 late) ends at setup -0.197 ns,
  where sign-off reads +1.034 ns and the crosstalk bound +0.740 ns.
- The items of release 1.8 below stay open, but for the late repair's view
  and the top's setup in release 1.7's list, which R32's figures above
  replace.

Closed in release 1.8: the test `drop_full_queue`, which fails on the
place-stage fault, with `make bench-full-queue` and
`bench-full-queue-mutant`; both levels signed off again at commit `12bc60e`
(Q27, R31) with release 1.7's figures, and their release runs.

Open in release 1.8:

- The place-stage fault's effect on `ev<q>_ready` timing is not tested; the
  interface does not fix that timing.
- The top's release draw leaves mutants 14 (`stage2` of the store reset
  synchronizer never reset) and 28 (bit 0 of `map_ready_q` in the host stuck
  at 1) alive, above the bar and not analysed.
- The items of release 1.7 below stay open.

Closed in release 1.7: the mend of bank reads against the memory test's
writes (`d646ba8`) with its test `mbist_frame_start`, the collision watch and
`make bench-frame-start` and `bench-frame-start-before`; the balance stages
clear of the straps; both levels signed off again (Q26, R30) and their
release runs; the interface's sentences on a paused frame's words and on a
core reset before a frame's first word.

Open in release 1.7:

- The frame check of `mbist_frame_start` accepts 0 for any word of a paused
  frame and passes on the faulty RTL; only the collision watch tells the two
  apart. It ran on the RTL at 8 banks with `ro_ready` at 1 and one `ro_clk`
  phase a case, and phases at which the locked testbench's rule on
  `ro_valid` would fail are skipped. The sign-off bench runs 8 of its 50
  cases, without the watch.
- The late repair's own view (coupling x2 late) ends at setup -0.255 ns on
  bank 6's `r_word`, from a queue register under group 3's tree to one under
  group 1's; sign-off reads +0.905 ns and the crosstalk bound +0.713 ns.
  The top's setup slack fell from +1.147 ns (R27) to +0.905 ns (R30).
- The items of release 1.6 below stay open, but for flat setup in shift,
  which is +0.868 ns in R30 (crosstalk bound +0.128 ns).

Closed in release 1.6: the five repairs in the RTL and the constraints with
their tests in `eco/tb_repair.patch`, `make bench-unrepaired`, the SRAM pin
check (`make sram-pins`) and the scan_en timing check (`make
scan-en-timing`), each seen to fail before its repair; the map error flag in
`rtl/`; both levels of `compact` laid out again and signed off (Q25, R27),
and their release runs;
the documents' rules on the memory test, the resets, the host stream and the
readout that the RTL bears out (`doc/interface.rst`).

Open in release 1.6:

- `base`, `g125` and `lp` do not carry the repairs; they are built at
  `363badc`. lp's two power goals stay in `signoff/pending`.
- The locked testbench fails `ro_valid` at 1 more than four `clk` cycles into
  memory test mode, while the interface lets the readout side send the word
  on its outputs and up to three more at its first `ro_clk` edges. An RTL that
  did so at any phase would fail it, so `mbist_readout_pause` picks mode edges
  at which the present readout side stops in time; a changed readout pipeline
  could leave that test passing without a bank read in flight.
- The SRAM pin check is structural: no timed simulation of the final netlists
  with a reset asserted between edges was made.
- Flat setup in shift and capture fell from +0.910 to +0.270 ns (on `rst_n`
  through the reset bypass, within its 8.0 ns bound), and the crosstalk bound
  leaves +0.069 ns there.
- The integration notes' generated tables (pins, clocks, budgets, scan, edges,
  outline, taps) are still those of runs R19 and Q17; they were not generated
  again from R27 and Q25.

Closed before release 1.6: the specification (`doc/specification.rst`, with the compact outline
derived in its section Compact outline), the interface (`doc/interface.rst`),
the design review table with the compact outline's findings
(`doc/design_review.rst`), the integration notes for the chip team
(`doc/integration.rst`), the reference and rate models, the full RTL of both
levels (frozen), the self-checking testbench and its second bench of forced
SRAM faults (both locked), constraints for the modes `func`, `shift`,
`capture` and `mbist`, synthesis, the partition's equivalence proof, both
outlines selected by one variable, floorplan, power grid, scan, spare cells,
placement, clock trunk and tree, routing, the late repair stage, GDS and views
of both levels, the whole sign-off of both levels of `compact` (Q17, R19) and
their release runs, the top built and signed off on the partition's hand-off
models, flat timing across the hierarchy and its crosstalk bound
(`runs/flat_timing.rst`), power with the leakage of the rated junction, the
merged supply grid and each level's own grid with current density judged per
cut and per square micron of cut (`runs/merged_grid.rst`,
`runs/electromigration.rst`), the memory test on the final netlists with
injected faults (`runs/mbist.rst`), the scan flush of every chain of both
routed levels, spare flops included, the reset check, the layer-by-layer
antenna rules on the top's merged GDS, the hand-off views with the table of
spare cells (`make handoff`, `runs/handoff.rst`), the rebuild of `base`
with its sign-off held to release 1.1's records (Q16, R18), and release 1.3:
the map error flag as patches of the RTL, model and testbench with their
tests, the metal-only change of the compact top from spare cells as a
scripted stage, its sign-off (E4) and release run, and the project's own
checks on the changed top (`make eco-checks`), and release 1.4: the speed
grade `g125` at 8.00 ns with its constraints, configurations, design
descriptions, layout, sign-off of both levels (Q20, R22) and release runs
(G10), and its own checks (`make grade-checks` and the grade's stages of
`make signoff VARIANT=g125`), and of release 1.5: the power map of release
1.3 by group, unit and net with the SRAM comparison (trial P1), the variant
`lp` with its configurations, flow variants of both levels, recovery stage,
power estimate, clock table and power table, both levels laid out again and
signed off with every check but the power goals passing (Q22, R24), flat
timing and the bound in every mode, the partition timed flat under release
1.3's top before the top was laid out (P4F), the grids with the SRAMs at
table energy, the hand-off of `lp`, and release 1.4's layer table
(`runs/release_1.4_layers.tsv`), which `make signoff VARIANT=g125` now
compares.

Open in release 1.5, each listed with its best figure in `runs/power.rst`:

- The power target of `lp`: 101.68 mW against at most 97.7 mW (R24), and
  the partition's share, 13.607 mW against 13.15 mW (Q22), after three
  attempts; both stand in `signoff/pending`, so neither level is signed off
  and the release runs of `lp` do not pass. The clock networks gave 4.87 mW,
  the hold cells took 0.80 mW back, and the registers' clock pins (26 mW) and
  the SRAMs (35 mW) stay with the function and the workload.
- Sign-off's power figure counts each bank SRAM at 0.508 of its table
  energy (17.8 mW short in all, trial P1), a limit of that figure; `lp`'s
  grids take the SRAMs at table energy.
- With the SRAMs at table energy, one VSS Via4 of the top's grid at
  (2676.6, 1504.3) um carries 61.24% of its limit per square micron of cut in
  OpenROAD's solution of the merged grid (60.81% in the top's own grid;
  35.63% in the router's solution). The grid is `compact`'s, sized for
  sign-off's count of the SRAMs; release 1.3 was not solved at table energy.
- The partition's map SRAM keeps 0.750 ns of register latency below its tap
  at the slow corner (Q22, `make clock-table`) against 0.8 ns, although its
  branch aimed at 0.85 ns; sign-off's hold into it passes.
- The top's skew at the slow corner is 1.193 ns against the aim of 0.61 ns,
  and the top holds 4,643 hold cells (release 1.3: 986).
- The recovery step's own view under the bound's coupling reads the top at
  -0.481 ns (setup), while flat timing under the bound on sign-off's
  parasitics reads +0.526 ns; the step keeps what the late repair left there
  and recovers only elsewhere.
- The first `make signoff VARIANT=lp` (commit `19d37e8`) failed the top's
  trunk check on two balancing stages' nets; with the stages 60 um apart the
  run of record (`2651cb1`) passed it. The default and `g125` rebuilds of
  `19d37e8` were stopped and started again at `2651cb1`.

Open in release 1.4, each listed with its best figure in `runs/grade125.rst`:

- The global route of the grade's top ends 8 gcell edges over their derated
  capacity by one track each (R17 had 24), every one with free tracks and
  detailed routing clean. Three attempts did not remove them: 40% of
  Metal2's tracks for the router (G3: 18 edges), 100 congestion iterations
  (the router stops after nine), and 45% of Metal2's and 60% of Metal3's
  (G9: 8 edges). The rest are Metal2 edges of two to six derated tracks where
  a TopMetal1 strap pair's via stacks fall into one gcell, and edges beside
  the boxes' west sides.
- The late repair's own view under the bound's coupling ends at -0.629 ns on
  bank 6's pick (3,304 nets rerouted), while sign-off's bound reads +0.070 ns
  on that path; the repair's scaled extraction is the more pessimistic.
  Reading the constraints again in the repair with the layout's reset margin
  off (G6) left its hold view apart from sign-off's (+0.022 ns at sign-off)
  and was dropped.
- The top's skew at the slow corner is 0.791 ns against the aim of 0.61 ns:
  0.21 ns of it is the derates on a 2.36 ns insertion, and gated branches
  that span a bank's width and the free branches of group 0 come out late
  once routed. The tree is balanced on placement estimates as in `compact`;
  a balance on the routed tree was not built.
- Planned repeaters on long wires were tried at 400 um (G7) and 1,000 um (G8)
  and not kept: at 400 um the repair's own best spacing is 1,472 um, and at
  1,000 um a balancing stage of the trunk was routed off its layers.
- The grade's top hold at the fast corner, +0.062 ns, rests on paths into
  spare flops and host registers that the late repair's view reads higher
  than sign-off does.

Open, and left to the chip: density fill. Sign-off does not judge density for
a block, the block's GDS holds no fill on any layer, and the top's rows stop
where its cells stop (`doc/integration.rst`, What the block leaves to the
chip).

Weaknesses found and listed in the records:

- Crosstalk is bounded, not computed. The bound scales the coupling
  capacitance by 2 on the late side and 0 on the early side, which holds only
  for aggressors with slews like the victim's, and leaves out coupling across
  the partitions' edges. In `compact` the late repair of the top times setup at
  the slow corner with the bound's late coupling, because run R17 missed the
  bound by 0.605 ns on bank 7's long read-data links.
- The late repair's own view under the bound's coupling ended 47 ps short in
  R19 (-0.047 ns on its extraction, 1,567 nets rerouted), while the bound on
  sign-off's parasitics passes by +0.556 ns. The trial quoted in the commit
  that set the repair's coupling started from a database that the first try
  had already changed, so its figures are those of that trial only
  (`runs/flat_timing.rst`). The crosstalk check labels the passing hold rows
  of a mode whose setup fails with the setup's result.
- The compact top's global route ends with a few gcell edges one track over
  the router's derated capacity (25 tracks on 24 edges in R17), none short of
  tracks; detailed routing ends clean. The wider via arrays of the grid cost
  about 8% of TopMetal1 and 3 to 5% of Metal2 to Metal5 at the top
  (`runs/top_compact.rst`).
- The compact top's clock skew at the slow corner is larger than `base`'s
  (0.93 ns against 0.61 ns in trial K16), because its groups are balanced on
  placement estimates; sign-off's clock checks pass.
- Only each bank's queues are held in its own column. The write-back and
  memory-test registers of banks 0, 1 and 6 stand west of their columns; their
  paths meet timing.
- The partitions' clk pins get no antenna diode in `compact`, since each is
  driven by a landing buffer of the trunk a few rows away; antenna-strict on
  the merged GDS passes.
- Power at 125 C bounds only the leakage, for the typical process. Internal and
  switching power stay at 25 C, and no dynamic drop was computed.
- On the SRAMs' grid and the Metal1 rails the two grid solvers differ by up to
  five times, and the worse figure stands. In OpenROAD's solution part of the
  partition's current crosses the map SRAM's supply pins, which is why that
  SRAM takes the widest via arrays.
- The equivalence proofs do not reach the unused spare flops; their scan path
  is covered by the scan flush. The flag register of release 1.3 is in them.
- Release 1.3's change: with the stage module first chosen (trial E1,
  `spare_top_c05_r09`) the router moved two held nets beside its pins,
  although every other net was held. The module beside it was taken instead;
  the cause was not found, and the stage stops on any change outside its
  list. Metal1 can't be held in the frozen table, because each joined pin's
  Via1 lands on Metal1 in the DEF, although the Metal1 mask does not change.
  Flat timing reports the worst paths only, and the flag's paths are not
  among them, so their flat slack was not read; their own timing (E2 and
  E4's `make map-error-timing`) reads the stage's extraction, not
  sign-off's.
- Release 1.4's first `make signoff VARIANT=g125` (commit `ed7cc7e`) failed the
  partition's bench checks, whose bench reads the patched copy that only the
  top's synthesis had made by then, and its hand-off and floorplan checks
  read a partition variant file that does not exist; with the same layouts
  (the top's final DEF equal byte for byte), the fixes went into `75d6e2d`
  and `9be898d`, and the run of record started again from a clean checkout.
  The commit that set trial G5's settings (`ff87342`) quotes trial G4's
  bound figures as G5's (`runs/grade125.rst` gives both).
- Release 1.3's first `make signoff` (commit `1709305`) left out the change's
  stages, whose list was set below the rule that names it, and was stopped by
  hand 27 minutes in; the run of record started again from a new clean
  checkout and an empty folder (`runs/eco.rst`, Run E4).
- Mutants: the second bench of forced SRAM faults does not count at a release,
  where partition mutants 6, 92 and 107 survive (29/30 and 18/20, above the
  bars). Three survivors (partition 92, top 12 and 27) can't be shown at a
  port, as read from the RTL, not proved. At one other seed (run once) both
  levels missed the bar of the whole draw with the design's own bench.
- `base` keeps its grid, so its merged grid reads 99.81% of the limit per
  square micron of cut over the map SRAM (listed, not judged for `base`).
- The compact release's `make signoff` (R19) was stopped after its layout by a
  stray output folder of a stopped run in the build folder; the top's sign-off
  and the later stages were run again by hand with the same commands
  (`runs/signoff_cep_top.rst`, Run R19).

## Hand-off

`make handoff` builds, from the routed databases and the sign-off outputs of
both levels, everything that chip integration receives, into `build/handoff`
with a `MANIFEST` that gives each file's level, kind, corner or mode, source,
run, commit and SHA-256: the top's GDS with the partitions merged and the
partition's own, LEF abstracts with pins, obstructions and supply pins (the
top's ten TopMetal2 taps), Liberty models at the slow, typical and fast
corners written one corner a session, netlists with and without supply pins,
SPEF at the maximum and minimum RC corners, the SDC of each mode as sign-off
reads it, and `spares.tsv`, the table of every spare cell (name, cell, level,
place and orientation) from the routed DEFs. `make handoff-check` holds each model to its routed
database on one input and one output port at slow and fast (within 25 ps; the
largest difference of R19 is 2.2 ps). `make signoff` runs it last,
after the partition's models, which it builds first for the top.

## Using it

Every target builds the outline named by `VARIANT` (`compact` unless given),
whose layout databases stand in `build/LEVEL/results/ihp-sg13g2/LEVEL/VARIANT`
and whose sign-off configurations take the same name as `[vars] variant`
(`signoff run signoff/cep_top.toml -D variant=base`). Release 1.1's outline is
rebuilt and judged against its records by

    make signoff VARIANT=base SIGNOFF_RECORD=

The test command is

    make test

which runs the reference model's tests and the patched model's, `signoff run
--only lock,design,bench,coverage` at both levels on the patched testbench,
`make bench-unrepaired`, on whose RTL before the repairs the three new
tests must fail, `make bench-frame-start` and `bench-frame-start-before`, and
`make bench-full-queue` and `bench-full-queue-mutant`, on whose source fault
the test `drop_full_queue` must fail, and `make topmetal2-space-test`, the
TopMetal2 wide-line deck on line pairs that break and keep rule TM2.bR. `.ci/run` calls it, then runs the mutants, synthesizes and
places the partition through placement, checks the placed floorplan and scan
chains (`scripts/check_floorplan.py`), proves the partition's netlist equal
to its RTL, runs the SRAM pin check on the synthesized netlists and on a bad
netlist that it must fail, and runs `signoff run --early` on both levels.

| target | does |
|---|---|
| `make signoff` | every level of `compact` from a clean checkout to GDS, both whole sign-off runs and the project's own checks, side by side where they can run so; stage times in `build/signoff/stages.txt` |
| `make sram-pins sram-pins-synth sram-pins-bad` | every SRAM input pin traced to flops that change only at `clk` edges, on the final or synthesized netlists of both levels, and on a bad netlist that must fail |
| `make scan-en-timing` | `scan_en` in shift from its port to every scan-enable pin of the top and the partitions, setup and hold, on sign-off's netlist and parasitics |
| `make bench-unrepaired` | the three tests of the repairs on the RTL before them (commit `1e043ba`), where each must fail |
| `make bench-full-queue bench-full-queue-mutant` | the test `drop_full_queue` on today's RTL, where it must pass, and on a source that keeps a dropped position while it has no credit (`tests/mutants/place_free.patch`), where it must fail |
| `make topmetal2-space-test topmetal2-space` | the TopMetal2 wide-line deck (rule TM2.bR), which the top's sign-off runs, on nine line pairs where exactly the five that break the rule must be marked, and on the top's GDS alone |
| `make synth-quad synth-top` | synthesis of each level |
| `make place-quad abstract-quad place-top` | floorplan to placement, the partition's views, then the top (which needs the partition's sign-off and models) |
| `make check-quad check-top` | floorplan and scan targets of the placed design, spare cells included |
| `make picture-quad picture-top congestion-quad` | the placed pictures and the partition's Metal5 congestion map in `doc/images` (names carry the variant, except `base`'s) |
| `make equiv-quad` | equivalence of the partition's netlist and RTL |
| `make early-quad early-top` | early sign-off on the placed partition and the top's netlist |
| `make cts-quad route-quad final-quad eco-quad views-quad` | the partition's clock tree, routing, GDS, late repair and views |
| `make cts-top global-route-top route-top final-top eco-top gds-top` | the top's clock trunk and tree, routing, fill, late repair and GDS with the partitions merged |
| `make scan-sim xprop` | scan flush of every chain, reset check |
| `make mbist-gate` | memory test on the final netlists of both levels, clean and with injected SRAM faults |
| `make models-quad` | the partition's hand-off timing models from its sign-off parasitics, which the top's layout and sign-off read |
| `make flat-timing flat-crosstalk` | flat timing across the hierarchy, and the same with the crosstalk bound |
| `make hot-power em-quad em-top` | power with leakage at 125 C, then drop and current density of each level's own grid |
| `make merged-grid picture-drop` | drop and current density on the merged grid of both levels (two solvers) at 125 C with the hand-off figures at 1.25 x peak, and the drop map |
| `make antenna-strict` | layer-by-layer antenna rules on the top's merged GDS |
| `make min-area-recheck` | the metal under each minimum-area marker of the top's drc, measured in the merged GDS |
| `make handoff handoff-check` | the hand-off views, the spare cell table and their manifest, and the models against the routed databases |
| `make picture-routed picture-routed-quad` | the routed pictures in `doc/images` |
| `make rate` | the crossbar rate table of the cycle model |
| `make eco-source` | the model and testbench patches of `eco/` applied to a copy in `build/eco/source`, which every bench reads |

The targets of release 1.3's metal-only change and of `g125` and `lp` below
run at commit `363badc`, where `eco/rtl.patch` is still applied to the frozen
RTL; at this commit they are outside the build and CI.

| target | does |
|---|---|
| `make synth-eco` | synthesis of the patched top with the top's own script |
| `make model-test-eco bench-eco eco-unpatched` | the patched model's tests, the patched bench of `cep_top-eco` (lock, design and bench), and a second copy with the model and bench patches alone, on which the new cases must fail |
| `make map-error-top map-error-timing` | the metal-only change of the compact top (flow variant `compact_eco`, from a copy of the compact top's final database), then the flag's paths before and after it in every mode at the slow and fast corners |
| `make map-error-spares picture-map-error` | the spare check of the changed top with its used spares listed, and the picture of the change |
| `make layers-top layers-release layers-eco` | the per-layer table of the top's merged GDS, its comparison with release 1.2's committed table, and the layer comparison of the change against its start |
| `make eco-checks` | the project's own checks on the changed top, in `build/eco` |
| `make signoff VARIANT=g125` | the speed grade: compact's partition built and signed off at 8.00 ns (`cep_quad-g125`), its models, the grade's top from the patched RTL, its sign-off (`cep_top-g125`) and the grade's own checks, in `build/g125` and `build/signoff/*_g125` |
| `make grade-checks VARIANT=g125` | the periods and bounds of every mode as read, the crossings' launch skew, floorplan and spare checks, each bank's own column on the routed top, the routed skew against its aim, and the partition's layer table against release 1.2's |
| `make bench-g125` | lock, design and bench of `cep_top-g125` |
| `make signoff VARIANT=lp` | the power-recovered variant: both levels laid out again with the recovery stage (`recover-quad`, `recover-top`), signed off as `cep_quad-lp` and `cep_top-lp`, and the variant's own checks, in `build/lp` and `build/signoff/*_lp` |
| `make grade-checks VARIANT=lp` | the grade's checks without the layer tables, plus the power table (`make power-table`) and the clock table (`make clock-table-release`) against release 1.2's partition and release 1.3's top |
| `make sram-table VARIANT=lp` | the hot power tables with every SRAM at its table energy, which lp's grids read |
| `make power-estimate-quad`, `make power-estimate-top` | the layout flow's own power estimate of a stage (`POWER_STAGE`, `POWER_PARASITICS`, `POWER_ACTIVITY_quad` or `_top`), for ranking trials |
| `make lock-lp` | the lock check of both lp configurations |
| `make layers-release-eco layers-quad-release` | release 1.3's changed top against its committed layer table, and the partition against release 1.2's |

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level signs the design off. It also needs the
tools named in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, OpenROAD, KLayout with its Python module (at
`$PYTHON_EXE`), ngspice (for the leakage bound) and Python 3 with pytest. Everything that
names a particular tool is kept in `tools/`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the patches of the locked testbench (release 1.3's cases and release 1.6's tests) and of the model, and release 1.3's RTL patch of the frozen RTL, which runs at `363badc` |
| `tb/` | the self-checking testbench |
| `tests/` | generated directed cases, the scan flush, the reset check and the memory test benches |
| `model/` | reference model, rate model and their tests |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout configuration, hooks, the late repair stage and the hand-off targets |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of each level |
| `runs/` | run records |
| `scripts/` | the project's own checks and generators: floorplan and spare cells, strip density, spare table, trunk, flat timing, electromigration, merged grid and drop map, minimum area, antenna test input, hand-off manifest and model check, integration tables |
| `tools/` | tool-specific scripts, make includes and versions |
| `doc/` | specification, interface, integration notes, design review, pictures |
