Tile GDS merge 01
=================

``make gds-merge-top`` and ``make gds-merge-eco-top`` (``scripts/gds_merge``,
KLayout's Python module) on the released top's GDS and the kit update's, and
the hand-off GDS rule of ``mk/handoff.mk`` for both kits, run into
``build/gds_merge/handoff``. The tree was at commits b479497 to 9f4198d, with
the merge's files not yet committed (``scripts/gds_merge``, ``scripts/gds_compare``,
``mk/gds_merge.mk``, ``tests/checks/gds_merge_test.py`` and the make files
that call them). No layout was rebuilt. The merge reads the GDS that each
flow's merge had written (``6_1_merged.gds``) and writes ``6_final.gds`` in its
place.

Cause
-----

The flow's GDS merge reads the DEF, then the kit's three cell libraries and
the lane's ``6_final.gds`` (``ADDITIONAL_GDS``) into one KLayout layout. A
cell that is read a second time gets the new shapes added to its own, which
is KLayout's default. Every standard cell that the lane uses (171) and the five
vias that both DEF files name (``VIA_VIA12`` to ``VIA_VIA56``) therefore held
each shape twice, in one definition. No file held a renamed copy (``NAME$1``),
and in no cell did the two copies differ. A chip merge that reads the tile the
same way would have added a third copy.

Fix
---

``scripts/gds_merge`` takes the tile's GDS, the lane's GDS that was merged into
it and the kit's cell GDS. Every cell of the tile that the lane or the kit also
defines must hold exactly one copy, or a whole number of copies, of that
definition, and the lane's cells must equal the kit's. Anything else fails the
merge. Stacked copies are folded to one, a renamed copy is replaced by the cell
that it copies, and the result is written without write times.
``scripts/gds_compare`` then compares the written file with the flow's,
flattened, by an XOR of every layer in KLayout's deep mode and by the position
and text of every label. The output replaces ``6_final.gds`` only
when both are unchanged. ``final-top`` and ``eco-top`` run the merge after
their flow, and the hand-off runs it once more on the tile's GDS with the lane
GDS of the same kit, which finds nothing to fold and copies the file. Release
1.1's tile on the new lane is merged by the same rule (``gds_merge_rule``).

Counts
------

Each count is from ``scripts/gds_merge GDS --lane LANE --kit KIT --check``.
Stacked cells hold their definition more than once, and differing cells are
neither their reference (the lane's or the kit's cell) nor copies of it.

.. list-table::
   :header-rows: 1

   * - GDS
     - Cells
     - Stacked
     - Renamed
     - Differing
     - Size (bytes)
   * - released top, before (``6_1_merged.gds``)
     - 283
     - 176
     - 0
     - 0
     - 121,727,388
   * - released top, after (``6_final.gds``)
     - 283
     - 0
     - 0
     - 0
     - 120,398,880
   * - kit update's top, before (``build/eco/betio_cap/6_final.gds``)
     - 280
     - 176
     - 0
     - 0
     - 121,713,586
   * - kit update's top, after
     - 280
     - 0
     - 0
     - 0
     - 120,385,476
   * - hand-off, released kit, before (``build/handoff``)
     - 364
     - 176
     - 0
     - 0
     - 120,402,466
   * - hand-off, released kit, after
     - 283
     - 0
     - 0
     - 0
     - 120,398,880
   * - hand-off, kit update, before (``build/handoff``)
     - 348
     - 176
     - 0
     - 0
     - 120,450,176
   * - hand-off, kit update, after
     - 280
     - 0
     - 0
     - 0
     - 120,385,476
   * - lane, released and updated
     - 187
     - 0
     - 0
     - 0
     - 31,179,872 and 31,185,118

Of the 176 stacked cells 171 are kit cells and 5 are vias, and the fold erased
20,289 shapes in the released top and 20,284 in the updated one. A count that
does not use the references, of cells whose shapes and instances all stand a
common number of times more than once, gives the same 176 and 0 for the
released top. Each hand-off tile GDS after the merge is byte for byte the
top's ``6_final.gds``, and a second merge of each top wrote the same bytes.

The merge's own flat comparison, before against after::

   Flat comparison passed: 43 layers with an empty XOR and 2278996 labels in the same places
   Flat comparison passed: 43 layers with an empty XOR and 2279277 labels in the same places

The first line is the released top's and the second the kit update's. Each
merge took about 4 minutes and 1.2 GB, most of it in the XOR, which ran on one
thread.

Checks
------

``make test-gds-merge-final`` runs the merge and the comparison on small
layouts that the test builds, and on the released top. All 17 cases gave the
expected result in 4 minutes. The merge fails on two copies of a cell that
differ, a renamed copy that differs, a lane cell that differs from the kit's,
a missing or unreadable file, and in ``--check`` on a stacked cell. The
comparison fails on an erased shape, a moved label, an emptied layer and an
unreadable file. The two cases on the released top::

   real_shape_erased            as expected (exit 1): Flat comparison FAILED: 1 differences, first layer 19/0: XOR not empty, within (5.376,3.807;444.564,224.613)
   real_definitions_differ      as expected (exit 1): GDS merge FAILED: 1 cells have two definitions that differ, first INVx1_ASAP7_75t_R

The first erases one M1 polygon of ``INVx1_ASAP7_75t_R`` in a copy of the
merged top, and the second moves the same polygon in a copy of the lane's GDS.
``make test-gds-merge`` runs the small cases alone, in CI.

Sign-off still reads the merged released top and passes on it::

   signoff run signoff/betio_cap.toml --only drc,lvs,levels -j 4 --out build/gds_merge/so_check

   PASS  lvs          7 of 7 items passed, 359 s
   PASS  drc          3 of 3 items passed, 2207 s
           note: the deck ran on 212 of the die's 1058 windows; --seed draws others
           note: 469854 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s

Both ``gds/cells`` items find no cell that differs between the GDS and the
database, and the 469,854 stock markers are as many as in the released top's
sign-off run.

Not checked
-----------

The hand-off folder ``build/handoff`` was built from earlier layouts of both
kits than those now in ``build/flow`` and ``build/eco``, so its GDS were only
counted, and the merged hand-off GDS were made in ``build/gds_merge/handoff``.
``make handoff`` renews the folder as a whole. The sign-off runs of release 1.0
and of the kit update read the GDS before the fold, so their recorded input
hashes no longer match. Only drc, lvs and levels of the released top were run
again here, and the kit update's top was not judged by sign-off after its merge.
The kit update's merge was started with ``make -o build/eco/betio_lane/6_final.gds``,
because this checkout's files are newer than the ECO's results and make would
otherwise have redone the lane's ECO. The comparison is geometric. It does not
see a shape that lies under another on the same layer, nor properties or text
sizes, and each datatype counts as a layer of its own.
