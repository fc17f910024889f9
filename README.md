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

The design is at the trial-netlist stage: both levels are synthesized and
placed at full size. It is **not signed off**; clock tree, routing, GDS,
IR drop and the whole sign-off run are still open.

## Targets and results

Figures come from commit `facf8b1` (RTL, constraints and flow as placed),
and the bench figures from `signoff run ... --only lock,design,bench` on the
same RTL. Each row names the run that made it; the run records are in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| peak workload | 4.0 events a cycle | 4.000 | bench `peak_workload` (`make bench-top`) |
| sustained uniform rate | 3.5 events a cycle | 4.000 | bench `uniform` (`make bench-top`) |
| setup at slow corner, 5% OCV, 8.70 ns | met after routing | placed, ideal clocks: +1.372 ns partition, +1.083 ns top | Q4, T6 in `runs/floorplan.rst` |
| hold at slow and fast corners | met after routing | not judged yet (before the clock tree the fast corner shows -0.19 ns into the map SRAM) | open |
| placed size | about 62,000 cells, 12 SRAMs | 55,012 cells (4 x 7,890 + 23,452), 12 SRAMs at 8 banks | Q4, T6 |
| outline | about 1.6:1 | 2,978.40 x 1,863.54 um, 1.60:1 | T6 |
| partition placement density | 56% at the floorplan | 58.8% after placement | Q4 |
| memory BIST on all SRAMs | passes in the final netlist | passes in RTL simulation (bench `mbist`); netlist not simulated yet | bench `mbist` |
| static IR drop | 2% at 1.25 x peak power | not run | open |
| supply current density | under 60% of the LEF DC limit at 1.25 x peak | not run | open |
| clock trunks | double width on Metal4 and Metal5 | not built | open |
| partition netlist equal to RTL | proved | equivalent | `make equiv-quad` |

`N_BANKS` is 8. At 10 banks the placed count would come nearer to 62,000, but
the third bank row takes the outline to 1.27:1; `runs/synthesis.rst` has the
figures and the decision. The design is 11% under the planned size at 8 banks,
because the partition is smaller than planned; nothing was added to reach a
size.

## Closed and open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
reference and rate models, the full RTL of both levels, the self-checking
testbench (twelve runs passing at both levels), constraints for the modes
`func`, `shift`, `capture` and `mbist`, synthesis of both levels, the
partition's equivalence proof, floorplan, power grid, scan insertion and
placement of both levels.

Open: mutant and coverage results in CI, the clock tree and its trunk,
hold, routing, GDS, the partition's routed views, IR drop and
electromigration (including the merged grid of both levels), gate-level and
four-state simulations, the scan shift simulation and the whole sign-off run
at both levels. Every miss of a sign-off run will stand in `signoff/pending`
with its figure.

## Using it

The test command is

    make test

which runs the reference model's tests and `signoff run --only
lock,design,bench` at both levels. `.ci/run` calls it, then runs the mutants,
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
