Electromigration
================

The supply grid of ``cep_quad`` was checked for current density on the
currents of its sign-off IR run. The rule is the specification's (IR drop and
electromigration): every strap and via stays under 60% of the technology
LEF's DCCURRENTDENSITY at 1.25 times the sign-off currents.

Method
------

Sign-off's IR run writes, for each supply net, every resistor of the grid
with its current in amperes (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``).
The file gives the two end nodes and their layers, but no width. The check
(``scripts/em_check.py``, run by ``make em-quad``, ``make em-top`` and
``make merged-grid`` from ``flow/em.mk``) takes the rest from the DEF that the same sign-off run wrote
(``layout/final.def``):

* A segment's width is that of the special-net wire that holds both of its
  ends. Where shapes overlap, the narrowest is taken. Segments in the SRAM's
  Metal4 supply pins take the pin's width from the SRAM's LEF.
* A via is the DEF via of the net on that cut layer whose cuts hold one of
  its nodes, and its cut count is the via's ROWCOL. The solver sometimes puts
  a via's nodes on the nearest grid node of each layer, off the cuts (up to
  10 um away at the top's TopVia2 arrays). Such a via is the array that
  stands where the wire holding the lower node crosses the wire holding the
  upper one. Where one array is met by more than one resistor, the currents
  are added.
* A segment may also lie inside a via's landing pad on a metal layer (the
  cut array grown by the via's enclosure on that layer), where a solver
  splits an array in two. Its width is the pad's extent across the segment.
* Each current is multiplied by 1.25 and divided by the LEF limit for that
  layer, times the width for a wire or the cut count for a via.

The check fails on any element at or over 60%, on a layer that the LEF gives
no limit, on a segment or via that it cannot place in the DEF, and on a
missing file or a line that it cannot parse.

The solver also meshes the standard cells' own Metal1 supply pins together
with the rails, often with diagonal segments. Those segments (4,960 on VDD and
5,519 on VSS in runs Q9 and Q11) lie inside the library's pin metal, carry no
width of their own and are counted but not judged. Every other segment was
found on a rail, stripe, strap or SRAM pin.

Limits
------

The technology LEF gives each layer one average value and no WIDTH or
CUTAREA table.

=============  ===================  ==========
layer          LEF limit            60% bar
=============  ===================  ==========
Metal1         1 mA/um              0.6 mA/um
Metal2 to 5    2 mA/um              1.2 mA/um
Via1 to Via4   0.4 mA per cut       0.24 mA
TopVia1        1.4 mA per cut       0.84 mA
TopMetal1      15 mA/um             9 mA/um
TopVia2        10 mA per cut        6 mA
TopMetal2      16 mA/um             9.6 mA/um
=============  ===================  ==========

Cut-layer values are read per cut, as the sign-off command's notes and the
comments of the sky130 technology LEF read them. The LEF language itself
defines a cut layer's value per square micron of cut. Under that reading the limits of Via1 to Via4
(0.19 um cuts) are 27.7 times lower and that of TopVia1 (0.42 um cuts) 5.7
times lower. The partition's vias would still pass (see below).

Partition results
-----------------

The figures come from the partition's sign-off run of ``signoff run
signoff/cep_quad.toml`` that ended in ``SIGNOFF PASS cep_quad`` (peak
workload, 14.855 mW, static drop 0.383 mV on VDD and 0.525 mV on VSS). Its
``ir`` folder and DEF were copied before any later run could clear them.

==================  ===============  =========  =========  ========================
layer               elements         VDD worst  VSS worst  worst place (um)
==================  ===============  =========  =========  ========================
Metal1              38,977 / 38,301  11.60%     17.18%     459.47, 309.96 (VSS)
Via1 to Via3        722 / 695        1.30%      1.45%      466.80, 309.96 (VSS)
Metal4 (SRAM pins)  320 / 360        1.15%      1.58%      16.09, 414.63 (VSS)
Via4                1,046 / 1,055    1.30%      1.45%      466.80, 309.96 (VSS)
Metal5              446 / 478        2.32%      1.64%      241.80, 333.96 (VDD)
TopVia1             794 / 813        2.04%      1.50%      391.80, 333.96 (VDD)
TopMetal1           868 / 861        0.00%      0.00%      fed along its length
==================  ===============  =========  =========  ========================

Use is the current at 1.25 times the run's, in percent of the LEF limit for
that element. The worst Metal1 segment carries 0.0756 mA against 0.44 mA
(0.44 um rail), and the worst via 0.0578 mA against 4.0 mA (10 cuts).

The grid has no Metal2 or Metal3 wires, only the via stacks through them.
The worst element is a Metal1 rail segment beside a via stack, at 17.18% of
the LEF limit against the bar of 60%. The result line was::

   PASS  em  worst 17.18% of the LEF limit (VSS Metal1)

The partition of runs Q8 and Q9 (rebuilt on the final RTL; Q9 is the same
layout rebuilt on another machine) gave 11.50%, with the 10 off-cut VSS vias
now placed at their wires' crossing. The final run, Q11, rebuilt the same
netlist from a clean checkout of commit 7b6c73d, and ``make em-quad`` in its
``make signoff`` (stage ``grid``) gives the same figures::

   PASS  em  worst 11.50% of the LEF limit (VDD Metal1)

Read per square micron of cut, the worst Via1 to Via4 use would be 40% and the
worst TopVia1 use 12%.

Failing input
-------------

The check was run on a copy of the run's currents in ``build/em/bad/ir``, in
which the current of the worst VSS Metal1 segment was raised from 6.048e-05 A
to 3.000e-04 A with ``sed`` on that one line. It exited with 1::

   over: VSS Metal1 85.23% (0.3750 mA on 0.440 um) at (459.470, 309.960) to (461.355, 309.960)
   FAIL  em  1 elements at or over 60%, 0 errors

It also failed, with exit 1, on a copy whose current on line 100 was made
unreadable, on a copy of the technology LEF without the TopVia1 limit, and on
a folder with no current files.

Not checked
-----------

* The current along the partition's TopMetal1 straps in the partition's own
  run: that run feeds every strap over its whole length, so the strap
  segments carry no current (0.00% above). The merged grid judges them (see
  `Merged grid`_).
* The standard cells' own supply pin metal, as above.
* The cell-pin segments above are the solver's 1 mOhm links from each cell's
  terminal to every rail node under its pin, which short the rail under the
  cell (see the Merged supply grid record, Metal1 rails). The Metal1 figures
  of both levels' own checks rest on sign-off's solution with those links and
  were not corrected; the merged grid, solved with one contact for each cell,
  gives the partitions' rails at most 15.57% and the top's 12.59% (R12 and
  Q11).

Top
---

``make em-top`` on the currents of the top's whole sign-off run R12 (static
IR at the peak workload, fed only at the ten TopMetal2 taps, 0.63% drop on
both nets), in the stage ``grid`` of the final ``make signoff``, passes::

   PASS  em  worst 24.67% of the LEF limit (VSS TopMetal2)

=========  =========  =========  ==================================================
net        layer      worst use  place
=========  =========  =========  ==================================================
VDD        Metal1     14.47%     standard-cell rail
VDD        TopMetal1  11.13%     u_quad0's TopMetal1 pin at x 71.56 um
VDD        TopMetal2  16.82%     west tap at y 370.24 um
VDD        TopVia2    7.15%      east edge, 25 cuts
VSS        Metal1     17.77%     standard-cell rail
VSS        TopMetal1  18.42%     u_quad3's TopMetal1 pin at x 2,915.60 um
VSS        TopMetal2  24.67%     east tap at y 310.24 um
VSS        TopVia2    10.53%     over u_quad3's pin at x 2,915.60 um, 10 cuts
=========  =========  =========  ==================================================

Against R10 the worst VDD Metal1 rail segment fell from 16.01% to 14.47%,
and the VSS one from 18.56% to 17.77%. Both are single rail segments of the
top, and the report does not show the cause. The other figures moved by
under 1%.

Of the TopVia2 resistors, 312 (VDD) and 401 (VSS) have their nodes off the
cuts; each was placed at the crossing of the wires that hold its nodes. With
the earlier rule (a via within 3 um of a node), 100 of them could not be
placed in run R9 and the check failed. The crossing rule was seen to fail on
a copy of the partition's currents in which one TopVia1 resistor was moved
10 um east, off every TopMetal1 strap (``no TopVia1 via of VSS at (26.085,
323.96) or (26.8, 321.93)``, exit 1).

Merged grid
-----------

The merged grid of both levels, fed only at the ten taps, is the Merged
supply grid record. On R12 and Q11 its worst element is 21.81% of the LEF
limit (the VSS TopMetal2 strap at the east tap, OpenROAD's solution). The
partitions' Metal1 rails reach 15.57% and their TopMetal1 straps 5.55%. The
47.27% on a Metal1 rail of ``u_quad3`` in that record's first run was a
fault of OpenROAD's mesh, which joined each cell's supply terminal to every
rail node under the cell.
