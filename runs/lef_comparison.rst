LEF abstract of release 1.3 against release 1.2
================================================

The SoC floorplan holds two instances of the block, placed from the release 1.2 abstract. Release 1.3 keeps the 1.2
outline, pins, pin order and pin shapes, and its abstract was compared with 1.2's as text.

The 1.2 abstract is ``build/eco/flow/views/doa_engine.lef`` of a rebuild of commit f635141 (``make eco``), whose
flow reports equal those of the 1.2 release. The 1.3 abstract is ``build/flow/views/doa_engine.lef`` of the flow at
commit c945be4:

.. code-block:: text

   $ diff 1.2/doa_engine.lef 1.3/doa_engine.lef; echo $?
   0
   8e9aff2e2639528a2fd87c6bdd84159cd47be056a46fad2b5118b135c7876606  1.2/doa_engine.lef
   8e9aff2e2639528a2fd87c6bdd84159cd47be056a46fad2b5118b135c7876606  1.3/doa_engine.lef

The two files are the same byte for byte (2,776 lines, SIZE 197.856 BY 142.56, 337 pins with their layers and
rectangles, the supply pins on M9 and the obstructions), so there is no difference to record. The abstract is written
from the outline, the pins placed by the floorplan and the routing layers, which the release does not change. Cells,
spares and wires inside the block do not reach it, since its obstructions cover the whole outline on M1 to M9 and
the threshold-voltage layers. The LEF read-back check of the views (``views_work/lef_readback.ok``) also held the 1.3 abstract to its own
GDS and routed DEF.

The release run's abstract is compared again in the run record Release 1.3.

Not run: the SoC's own floorplan with the 1.3 abstract, which is not part of this project.

LEF abstract of release 1.4 against release 1.3
------------------------------------------------

Release 1.4 is a metal-only ECO inside the block, so its abstract must be the 1.3 one. The 1.3 abstract is
``build/flow/views/doa_engine.lef`` of the base rebuilt from the sources of commit 2a1b7ab, whose routed DEF is the
1.3 release layout (sha256 ce2d5c8b...2eb69), and the 1.4 abstract is ``build/eco/flow/views/doa_engine.lef`` of the
ECO layout built on it in the same working build:

.. code-block:: text

   $ sha256sum build/eco/flow/views/doa_engine.lef build/flow/views/doa_engine.lef
   8e9aff2e2639528a2fd87c6bdd84159cd47be056a46fad2b5118b135c7876606  build/eco/flow/views/doa_engine.lef
   8e9aff2e2639528a2fd87c6bdd84159cd47be056a46fad2b5118b135c7876606  build/flow/views/doa_engine.lef

The files are the same byte for byte, and the same as 1.2's and 1.3's release abstracts. The ECO's wires stay on M2
to M7 inside the outline, which the abstract obstructs whole. The release run's abstract is compared again in the run
record Release 1.4.
