Layer table and layer comparison
================================

Release 1.3 changes the compact top by metal only, so every base mask of
release 1.2 must stay as it is. ``scripts/gds_layers.py`` summarizes the top's
merged GDS (the top with its partitions and all library cells) layer by layer,
and compares two layouts in the same terms. It reads the GDS with KLayout's
Python module (``$PYTHON_EXE``).

Layer table
-----------

``gds_layers.py checksum GDS TOPCELL`` writes one row for each GDS layer and
datatype that holds shapes under the top cell:

==========  ==================================================================
column      contents
==========  ==================================================================
layer       GDS layer and datatype
name        the kit's name for it, from the layer properties file that the
            kit's KLayout technology names (``-`` for 235/4, see below)
class       ``metal`` or ``base``
polygons    number of polygons after the flattened layer is merged
texts       number of texts on the layer, flattened
area_um2    area of the merged layer
sha256      SHA-256 of the merged polygons in KLayout's text form, in database
            units, sorted and joined by newlines
==========  ==================================================================

A layer is ``metal`` when it is Metal1 to Metal5, TopMetal1, TopMetal2, Via1
to Via4, TopVia1 or TopVia2 with the purpose drawing, pin, label, text or
filler. Every other named layer is ``base``, the other purposes of the metal
layers included (the SRAM cells' Metal1 to Metal3 ``res`` markers are base).
A layer that the kit does not name cannot be classified, and the table and
the comparison then fail. The one exception is 235/4, on which the kit's SRAM
cells draw their outline although the layer map has no name for it. It is
counted as base, so a change to it fails the comparison.

Each layer is merged in deep mode first, so that the cells are merged once
and not in every placement. The deep merge leaves some polygons in several
cells where the kit's SRAM cells overlap (30,408 such copies on Via1 of
release 1.2), so its flattened result is merged once more before anything is
counted. The rows therefore depend only on the drawn geometry, not on the
hierarchy, and two builds of the same masks give the same rows. The layers
run in parallel on single-threaded workers, four by default
(``--threads``), the heaviest first.

Texts are counted but their strings and places are not part of the digest.

Release 1.2's table
-------------------

``runs/release_1.2_layers.tsv`` is the table of release 1.2's merged top,
written by ``make layers-top`` from a copy of run R19's ``6_final.gds`` in the
build folder. Its SHA-256 (``2101ca8de0748ff9...``) is the one that the
release's hand-off manifest lists for ``cep_top.gds`` (commit ``af2d026``).
The table has 39 layers, 25 metal and 14 base.

======================================  ==========================================
run of ``make layers-top`` (R19's GDS)  figure
======================================  ==========================================
wall time                               207 s on 4 threads (753 s of CPU time)
largest memory                          2.8 GB
largest layer                           Cont, 6,613,947 polygons, about 170 s
second run                              the same 39 rows
======================================  ==========================================

Cont alone takes most of the wall time. Timed on its own, its deep merge took
26 s, the flat merge 82 s and the digest 64 s, so more threads would not
shorten a run much. As a cross-check, every layer of the same GDS was also
merged flat without the deep step and hashed the same way, once, by a script
that is not kept in the repository, on four workers (308 s, 1,149 s of CPU
time). All 39 rows agreed in polygons, area and digest. The same cross-check
on the partition's merged GDS of Q17 agreed on all 35 layers.

Comparison
----------

``gds_layers.py compare A B TOPCELL`` lists the layers that differ between
two layouts and fails if a base layer differs, if a layer cannot be
classified, or if an input cannot be read. With ``--identical`` every
difference fails, metal included. Either input can be a table or a GDS.

When both are GDS files, each layer is first compared as drawn, cell by cell
with the placements in each cell, and only the layers that differ there are
flattened. Where the shared cells below the top are drawn alike, a difference
can lie only in the top cell's own shapes and placements, so only a window
round those that one file holds alone is flattened and merged. Otherwise the
whole layer of both files is merged flat. A differing layer is reported with
its change of area and the area of its XOR. When one input is a table, the
rows are compared (polygons, texts, area and digest) and no XOR area can be
given.

``make layers-release`` compares the table of the current compact top
(``make layers-top``) with release 1.2's table and fails on any difference.
``make layers-eco`` compares release 1.2's merged GDS with the merged GDS of
the variant ``compact_eco`` and writes ``build/layers/eco_compare.txt``.

The comparison was run on release 1.2 against itself and against damaged
copies in ``build/layers/bad``, written by ``scripts/layers_bad_gds.py``,
which adds rectangles to a copy of a GDS. The rectangles were 2 x 1 um on
GatPoly at (1000, 900) um and 10 x 0.5 um on Metal3 at (1000, 905) um in the
top cell, 1 x 1 um on the unnamed layer 300/0, and 10 x 1 um on TopMetal1 at
(300, 200) um inside ``cep_quad``, which the top places four times.

================================  =======  ====================================================  ======
input B against R19's GDS         exit     result                                                wall
================================  =======  ====================================================  ======
the same GDS                      0        ``39 layers compared, 0 differ``, all drawn alike     25 s
the same GDS, as a table          0        ``make layers-release``, 0 differ                     2 s
GatPoly and Metal3 added          1        see below                                             27 s
the same, against the table       1        GatPoly 1,274,984 to 1,274,983 polygons and           205 s
                                           671,515.024875 to 671,516.887075 um2, Metal3
                                           148,471 to 148,470 and +2.2 um2, GatPoly fails
Metal3 added                      0        ``1 differ: 30/0 Metal3.drawing``, XOR 2.2 um2         33 s
Metal3 and 300/0 added            1        ``FAIL 300/0 has no name in the kit's layer map``     33 s
TopMetal1 added in ``cep_quad``   0        whole layer merged flat, XOR 40.0 um2 (4 x 10)        34 s
GDS cut at 20 MB                  1        ``FAIL cannot read ...: Unexpected end-of-file``      3 s
missing file                      1        ``FAIL cannot read ...: No such file or directory``   0.5 s
table, Metal3 count changed       1        with ``--identical``, ``FAIL metal layer 30/0         0.5 s
                                           (Metal3.drawing) differs``, and 0 without it
table, one tab turned into blank  1        ``FAIL ...: cannot parse '6/0 Cont.drawing ...'``     0.4 s
================================  =======  ====================================================  ======

The damaged copy with GatPoly and Metal3::

   layers: 39 layers, 37 drawn alike in both files, 2 compared in a window round the top cell's changes, 0 flattened whole
   layer  name             class  area_change_um2  xor_um2   texts_changed
   5/0    GatPoly.drawing  base   +1.862200        1.862200  0
   30/0   Metal3.drawing   metal  +2.200000        2.200000  0
   layers: 39 layers compared, 2 differ: 5/0 GatPoly.drawing, 30/0 Metal3.drawing
   layers: FAIL base layer 5/0 (GatPoly.drawing) differs
   layers: FAIL, 1 faults

The added GatPoly rectangle overlaps existing poly, so the XOR is 1.8622 um2
of its 2 um2, and it joins two polygons into one. The window and the whole
flat merge give the same XOR areas on GatPoly and Metal3 (an earlier version
of the script merged both layers whole).

Release 1.4's table
-------------------

``runs/release_1.4_layers.tsv`` is the table of the speed grade's merged top,
written by ``gds_layers.py checksum`` on four threads from run R22's
``6_final.gds``. The GDS was read through a link at the path that make uses
for ``g125``, so the table's first line names that path. Its SHA-256
(``362d199b4d022b4a...``) is the one that R22's hand-off manifest lists for
``cep_top.gds`` at commit ``9be898d``. The table has 39 layers, 25 metal and
14 base, the same layers as release 1.3's table.

``make layers-top-release VARIANT=g125`` writes the table of the grade's top
and compares it with release 1.4's table with ``--identical``. ``make
grade-checks`` runs it beside ``layers-quad-release`` in ``g125`` alone, and
in any other variant the target stops with a message. It was run with
``LAYERS_GDS`` set to the link and ``LAYERS_DIR`` to a scratch folder, so it
wrote the table again. The damaged tables were copies of the committed one
with one value changed, given to the same target as ``LAYERS_RELEASE_GRADE``:

=====================================  ====  ================================================  ======
run on R22's GDS                       exit  result                                            wall
=====================================  ====  ================================================  ======
``gds_layers.py checksum``             0     the committed table, 2.8 GB of memory at most     194 s
``make layers-top-release``            0     ``39 layers compared, 0 differ``, the same rows   214 s
table, Metal3 polygon count +1         2     ``FAIL metal layer 30/0 (Metal3.drawing)          0.4 s
                                             differs``
table, last digit of GatPoly's digest  2     ``FAIL base layer 5/0 (GatPoly.drawing)           0.5 s
                                             differs``
=====================================  ====  ================================================  ======

Exit 2 is make's status for a recipe that failed. In ``make signoff
VARIANT=g125`` from a clean checkout of commit 2651cb1 (runs Q24 and R26),
``grade-checks`` ran it on the rebuilt grade's top: ``39 layers compared, 0
differ``, and the partition's table against release 1.2's partition: ``35
layers compared, 0 differ``.

Not checked
-----------

* No layout of release 1.3 exists yet, so ``make layers-eco`` has only run on
  the damaged copies above.
* Text strings and places are not in the digest. A table shows a changed
  label only through the text count, and a comparison of two GDS files
  reports the texts that one file holds alone.
* The digest depends on KLayout's text form of a polygon. A table written by
  another KLayout version is expected to agree, but this was not tried. The
  tables here were written with the klayout module 0.30.12.
* A layer whose shared cells below the top differ is merged flat whole in
  both files, which takes minutes on the largest layers (about 170 s for
  Cont in one file).
