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

Both levels are routed to GDS. The partition `cep_quad` is signed off: its
whole `signoff` run ends in `SIGNOFF PASS cep_quad` (runs Q8 and Q9, the same
layout). The top `cep_top` has had its whole sign-off run R10
(`runs/signoff_cep_top.rst`), which ends in **`SIGNOFF FAIL cep_top`**: 29
checks passed, LVS and timing in every mode and corner included, and drc
failed because two of the six parts of the kit's extra rules (latch-up and
front end) had not ended after 180 minutes each; the kit's main rules had
ended with no marker. The miss stands in `signoff/pending`, and the
configuration now doubles the time-outs (`patience = 6`) for the next run.
The top is **not signed off**. One extra part marked a minimum-area error
(M3.d) inside a partition, where sign-off's black box keeps a wire without
its vias; in the merged GDS that metal meets the rule
(`make min-area-recheck`). The project's own checks pass on R10 and Q9: flat
timing across the hierarchy in every mode, the merged supply grid of both
levels fed only at the ten TopMetal2 taps, electromigration of each level,
the scan flush of all 29 chains, the reset check and the layer-by-layer
antenna rules on the merged GDS.

## Targets and results

Figures come from the RTL of commit `3f7db6e` with the flow and constraints of
commit `2090ef8`; each row names the run that made it, and the run
records are in `runs/` (the table of runs is `runs/runs.rst`).

| target | required | measured | run |
|---|---|---|---|
| peak workload | 4.0 events a cycle | 4.000 | bench `peak_workload` (`make bench-top`) |
| sustained uniform rate | 3.5 events a cycle | 4.000 | bench `uniform` (`make bench-top`) |
| setup at slow corner, 5% OCV | met | partition +1.891 ns, top +1.135 ns (sign-off); flat +0.829 ns | Q9, R10 sign-off; flat timing (`runs/flat_timing.rst`) |
| hold at slow and fast corners | met | partition +0.090 ns, top +0.139 ns (sign-off); flat +0.062 ns | Q9, R10 sign-off; flat timing |
| placed size | about 62,000 cells, 12 SRAMs | placed 55,012 cells (4 x 7,890 + 23,452) at T6; routed 66,860 (4 x 8,517 + 32,792, antenna diodes and hold buffers included), 12 SRAMs at 8 banks | Q4, T6; Q9, R10 |
| outline | about 1.6:1 | 2,978.40 x 1,863.54 um, 1.60:1 | T6, R10 |
| partition placement density | 56% at the floorplan | 58.9% after placement | Q9 (`make check-quad`) |
| memory BIST on all SRAMs | passes in the final netlist | passes in the final netlists of both levels (sign-off gatesim, bench `mbist`) | Q9, R10 sign-off |
| static IR drop | 2% at 1.25 x peak power, so 1.6% at peak (0.6% partition, 1.0% top) | partition 0.036%, top 0.63% (each level fed at its own pins); merged grid of both levels from the ten taps 0.863% (VDD) | Q9, R10 sign-off; `make merged-grid` (`runs/merged_grid.rst`) |
| supply current density | under 60% of the LEF DC limit at 1.25 x peak | partition 11.50%, top 24.74%, merged grid 47.27% (a partition's Metal1 rail) | `make em-quad em-top merged-grid` (`runs/electromigration.rst`) |
| clock trunks | double width on Metal4 and Metal5 | built and held by `scripts/check_trunk.py` (PASS) | R10 |
| partition netlist equal to RTL | proved | equivalent | `make equiv-quad`; sign-off equiv and rtl |
| mutants and coverage | sign-off bars | top 26/30 and 19/20, partition 29/30 and 15/20; lines 99.2%, branches 98.7% (top) | `make mutants`, `make test` |

`N_BANKS` is 8. At 10 banks the placed count would come nearer to 62,000, but
the third bank row takes the outline to 1.27:1; `runs/synthesis.rst` has the
figures and the decision. The design was placed 11% under the planned size at
8 banks, because the partition is smaller than planned; nothing was added to
reach a size. Routed, with the antenna diodes and the hold repair, it holds
66,860 standard cells.

RTL freeze: the RTL is frozen at commit `3f7db6e`. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its commit.
No RTL change was made after it.

## Closed and open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
reference and rate models, the full RTL of both levels (frozen), the
self-checking testbench (twelve runs, passing at both levels with the mutant
and coverage bars met), constraints for the modes `func`, `shift`, `capture`
and `mbist`, synthesis, the partition's equivalence proof, floorplan, power
grid, scan, placement, clock tree, routing, GDS and views of both levels, the
partition's whole sign-off (`runs/signoff_cep_quad.rst`), flat timing across
the hierarchy (`runs/flat_timing.rst`), the merged supply grid
(`runs/merged_grid.rst`), electromigration of both levels
(`runs/electromigration.rst`), the scan flush of every chain of both routed
levels (`make scan-sim SCAN_STAGE=6_final`, 29 chains), the reset check of
RTL, synthesized and placed netlists (`make xprop xprop-placed`) and the
layer-by-layer antenna rules on the top's merged GDS (`make antenna-strict`,
0 markers).

Open: the top's drc, which did not end in R10 (`signoff/pending`,
`cep_top:drc:run`; at `patience = 6` each drc part of the next run may take up
to 360 minutes); the M3.d marker that sign-off's black-boxed partition
gives, which will need a pending row starting with `tool:` once a drc run
ends, with `make min-area-recheck` standing in; density fill, which sign-off
does not judge for a block and the flow does not insert.

Weaknesses found and listed in the records: the two solvers of the merged grid
disagree by a factor of four on the partitions' Metal1 rails, and the worse
(47.27% of the LEF limit, under the bar of 60%) stands; flat timing reads the
kit's Liberty revision 0.1.4 and sign-off the flow platform's 0.1.3, which
differ by up to 0.08 ns of hold on some top paths, and the top's hold repair
keeps 0.2 ns in hand for it; flat timing grounds coupling capacitance, so
crosstalk is not modelled there.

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
| `make synth-quad synth-top` | synthesis of each level |
| `make place-quad abstract-quad place-top` | floorplan to placement, the partition's views, then the top |
| `make check-quad check-top` | floorplan and scan targets of the placed design |
| `make picture-quad picture-top` | the placed pictures in `doc/images` |
| `make equiv-quad` | equivalence of the partition's netlist and RTL |
| `make early-quad early-top` | early sign-off on the placed partition and the top's netlist |
| `make cts-quad route-quad final-quad views-quad` | the partition's clock tree, routing, GDS and views |
| `make scan-sim xprop` | scan flush of every chain, reset check |
| `make flat-timing em-quad em-top` | flat timing across the hierarchy, electromigration of each level |
| `make merged-grid` | drop and current density on the merged grid of both levels (two solvers) |
| `make antenna-strict` | layer-by-layer antenna rules on the top's merged GDS |
| `make min-area-recheck` | the metal under each minimum-area marker of the top's drc, measured in the merged GDS |
| `make cts-top global-route-top route-top final-top gds-top` | the top's clock trunk and tree, routing, fill and GDS with the partitions merged |
| `make picture-routed` | the routed pictures in `doc/images` |
| `make signoff` | every level from a clean checkout to GDS, both whole sign-off runs and the project's own checks |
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
| `model/` | reference model, rate model and their tests |
| `tests/cases/` | generated directed cases and their generator |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout configuration and hooks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of each level |
| `runs/` | run records |
| `scripts/` | the project's own checks: floorplan, trunk, flat timing, electromigration, merged grid, minimum area, antenna test input |
| `tools/` | tool-specific scripts, make includes and versions |
| `doc/` | specification, interface, design review, pictures |
