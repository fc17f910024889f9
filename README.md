# Glockner-CEP

Glockner-CEP is the centroiding event processor of an electron camera's
readout ASIC, in IHP SG13G2 at 115 MHz. Four copies of the hardened partition
`cep_quad`, one per sensor quadrant, turn thresholded 5x5 patches into
positions in 1/256 pixel through a per-quadrant correction map. The top
`cep_top` steers the four position streams through a crossbar into eight
accumulator banks that histogram a region-of-interest window, takes its
configuration from a 32-bit host stream and sends the counts out on an 80 MHz
readout stream.

<img src="doc/images/cep_top_placed.png" width="420" alt="cep_top placed: the four partitions along the south edge, bank rows and the bank band above them">

The partition `cep_quad` is signed off: its whole `signoff` run ends in
`SIGNOFF PASS cep_quad` (run Q8). The top `cep_top` is routed with its clock
trunk. Its whole sign-off run R9 (`runs/signoff_cep_top.rst`) had passed 29
checks and failed one (crossings, on the partitions' reset pins, fixed in the
configuration since) when its drc check was still running, so it has no
verdict yet. The misses of the project's own checks stand in
`signoff/pending`. The block as a whole is **not signed off**.

## Targets and results

Figures come from the RTL of commit `3f7db6e` with the flow and constraints as
committed here; each row names the run that made it, and the run records are
in `runs/` (the table of runs is `runs/runs.rst`).

| target | required | measured | run |
|---|---|---|---|
| peak workload | 4.0 events a cycle | 4.000 | bench `peak_workload` (`make bench-top`) |
| sustained uniform rate | 3.5 events a cycle | 4.000 | bench `uniform` (`make bench-top`) |
| setup at slow corner, 5% OCV | met | partition +1.891 ns, top +1.812 ns (sign-off); flat +0.764 ns | Q8, R9 sign-off; flat timing of R9 with Q8 |
| hold at slow and fast corners | met | partition +0.090 ns, top +0.059 ns (sign-off); flat -0.025 ns at three host inputs | Q8, R9 sign-off; flat timing (`runs/flat_timing.rst`) |
| placed size | about 62,000 cells, 12 SRAMs | 55,012 cells (4 x 7,890 + 23,452), 12 SRAMs at 8 banks | Q4, T6 |
| outline | about 1.6:1 | 2,978.40 x 1,863.54 um, 1.60:1 | T6 |
| partition placement density | 56% at the floorplan | 58.8% after placement | Q4 |
| memory BIST on all SRAMs | passes in the final netlist | passes in the final netlists of both levels (sign-off gatesim, bench `mbist`) | Q8, R9 sign-off |
| static IR drop | 2% at 1.25 x peak power (0.6% partition, 1.0% top, at peak) | partition 0.036%, top 0.63% (VDD); merged grid not built | Q8, R9 sign-off |
| supply current density | under 60% of the LEF DC limit at 1.25 x peak | partition 11.5%; top under 25% where placed, check fails on 100 TopVia2 resistors; merged grid not built | `make em-quad em-top` (`runs/electromigration.rst`) |
| clock trunks | double width on Metal4 and Metal5 | built and held by `scripts/check_trunk.py` (PASS) | R9 |
| partition netlist equal to RTL | proved | equivalent | `make equiv-quad`; sign-off equiv and rtl |
| mutants and coverage | sign-off bars | top 26/30 and 19/20, partition 29/30 and 15/20; lines 99.2%, branches 98.7% (top) | `make mutants`, `make test` |

`N_BANKS` is 8. At 10 banks the placed count would come nearer to 62,000, but
the third bank row takes the outline to 1.27:1; `runs/synthesis.rst` has the
figures and the decision. The design is 11% under the planned size at 8 banks,
because the partition is smaller than planned; nothing was added to reach a
size.

RTL freeze: the RTL is frozen at commit `3f7db6e`. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its commit.

## Closed and open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
reference and rate models, the full RTL of both levels (frozen), the
self-checking testbench (twelve runs, passing at both levels with the mutant
and coverage bars met), constraints for the modes `func`, `shift`, `capture`
and `mbist`, synthesis, the partition's equivalence proof, floorplan, power
grid, scan, placement, clock tree, routing, GDS and views of both levels, the
partition's whole sign-off (`runs/signoff_cep_quad.rst`), the scan flush of
every chain of both routed levels (`make scan-sim SCAN_STAGE=6_final`, 29
chains) and the reset check of RTL, synthesized and placed netlists (`make
xprop xprop-placed`).

Open: a whole sign-off run of the top that ends with a verdict (R9 had not
finished its drc check), and, each with its figure in `signoff/pending`,
fast-corner hold of 25 ps at three host inputs in flat timing,
the electromigration check of the top (100 TopVia2 resistors it cannot
place), and IR drop and current density on the merged grid of both levels
(the current along the partitions' TopMetal1 straps), which is not built.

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
| `make flat-timing em-quad` | flat timing across the hierarchy, electromigration |
| `make rate` | the crossbar rate table of the cycle model |

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level signs the design off. It also needs the
tools named in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, OpenROAD and Python 3 with pytest. Everything that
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
| `tools/` | tool-specific scripts, make includes and versions |
| `doc/` | specification, interface, design review, pictures |
