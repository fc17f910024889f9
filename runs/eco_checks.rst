Project checks on the map error change
======================================

Release 1.3 changes only the wiring of the compact top: ten spare cells of
three modules are taken into use and 26 nets are routed again, and the
partition stays release 1.2's. The project's own checks of release 1.2 are run
on the changed layout by ``make eco-checks`` (``flow/map_error_checks.mk``),
one target for each check. Every output stands under ``build/eco``, so the
folders of release 1.2's checks (``build/sim``, ``build/flat``, ``build/em``,
``build/merged``, ``build/antenna``, ``build/mbist``, ``build/handoff``) are
left as release 1.2 wrote them.

==================  ==========================================================
target              check and inputs
==================  ==========================================================
``eco-scan-sim``    scan flush of all 29 chains on the changed final database,
                    traced against release 1.2's stitching logs; the flag
                    flop ``spare_top_c02_r07_flop_1`` must be on exactly one
                    chain
``eco-xprop``       reset check on the patched RTL, its synthesized netlist
                    and the changed final netlist; the flag register must be
                    0 from the fourth clock in reset to the end of the run
``eco-mbist``       March C- on the changed final netlist with release 1.2's
                    partition netlist, clean and with each of the 12 faults
``eco-flat``        flat timing and the crosstalk bound, the changed top's
                    sign-off outputs beside the partition's
``eco-grid``        power at 125 C, the top's own grid under both readings of
                    a cut layer's limit, and the merged grid from the ten taps
``eco-antenna``     the layer-by-layer antenna rules on the merged GDS
``eco-min-area``    minimum-area markers of the change's sign-off drc, measured
                    in the merged GDS
``eco-handoff``     the top's hand-off views in ``build/eco/handoff``, with
                    release 1.2's partition views copied from
                    ``build/handoff`` and listed from its manifest, and
                    ``spares.tsv`` with a column ``used``
``eco-spares``      the spare check of the changed top's DEF on the tiles of
                    the compact top's placement, with the list of used spares
``eco-layers``      the per-layer table of the rebuilt start against release
                    1.2's committed table (every layer equal), and the layer
                    comparison of the change against its start (base layers
                    equal)
==================  ==========================================================

The targets call the existing ones with their folders overridden. To allow
that, the folders and sign-off paths of the grid, minimum-area and hand-off
targets became variables with their old values as defaults. ``make -n`` of
every changed target (scan flush, reset check, memory test, flat timing and
crosstalk, power, both grids, antenna, minimum area and hand-off) printed the
same commands before and after, byte for byte, for ``compact`` and ``base``.

Inputs
------

The runs below are E-own-1 to E-own-8, trials of the first eight targets on
the change as the stage (then named ``make eco-top``) built it in a working
build (``6_final.def`` SHA-256 ``91e62ce3d3f0281c``, ``6_final.v``
``7881ee95c9200774``, ``6_final.gds`` ``bcee7b59e6478d5f``). Sign-off outputs
of the change come from one partial run::

   signoff run signoff/cep_top-eco.toml --only parasitics,slack,power,drc -j 4 --out build/signoff/cep_top_eco

It took 98 minutes beside other work on the machine and ended in
``SIGNOFF FAIL`` on ``drc`` alone (see below). Its timing matches R19's
(setup +1.505 ns, hold +0.065 ns at the fast corner, 90 of 90 items) and its
power is 49.074 mW for the top's own cells at 25 C. The release run writes
the same folder with every check. The partition's
sign-off folder of release 1.2 was not in this build, so it was written again
by ``signoff run signoff/cep_quad.toml -D variant=compact --only
parasitics,power -j 2 --out build/signoff/cep_quad``. Its netlist is the file
of release 1.2's hand-off, its SPEF files differ from the hand-off's only in
the ``*DATE`` line, and its power is 14.294 mW (Q17 14.29 mW).

Results
-------

=========  ================  ======  =====================================================  ==========
run        target            result  figures                                                wall
=========  ================  ======  =====================================================  ==========
E-own-1    eco-scan-sim      pass    29 chains flushed (16 of 379 through the partitions,   12 s
                                     12 of 484, 78 on ``ro_clk``), 0 mismatches; flag flop
                                     on chain 16, place 47 of 484 from ``scan_in``
E-own-2    eco-xprop         pass    no unknown control output in 409 cycles in each of     16 s
                                     the three runs; flag 0 in 409 of 409 cycles in each
E-own-3    eco-mbist         pass    done after 5,128 cycles, no fail bit clean; each of    83 s
                                     the 12 faults raised exactly its own bit
E-own-4    eco-flat          pass    setup +0.910 ns (shift; func +1.628 ns), hold +0.065   254 s
                                     ns; under the bound setup +0.556 ns (func +0.689 ns),
                                     hold +0.039 ns; no net without parasitics
E-own-5    eco-grid          pass    108.450 mW at 125 C; merged drop 0.984% (VSS,          262 s
                                     ``u_quad1``), 21.54% per cut, 48.05% per square
                                     micron of cut; top's own grid 0.619% (0.819% from the
                                     first solver) and 42.17% per square micron of cut
E-own-6    eco-antenna       pass    0 markers in 31 rules                                  1,123 s
E-own-7    eco-min-area      pass    no ``M3.d`` marker in the drc reports, so none to      4 s
                                     measure (the rule is named in ``extra5.lyrdb``)
E-own-8    eco-handoff       pass    44 files in the manifest, the 21 partition rows equal  35 s
                                     to release 1.2's; model check within 2.1 ps; 784
                                     spare cells (140 partition, 644 top)
=========  ================  ======  =====================================================  ==========

The runs went one at a time (``make TARGET``, the simulations with
``SIM_THREADS=2``) beside the sign-off run, within six threads.

Before and after
----------------

The changed targets that are short were also run on release 1.2's inputs in
this build. The scan flush of both levels gave the same table of chains as
the change. The four runs of the reset check gave the same logs as the bench
before the flag check. ``make em-top merged-grid`` ran after a partial
sign-off run of release 1.2's top for its power (``--only parasitics,power
-j 2``, 10 minutes). Release 1.2's column gives the figures of these runs for
power, the grids, the scan flush and the reset check, and those of R19's
records for flat timing, antenna rules and the memory test.

===================================  ======================  ======================
figure                               release 1.2             release 1.3 change
===================================  ======================  ======================
flat setup, slow corner              +0.910 ns (func +1.629  +0.910 ns (func +1.628
                                     ns)                     ns)
flat hold, fast corner               +0.065 ns               +0.065 ns
crosstalk bound, setup and hold      +0.556 ns, +0.039 ns    +0.556 ns, +0.039 ns
power at 125 C, peak workload        108.448 mW (top         108.450 mW (top
                                     50.343 mW)              50.345 mW)
merged grid drop, worst rail         0.984% (VSS)            0.984% (VSS)
current density per cut              21.54%                  21.54%
per square micron of cut             48.05%                  48.05%
top's own grid, drop and density     0.619%, 42.17%          0.619%, 42.17%
antenna-strict                       0 markers in 31 rules   0 markers in 31 rules
scan flush                           29 chains               29 chains
memory test                          clean and 12 faults     clean and 12 faults
===================================  ======================  ======================

The change adds 0.002 mW at the top. The small differences of the grid lie
below the worst figures (the second solver's merged VSS drop 0.950% before,
0.951% after). The func setup of flat timing moved by 1 ps.

The partial sign-off run's drc found 2,048 ``metal1_pin_Offgrid`` markers,
512 inside each partition's outline at the map SRAM's Metal1 pins, and none
in the top's own area, where the changed nets run. The top's drc takes the
partition as a black box only when the partition's own sign-off folder holds
a passing run on the same GDS, and this build holds only the partial run
above (verdict ``SIGNOFF PARTIAL``), so the partition was checked whole, as
run R11 of the top once did. This was reasoned from R11's record and the
markers' places, not shown by a run on release 1.2's passing partition run.

Probes
------

Each new check was run once on a bad input and failed:

* The reset check on a copy of the changed netlist whose flag flop has
  ``RESET_B`` tied high: ``map error flag not 0 in 409 of 409 cycles``,
  exit 1.
* The chain trace on a copy of the scan netlist in which the next flop's
  ``SCD`` bypasses the flag flop: ``chain 16: 483 flops, stitched 484`` and
  ``flop spare_top_c02_r07_flop_1 is on 0 traced chains``, exit 1.
* The manifest on a copy of the change's hand-off with one line added to the
  copied partition LEF: ``lef/cep_quad.lef is not the copy of
  build/handoff/lef/cep_quad.lef``, exit 1, no manifest written.

Run E4: the release's checks
----------------------------

``make signoff`` of release 1.3 (run E4, commit 323d966, clean checkout and
empty build folder) ran ``make eco-checks`` as its last stage, after the
change's sign-off and release 1.2's hand-off: ``eco-checks 1944 s exit 0``.
Every target passed, with the figures of the trials above where they overlap:

================  ======  ===========================================================
target            result  figures
================  ======  ===========================================================
eco-spares        pass    46 modules in 46 tiles, 644 cells, 46 flops; 10 used, free
                          nand2 90, nor2 90, inv 90, a21o 44, mux2 45, xor2 46, buf4
                          46, flop 45; 0 faults
eco-layers        pass    release 1.2's rebuilt top against the committed table: 39
                          layers compared, 0 differ; the change against it: 8 differ
                          (Metal2 to Metal5, Via1 to Via4), no base layer
eco-scan-sim      pass    scan flush passed on 29 chains; the flag flop on chain 16,
                          place 47 of 484 from ``scan_in``
eco-xprop         pass    in each of the three runs: no unknown control output in 409
                          cycles, ``ro_data`` unknown in 0 of 285 samples, map error
                          flag 0 in 409 cycles
eco-mbist         pass    clean: done after 5,128 cycles, no fail bit; each of the 12
                          faults raised exactly its own bit
eco-flat          pass    setup +0.910 ns (shift; func +1.628 ns), hold +0.065 ns at
                          the fast corner; under the crosstalk bound setup +0.556 ns
                          (func +0.689 ns), hold +0.039 ns
eco-grid          pass    108.450 mW at 125 C (top 50.345 mW); merged drop 0.984% (VSS,
                          ``u_quad1``), 21.54% per cut, 48.05% per square micron of
                          cut; top's own grid 0.619% (0.819% from the first solver)
                          and 42.17% per square micron of cut
eco-antenna       pass    0 markers in 31 rules
eco-min-area      pass    2 ``M3.d`` markers of the change's drc at the south edge
                          (x 903.4 and 2275.2 um), none standing in the merged GDS
                          (polygons of 0.1449 um2 against 0.144); release 1.2's top
                          of the same run gives the same two
eco-handoff       pass    44 files in the manifest, partition views copied from
                          release 1.2's hand-off; model check pass (8 figures);
                          ``spares.tsv`` 784 cells, 10 of them ``used`` = ``yes``
================  ======  ===========================================================

The ten used spares of ``spares.tsv``::

   spare_top_c02_r05_a21o_1   sg13g2_a21o_1     cep_top   395.040   854.280  N   yes
   spare_top_c02_r05_inv_1    sg13g2_inv_1      cep_top   392.160   854.280  N   yes
   spare_top_c02_r05_nor2_1   sg13g2_nor2_1     cep_top   386.400   854.280  N   yes
   spare_top_c02_r05_nor2_2   sg13g2_nor2_1     cep_top   388.320   854.280  N   yes
   spare_top_c02_r07_a21o_1   sg13g2_a21o_1     cep_top   395.040  1156.680  N   yes
   spare_top_c02_r07_flop_1   sg13g2_sdfrbpq_1  cep_top   412.800  1156.680  N   yes
   spare_top_c02_r07_inv_1    sg13g2_inv_1      cep_top   392.160  1156.680  N   yes
   spare_top_c02_r07_nand2_1  sg13g2_nand2_1    cep_top   382.560  1156.680  N   yes
   spare_top_c06_r09_mux2_1   sg13g2_mux2_1     cep_top   998.400  1455.300  FS  yes
   spare_top_c06_r09_nand2_1  sg13g2_nand2_1    cep_top   982.560  1455.300  FS  yes

Open and unchecked
------------------

* Flat timing reports its worst paths only, and the flag's paths are not
  among them, so their flat slack was not read.
* ``make min-area-recheck`` and ``make handoff`` on release 1.2's inputs ran
  only in E4's own stages for release 1.2, not beside the trials above.
* The reset check on the synthesized netlists of the trials made synthesis
  run again for the partition, the patched top and release 1.2's top, because
  the RTL files of that clone were newer than the copied netlists; all three
  netlists came out byte for byte the same as before. In E4 the netlists were
  built in the same run and were not synthesized again.
* The manifests of both hand-offs of E4 (release 1.2's and the change's)
  name the runs ``unrecorded``; the runs are Q18, R20 and E4.
