Merged supply grid
==================

Each level's sign-off IR run feeds its own supply pins: the partition run
holds every TopMetal1 strap at the supply over its whole length, and the top
run sees each partition as a macro drawing its current at those pins. In the
block, current enters a partition's TopMetal1 strap only where a top TopMetal2
strap crosses it, so neither run sees the drop along those straps or the
current in them. The specification (Merged grid) therefore judges the block on
one grid of both levels, fed only at the ten TopMetal2 taps: drop at most 1.6%
at the peak workload's power (2% at 1.25 times it), and every strap and via
of both levels under 60% of the technology LEF's limit at 1.25 times the
currents of that run.

Method
------

``make merged-grid`` (``flow/em.mk``) runs these steps on the outputs of both
levels' sign-off runs:

#. ``scripts/merge_grid.py`` copies the top's DEF (``layout/final.def``) and
   replaces each ``cep_quad`` placement by the partition's own components and
   supply wiring (``VDD``, ``VSS``), moved to where the partition stands. Only
   unturned (R0) placements are taken; the four partitions stand so. Signal
   nets, filler and tap cells are left out, and so are the block pins of both
   levels. The partition's vias keep their definitions under a prefix. It
   also writes the map of each merged cell to its instance path, and each
   partition's outline (``regions.txt``).
#. Each merged cell gets the power of its own level's sign-off power run
   (``power/instances.tsv``, total power of each instance at the peak
   workload). A cell without a row stops the merge.
#. ``scripts/merged_ir.tcl`` solves one net. It reads the technology, cell and
   SRAM LEFs and the merged DEF, so the resistances are the technology LEF's
   (0.135 ohm a square on Metal1, 0.103 on Metal2 to Metal5, 0.021 on
   TopMetal1, 0.0145 on TopMetal2; 20 ohm a cut on Via1 to Via4, 4 on
   TopVia1, 2.2 on TopVia2). Any block pin of the net is kept as metal and is
   no longer a pin. Each of the net's five taps, as the top's sign-off
   configuration lists them (``[power]`` sources), becomes a source square of
   the tap strap's width (10 um), slid along the strap to stay on it. These
   are the only sources. The solver writes the voltage of every cell's supply
   pin and the current of every resistor.
#. ``scripts/merged_drop.py`` takes the worst drop over every cell pin of each
   net and judges it against 1.6% of 1.2 V (19.2 mV), and reports the worst
   pin of the top's cells and of each partition.
#. ``scripts/em_check.py`` (the project's EM check, see the Electromigration
   record) judges every resistor at 1.25 times its current against
   60% of the LEF limit, with widths and cut counts from the merged DEF, and
   also reports the worst element of each layer inside each partition's
   outline.

The grid is solved twice. The first solver is the place-and-route tool's
(``router`` in ``flow/em.mk``, named in the tools record); the second is
OpenROAD 26Q2, the engine of sign-off's IR check. They mesh the grid
differently: the first splits each via array in two and puts few nodes on the
Metal1 rails (15,583 Metal1 segments on VDD); the second meshes every rail and
the cells' own supply pins (300,151 Metal1 segments). Each solution is judged
on its own, and the worse figure of the two stands for the block.

As a check of the feeding, the top's sign-off DEF alone was solved the same
way (its partitions as macros drawing the power of their own run): OpenROAD
gave 0.63% on VDD, the figure of the top's own sign-off IR check; the first
solver gave 0.85%.

Results
-------

Run on the outputs of the top's sign-off run R10 and the partition's run Q9
(RTL of commit 3f7db6e), at 103.45 mW in all (top cells 46.44 mW, each
partition 14.25 mW).

Drop, worst cell pin:

=====  =========  ===================  ===================  ===========================
net    level      first solver         OpenROAD             limit
=====  =========  ===================  ===================  ===========================
VDD    top        9.571 mV, 0.798%     8.633 mV, 0.719%
VDD    u_quad0    7.182 mV, 0.599%     6.393 mV, 0.533%
VDD    u_quad1    9.823 mV, 0.819%     8.758 mV, 0.730%
VDD    u_quad2    10.356 mV, 0.863%    9.310 mV, 0.776%
VDD    u_quad3    9.427 mV, 0.786%     8.487 mV, 0.707%
VDD    worst      **0.863%**           0.776%               1.6% (19.2 mV), PASS
VSS    top        9.365 mV, 0.780%     9.256 mV, 0.771%
VSS    u_quad0    9.763 mV, 0.814%     9.565 mV, 0.797%
VSS    u_quad1    10.042 mV, 0.837%    9.844 mV, 0.820%
VSS    u_quad2    9.295 mV, 0.775%     9.199 mV, 0.767%
VSS    u_quad3    7.049 mV, 0.587%     6.995 mV, 0.583%
VSS    worst      **0.837%**           0.820%               1.6% (19.2 mV), PASS
=====  =========  ===================  ===================  ===========================

Fed the same way, the top alone (its partitions as macros) gave 0.63%
(OpenROAD) and 0.85% (first solver) on VDD; the merged grid gives 0.776% and
0.863%. The partitions' own straps and rails thus add 0.15% (OpenROAD) to
the drop from the taps, against their own run's 0.036% fed over the straps'
whole length.

Current density at 1.25 times the currents, worst element of each layer over
the whole grid (both nets), in percent of the LEF limit:

==========  ===============  ===============
layer       first solver     OpenROAD
==========  ===============  ===============
Metal1      12.25%           **47.27%**
Metal2      0.61%            (no segment)
Metal3      0.06%            (no segment)
Metal4      2.21%            11.30%
Metal5      7.56%            15.89%
Via1-Via4   1.51%            3.37%
TopVia1     5.99%            16.94%
TopMetal1   12.38%           12.67%
TopVia2     7.74%            7.74%
TopMetal2   21.64%           22.04%
==========  ===============  ===============

Both solutions pass (``PASS  em  worst 21.64% of the LEF limit (VSS
TopMetal2)`` and ``PASS  em  worst 47.27% of the LEF limit (VSS Metal1)``).
The worst element is a VSS Metal1 rail segment in ``u_quad3`` beside a via
stack, 0.166 mA against 0.44 mA at 1.25 times (47.27%), in OpenROAD's
solution. The partition's own run gave its rails at most 11.5%: in the merged
grid the rails of the partition nearest the east VSS taps also carry part of
the current along the partition, in parallel with the Metal5 stripes. The
first solver's coarse rail mesh does not show it.

The partitions' TopMetal1 straps, which neither level's own run judged,
carry at most 2.63 mA (first solver, ``u_quad0`` VDD, 4.39%) and 3.24 mA
(OpenROAD, ``u_quad0`` VDD, 5.39%) on their 4 um width.

Per partition, worst Metal1 and TopMetal1 (OpenROAD):

=========  ================  ================  ================  ================
           VDD Metal1        VDD TopMetal1     VSS Metal1        VSS TopMetal1
=========  ================  ================  ================  ================
u_quad0    30.51%            5.39%             16.85%            3.49%
u_quad1    18.91%            1.52%             10.34%            0.73%
u_quad2    15.58%            0.78%             22.38%            0.86%
u_quad3    25.95%            2.45%             47.27%            4.29%
=========  ================  ================  ================  ================

Failing inputs
--------------

Each was run once by hand into ``build/merged_bad``; each exited with 1.

=============================================================  ====================================================================
input                                                          result
=============================================================  ====================================================================
the top's DEF with ``u_quad1`` turned S                        ``block u_quad1 stands S; only N (R0) is merged``
the top's power rows without ``u_host.run``                    ``no power for u_host.run$_DFFE_PN0P_``
a feed point 10 um off the tap strap (VDD, y 380.24)           ``no TopMetal2 wire of VDD at 1.0 380.24``
a power row for a cell that the merged DEF lacks               ``... names no_such_cell, which the merged DEF does not hold``
one VDD pin's voltage set to 1.170 V                           ``FAIL  drop VDD 2.500% (30.000 mV)``
one VSS voltage made unreadable                                ``cannot parse ...``, ``FAIL  merged drop  1 errors``
no VSS voltage file                                            ``cannot read ...``, ``FAIL  merged drop  1 errors``
=============================================================  ====================================================================

The EM check's own failing inputs are in the Electromigration record.

Not checked
-----------

* The two solvers disagree on the Metal1 rails by a factor of four and on the
  drop by about 10%; no third solver or measurement decides between them, so
  the worse of the two is taken.
* Currents are static, at the peak workload's average power; no dynamic drop
  or peak current is computed.
* The cells' own supply pin metal is counted and not judged, as in the
  levels' own EM checks.
* Filler and tap cells, which draw no current, are left out of the merged
  grid; their supply pins add no path that the rails do not already give.
