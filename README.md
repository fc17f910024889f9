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

Both levels are signed off. Release 1.0 is commit `7b6c73d`: one
`make signoff` in a clean checkout of it, with an empty build folder, built
both levels from the RTL and ended in `SIGNOFF PASS cep_quad` (run Q11, 29
checks) and `SIGNOFF PASS cep_top` (run R12, 30 checks), with every one of
the project's own checks passing on the same outputs; it took 52 minutes.
The release runs of that checkout (`signoff run signoff/NAME.toml
--release`) ended in `SIGNOFF PASS cep_quad: 30 passed` and
`SIGNOFF PASS cep_top: 31 passed` (a release of over 10,000 cells leaves out
the kit's extra DRC rules, which R12 ran and passed). Release 1.0 holds no
open sign-off item. The records are `runs/signoff_cep_quad.rst` and
`runs/signoff_cep_top.rst`; `signoff/pending` is empty.

## Targets and results

Every figure comes from the final run of commit `7b6c73d` (Q11 for the
partition, R12 for the top, and the project's own checks of the same
`make signoff`) unless the row names another run; the run records are in
`runs/` and the table of runs is `runs/runs.rst`.

| target | required | measured | run |
|---|---|---|---|
| peak workload | 4.0 events a cycle | 4.000 | bench `peak_workload` (sign-off bench, R12) |
| sustained uniform rate | 3.5 events a cycle | 4.000 | bench `uniform` (R12) |
| setup at slow corner, 5% OCV | met | partition +1.891 ns, top +1.622 ns (sign-off); flat +1.609 ns | Q11, R12; flat timing (`runs/flat_timing.rst`) |
| hold at slow and fast corners | met | partition +0.090 ns, top +0.080 ns (sign-off); flat +0.080 ns | Q11, R12; flat timing |
| placed size | about 62,000 cells, 12 SRAMs | routed 62,066 standard cells (4 x 8,517 + 27,998, antenna diodes and hold buffers included), 12 SRAMs at 8 banks | Q11, R12 |
| outline | about 1.6:1; die at most 362,500 um2 (partition) and 5,551,000 um2 (top) | partition 699.84 x 517.86 um, 362,419 um2; top 2,978.40 x 1,863.54 um, 1.60:1, 5,550,368 um2 | Q11, R12 (`goals`) |
| partition placement density | 56% at the floorplan | 58.9% after placement | Q11 (`make check-quad`) |
| memory BIST on all SRAMs | passes in the final netlist | passes on the final netlists of both levels, 5,128 cycles, and each of 12 injected SRAM faults raises exactly its own fail bit | `make mbist-gate` (`runs/mbist.rst`); sign-off gatesim |
| static IR drop | 2% at 1.25 x peak power (1.6% at peak; 0.6% partition, 1.0% top) | partition 0.036%, top 0.63% (each level fed at its own pins); merged grid of both levels from the ten taps 1.076% at 1.25 x peak (VDD, `u_quad2`) | Q11, R12; `make merged-grid` (`runs/merged_grid.rst`) |
| supply current density | under 60% of the LEF DC limit at 1.25 x peak | partition 11.50%, top 24.67%; merged grid 21.81% (VSS TopMetal2 at an east tap), the partitions' Metal1 rails at most 15.57% | `make em-quad em-top merged-grid` (`runs/electromigration.rst`) |
| clock trunks | double width on Metal4 and Metal5 | built and held by `scripts/check_trunk.py` (PASS) | R12 |
| partition netlist equal to RTL | proved | equivalent | `make equiv-quad`; sign-off equiv and rtl |
| mutants and coverage | sign-off bars | top 26/30 and 19/20, partition 29/30 and 15/20; lines 99.2%, branches 98.7% (top) | Q11, R12 |

`N_BANKS` is 8. At 10 banks the placed count would come nearer to 62,000, but
the third bank row takes the outline to 1.27:1; `runs/synthesis.rst` has the
figures and the decision. Nothing was added to reach a size. Routed, with the
antenna diodes and the hold repair, the design holds 62,066 standard cells.

RTL freeze: the RTL is frozen at commit `3f7db6e`. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its commit.
No RTL change was made after it.

## Closed and open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
integration notes for the chip team (`doc/integration.rst`), the reference and
rate models, the full RTL of both levels (frozen), the self-checking testbench
(twelve runs, passing at both levels with the mutant and coverage bars met),
constraints for the modes `func`, `shift`, `capture` and `mbist`, synthesis,
the partition's equivalence proof, floorplan, power grid, scan, placement,
clock tree, routing, the late repair stage, GDS and views of both levels, the
whole sign-off of both levels (Q11, R12) and their release runs, flat timing
across the hierarchy on the same cell views as sign-off
(`runs/flat_timing.rst`), the merged supply grid with its hand-off figures at
1.25 x peak and its drop map (`runs/merged_grid.rst`,
`doc/images/merged_drop.png`), electromigration of both levels
(`runs/electromigration.rst`), the memory test on the final netlists
(`runs/mbist.rst`), the scan flush of every chain of both routed levels (29
chains; the release commit's `make signoff` flushed the placed databases, and
`make scan-sim SCAN_STAGE=6_final` flushed the routed ones of the same
checkout, which `make signoff` now does itself), the reset check of RTL, synthesized and placed netlists, the
layer-by-layer antenna rules on the top's merged GDS (0 markers), and the
hand-off views (`make handoff`, `runs/handoff.rst`).

Open, and left to the chip: density fill. Sign-off does not judge density for
a block, the block's GDS holds no fill on any layer, and the top's rows stop
where its cells stop, so its empty areas hold no Activ or poly either
(`doc/integration.rst`, What the block leaves to the chip).

Weaknesses found and listed in the records: on the SRAMs' grid and the top's
Metal1 rails the merged grid's two solvers still differ by up to five times,
and the worse figure stands (at most 17.35% of the limit); power and drop are
at 25 C, without the leakage of a hot junction or dynamic drop; flat timing
grounds coupling capacitance, so crosstalk is not modelled there; the
partition's views that the top's sign-off reads come from the layout flow's
own extraction and differ from the hand-off models by up to 86 ps at the slow
corner (flat timing, which reads both levels' netlists and sign-off's
parasitics, passes); mutants that survive the sign-off bench within its bars
are listed in each run's notes, among them a memory test mismatch held at 0,
which only the injected faults of `make mbist-gate` catch.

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
final run's largest difference is 1.1 ps). `make signoff` runs it last.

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
| `make place-quad abstract-quad place-top` | floorplan to placement, the partition's views, then the top |
| `make check-quad check-top` | floorplan and scan targets of the placed design |
| `make picture-quad picture-top` | the placed pictures in `doc/images` |
| `make equiv-quad` | equivalence of the partition's netlist and RTL |
| `make early-quad early-top` | early sign-off on the placed partition and the top's netlist |
| `make cts-quad route-quad final-quad eco-quad views-quad` | the partition's clock tree, routing, GDS, late repair and views |
| `make cts-top global-route-top route-top final-top eco-top gds-top` | the top's clock trunk and tree, routing, fill, late repair and GDS with the partitions merged |
| `make scan-sim xprop` | scan flush of every chain, reset check |
| `make mbist-gate` | memory test on the final netlists of both levels, clean and with injected SRAM faults |
| `make flat-timing em-quad em-top` | flat timing across the hierarchy, electromigration of each level |
| `make merged-grid picture-drop` | drop and current density on the merged grid of both levels (two solvers) with the hand-off figures at 1.25 x peak, and the drop map |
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
`$PYTHON_EXE`) and Python 3 with pytest. Everything that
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
