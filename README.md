# Glockner-CEP

Glockner-CEP is the centroiding event processor of an electron camera's
readout ASIC, in IHP SG13G2 at 115 MHz. Four copies of the hardened partition
`cep_quad`, one per sensor quadrant, turn thresholded 5x5 patches into
positions in 1/256 pixel through a per-quadrant correction map. The top
`cep_top` steers the four position streams through a crossbar into eight
accumulator banks that histogram a region-of-interest window, takes its
configuration from a 32-bit host stream and sends the counts out on an 80 MHz
readout stream.

<img src="doc/images/cep_top_routed.png" width="520" alt="cep_top routed: the four partitions along the south edge, two bank rows and the bank band between them, the TopMetal2 straps across the die">

Both levels are signed off. Release 1.1 is commit `a69cad5`: one
`make signoff` in a clean checkout of it, with an empty build folder, built
both levels from the RTL and ended in `SIGNOFF PASS cep_quad` (run Q12, 29
checks) and `SIGNOFF PASS cep_top` (run R14, 30 checks), with every one of
the project's own checks passing on the same outputs; it took 59 minutes.
The release runs of that checkout (`signoff run signoff/NAME.toml
--release`) ended in `SIGNOFF PASS cep_quad: 30 passed` and
`SIGNOFF PASS cep_top: 31 passed` (a release of over 10,000 cells leaves out
the kit's extra DRC rules, which R14 ran and passed). Release 1.1
holds no open sign-off item, and `signoff/pending` is empty. The records are
`runs/signoff_cep_quad.rst` and `runs/signoff_cep_top.rst`. Release 1.0
(commit `7b6c73d`, runs Q11 and R12) is kept in the same records.

Release 1.1 changes no RTL and no partition layout. The top now reads the
partition's hand-off timing models in its layout flow and sign-off, so
`make signoff` signs the partition off before it builds the top; power, drop
and current density include the leakage of the rated 125 C junction; flat
timing gains a crosstalk bound; and the testbench answers the mutants that
survived release 1.0.

## Targets and results

Every figure comes from the final run of commit `a69cad5` (Q12 for the
partition, R14 for the top, and the project's own checks of the same
`make signoff`) unless the row names another run; the run records are in
`runs/` and the table of runs is `runs/runs.rst`.

| target | required | measured | run |
|---|---|---|---|
| peak workload | 4.0 events a cycle | 4.000 | bench `peak_workload` (sign-off bench, R14) |
| sustained uniform rate | 3.5 events a cycle | 4.000 | bench `uniform` (R14) |
| setup at slow corner, 5% OCV | met | partition +1.891 ns, top +1.691 ns (sign-off); flat +1.159 ns; flat with coupling counted twice +0.884 ns (estimate) | Q12, R14; flat timing and crosstalk bound (`runs/flat_timing.rst`) |
| hold at slow and fast corners | met | partition +0.090 ns, top +0.064 ns (sign-off); flat +0.064 ns; flat with no coupling on the early side +0.058 ns (estimate) | Q12, R14; flat timing and crosstalk bound |
| placed size | about 62,000 cells, 12 SRAMs | placed 61,486 standard cells (4 x 8,517 + 27,418, antenna diodes and hold buffers included), 12 SRAMs at 8 banks | Q12, R14 |
| outline | about 1.6:1; die at most 362,500 um2 (partition) and 5,551,000 um2 (top) | partition 699.84 x 517.86 um, 362,419 um2; top 2,978.40 x 1,863.54 um, 1.60:1, 5,550,368 um2 | Q12, R14 (`goals`) |
| partition placement density | 56% at the floorplan | 58.9% after placement | Q12 (`make check-quad`) |
| memory BIST on all SRAMs | passes in the final netlist | passes on the final netlists of both levels, 5,128 cycles, and each of 12 injected SRAM faults raises exactly its own fail bit | `make mbist-gate` (`runs/mbist.rst`); sign-off gatesim |
| power at the peak workload | (input to IR and EM) | 104.93 mW with every cell's and SRAM's leakage bounded at 125 C and 1.20 V (2.17 mW of it; 102.78 mW at 25 C in sign-off's power check) | `make hot-power` (`runs/merged_grid.rst`) |
| static IR drop | 2% at 1.25 x peak power (1.6% at peak; 0.6% partition, 1.0% top) | each level's own grid at peak and 125 C: partition 0.046%, top 0.644% (OpenROAD; 0.867% from the first solver); merged grid of both levels from the ten taps 1.094% at 1.25 x peak (VDD, `u_quad2`); sign-off's own IR check at 25 C: 0.036% and 0.63% | `make em-quad em-top merged-grid` (`runs/electromigration.rst`, `runs/merged_grid.rst`); Q12, R14 |
| supply current density | under 60% of the LEF DC limit at 1.25 x peak | each level's own grid at 125 C, one contact per cell supply pin: partition 12.00%, top 25.11%; merged grid 22.19% (VSS TopMetal2 at an east tap), the partitions' Metal1 rails at most 15.70% | `make em-quad em-top merged-grid` |
| clock trunks | double width on Metal4 and Metal5 | built and held by `scripts/check_trunk.py` (PASS) | R14 |
| partition netlist equal to RTL | proved | equivalent | `make equiv-quad`; sign-off equiv and rtl |
| mutants and coverage | sign-off bars | top 28/30 and 20/20, partition 30/30 and 19/20 (29/30 and 18/20 with the design's own bench, which binds at a release); lines 99.4%, branches 99.0% (top) | Q12, R14 (`runs/mutants.rst`) |

`N_BANKS` is 8. At 10 banks the placed count would come nearer to 62,000, but
the third bank row takes the outline to 1.27:1; `runs/synthesis.rst` has the
figures and the decision. Nothing was added to reach a size.

RTL freeze: the RTL is frozen at commit `3f7db6e`. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its commit.
No RTL change was made after it.

## Closed and open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
integration notes for the chip team (`doc/integration.rst`), the reference and
rate models, the full RTL of both levels (frozen), the self-checking testbench
(twelve runs, with checks at the instant of each reset and cut memory tests)
and its second bench of forced SRAM faults, constraints for the modes `func`,
`shift`, `capture` and `mbist`, synthesis, the partition's equivalence proof,
floorplan, power grid, scan, placement, clock tree, routing, the late repair
stage, GDS and views of both levels, the whole sign-off of both levels (Q12,
R14) and their release runs, the top built and signed off on the partition's
hand-off models (`runs/partition_models.rst`), flat timing across the
hierarchy and its crosstalk bound (`runs/flat_timing.rst`), power with the
leakage of the rated junction, the merged supply grid with its hand-off
figures at 1.25 x peak and its drop map (`runs/merged_grid.rst`,
`doc/images/merged_drop.png`), electromigration of both levels on grids with
one contact per cell supply pin (`runs/electromigration.rst`), the memory test
on the final netlists (`runs/mbist.rst`), the scan flush of every chain of
both routed levels (29 chains), the reset check of RTL, synthesized and placed
netlists, the layer-by-layer antenna rules on the top's merged GDS (0
markers), the surviving mutants of release 1.0, each answered by a test or by
a reason from the RTL (`runs/mutants.rst`), and the hand-off views
(`make handoff`, `runs/handoff.rst`).

Open, and left to the chip: density fill. Sign-off does not judge density for
a block, the block's GDS holds no fill on any layer, and the top's rows stop
where its cells stop, so its empty areas hold no Activ or poly either
(`doc/integration.rst`, What the block leaves to the chip).

Weaknesses found and listed in the records:

- Crosstalk is bounded, not computed. No timer here computes its delta delay;
  the bound scales the coupling capacitance by 2 on the late side and 0 on the
  early side, which holds only for aggressors with slews like the victim's,
  and leaves out coupling across the partitions' edges.
- Power at 125 C bounds only the leakage, for the typical process, from the
  kit's slow-process views at 1.35 V times a device ratio from the kit's
  models (the SRAMs' voltage factor is borrowed from the standard cells).
  Internal and switching power stay at 25 C, and no dynamic drop was
  computed. A fast-process die would leak 4.34 times the bound.
- Via current density is read per cut. Read per square micron of cut, as the
  LEF language defines it, the merged grid's worst Via1 to Via4 and TopVia1
  would come to about 97% and 100% of the limit (`doc/integration.rst`, Open
  items).
- On the SRAMs' grid and the Metal1 rails the two grid solvers still differ
  by up to five times, and the worse figure stands.
- Mutants: the second bench of forced SRAM faults does not count at a
  release, where partition mutants 6 and 107 survive again (29/30 and 18/20,
  above the bars). Three survivors (partition 92, top 12 and 27) can't be
  shown at a port, as read from the RTL, not proved. At one other seed
  (`--seed 2`, run once and not tuned on) both levels missed the bar of the
  whole draw with the design's own bench (25/30 each, bar 26), and the
  partition still did with both benches.
- The top's hold slack is +0.064 ns at the fast corner, 16 ps below release
  1.0, since the top was rebuilt on the hand-off models.

## Hand-off

`make handoff` builds, from the routed databases and the sign-off outputs of
both levels, everything that chip integration receives, into `build/handoff`
with a `MANIFEST` that gives each file's level, kind, corner or mode, source,
run, commit and SHA-256: the top's GDS with the partitions merged and the
partition's own, LEF abstracts with pins, obstructions and supply pins (the
top's ten TopMetal2 taps), Liberty models at the slow, typical and fast
corners written one corner a session, netlists with and without supply pins,
SPEF at the maximum and minimum RC corners, and the SDC of each mode as
sign-off reads it. `make handoff-check` holds each model to its routed
database on one input and one output port at slow and fast (within 25 ps; the
final run's largest difference is 1.3 ps). `make signoff` runs it last,
after the partition's models, which it builds first for the top.

## Using it

The test command is

    make test

which runs the reference model's tests and `signoff run --only
lock,design,bench,coverage` at both levels. `.ci/run` calls it, then runs the mutants,
synthesizes and places the partition through placement, checks the placed
floorplan and scan chains (`scripts/check_floorplan.py`), proves the
partition's netlist equal to its RTL, and runs `signoff run --early` on both
levels.

| target | does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, both whole sign-off runs and the project's own checks, side by side where they can run so; stage times in `build/signoff/stages.txt` |
| `make synth-quad synth-top` | synthesis of each level |
| `make place-quad abstract-quad place-top` | floorplan to placement, the partition's views, then the top (which needs the partition's sign-off and models) |
| `make check-quad check-top` | floorplan and scan targets of the placed design |
| `make picture-quad picture-top` | the placed pictures in `doc/images` |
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
| `make handoff handoff-check` | the hand-off views and their manifest, and the models against the routed databases |
| `make picture-routed` | the routed pictures in `doc/images` |
| `make rate` | the crossbar rate table of the cycle model |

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
| `tb/` | the self-checking testbench |
| `tests/` | generated directed cases, the scan flush, the reset check and the memory test benches |
| `model/` | reference model, rate model and their tests |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout configuration, hooks, the late repair stage and the hand-off targets |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of each level |
| `runs/` | run records |
| `scripts/` | the project's own checks and generators: floorplan, trunk, flat timing, electromigration, merged grid and drop map, minimum area, antenna test input, hand-off manifest and model check, integration tables |
| `tools/` | tool-specific scripts, make includes and versions |
| `doc/` | specification, interface, integration notes, design review, pictures |
