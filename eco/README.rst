ECO
===

The RTL of release 1.5 holds the functions that releases 1.2 and 1.4 added as metal-only changes, and its layout is
built from the sources, so the build includes none of the targets below and CI runs none of them. The scripts and
patches stay here as they ran: the batch interrupt ECO of 1.2 at commit f635141 (tag v1.2) and the interrupt line
test ECO of 1.4 at commit 9bae4a9 (tag v1.4), where ``make signoff`` builds the base layout and the ECO on it. The
rest of this page describes them at those commits.

A change to a frozen layout is made as an ECO on the routed database of the release. The release's RTL, constraints
and flow scripts stay as they are, so that make rebuilds that database. The change itself is a patch to the RTL and
tests (``eco/NAME/NAME.patch``), which make applies to a copy of the sources. The patched RTL is synthesized by the
base's rule, and only the logic that differs from the base netlist is taken into the layout, by a script on the base
database.
The ECO has its own sign-off configuration with the same limits (``signoff/doa_engine_eco.limits.toml``) and a
[frozen] table.

The targets below prepare the logic of an ECO. Each one needs ``ECO_PATCH`` and stops with an error without it, or if
the file does not exist. They write beside the base's build folder. With the default ``FLOW_BUILD=build/flow`` the
ECO's files go to ``build/eco``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
     - Output
   * - ``eco-src``
     - copies rtl/, tb/, tests/, models/ and design.json, applies the patch, and writes the design description with
       the copy's paths (``design_paths.py``). The planted faults of ``signoff/doa_engine.toml`` are rewritten to the
       copy's paths for the ECO's sign-off configuration
     - ``build/eco/src``, ``build/eco/design.json``, ``build/eco/faults``
   * - ``eco-synth``
     - synthesis of the patched RTL by the base's rule and settings
     - ``build/eco/flow/1_synth.v``
   * - ``eco-delta``
     - the delta from the base netlist to the patched one, and the proof that the base netlist with the delta applied
       equals the patched netlist
     - ``build/eco/delta/delta.tsv``, ``candidate.v``, ``summary.txt``

A patch that does not apply stops ``eco-src`` and removes the copy. The faults are rewritten for a copy under the
checkout, which is where a sign-off configuration reads it.

Delta
-----

Because synthesis is flat, the patched netlist differs from the base's in structure everywhere, and in cell count
even for a change of one bit. The delta is therefore taken by cones. The equivalence checker compares the patched
netlist with the base's, register by register, and names the registers that the base lacks and those whose next
state differs. ``delta.py`` adds every register whose cone reaches a new register, and takes the cones of all of them
from the patched netlist, back to registers, macros, clock gates, reset bypasses and ports. The base netlist with
this delta must then be proved equal to the patched netlist. A register that still differs joins the list, for at
most three rounds, and the target fails after that. The tool's side of this is in ``tools/eco_delta.sh``.

Each line of ``delta.tsv`` is one change, with tab-separated fields.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``cell NAME MASTER``
     - a new combinational cell of the cone, named ``eco_`` and the patched netlist's name
   * - ``register NAME MASTER``
     - a register of the patched netlist that the base lacks, under its RTL name
   * - ``pin NAME PIN NET``
     - a connection of a new cell or register
   * - ``data REGISTER NET``
     - a base register whose D input moves to a new net
   * - ``removed NAME``
     - a base cell that loses every load once the registers take their new data

A net is ``@port/PORT``, ``@pin/CELL/PIN`` for the output pin of a base register, macro, clock gate or bypass that
drives it, or ``eco_`` and the patched netlist's net name for a net inside the delta. Leaves are named by their
driving pin so that the layout script finds them by query, whatever buffers repair has put behind them.

Use on the 1.3 database
-----------------------

The base is the release 1.3 layout, ``build/flow/12_final.odb``, and the netlist that it was built from,
``build/flow/1_synth.v``. Make synthesizes that netlist again for ``eco-delta`` if the sources or settings have
changed since the layout was built, so they must stay as released. Build the layout first::

   make final
   make ECO_PATCH=eco/NAME/NAME.patch eco-delta

``eco-delta`` runs ``eco-src`` and ``eco-synth`` first. ``NUM_CORES`` sets the threads of synthesis and of the
equivalence checker. The delta then lists, in the base netlist's names, the cells that the layout must add and the
base cells that it may disconnect.

Release 1.4
-----------

Release 1.4 is the first metal-only ECO on the 1.3 layout, the interrupt line test of ``eco/irq_test``. It does not
use the delta above: the change is drawn by hand on spare cells and on nets of the 1.3 netlist (``change.tsv``), and
its stages map it onto the spares, prove it, and route only the nets that it touches (``eco/irq_test/README.rst``).
``make signoff`` runs those stages after the base and signs off both layouts. ``ECO_PATCH`` defaults to that ECO's
patch, and ``make eco-netlist-proof`` proves its change on the synthesized netlist, which CI runs without a layout.

Example run
-----------

``tests/cases/eco/status_idle.patch`` makes STATUS[3] read 1 while the engine is neither busy nor holding a result.
It was run against a base netlist synthesized from the sources of commit a6f31bf, in a build folder outside the
checkout, with four threads::

   make FLOW_BUILD=FOLDER/flow NUM_CORES=4 ECO_PATCH=tests/cases/eco/status_idle.patch eco-delta

.. code-block:: text

   new registers 0
   changed registers 1: u_reg_backend.cross_rdata[3]$_SDFF_PP0_
   cone cells 72
   base cells removed 7
   cells added 72
   synthesized cells: base 61247, patched 60996, difference -251
   DELTA PASS: the base with the delta equals the patched netlist (round 1)

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - copy and patch
     - 1 s
   * - synthesis of the patched RTL
     - 63 s
   * - delta and proof (two comparisons of 5.0 s and 4.5 s)
     - 16 s
   * - total, with the base netlist already built
     - 80.4 s

The machine was shared with other runs (load 10 to 13), and an earlier run of the same target at lower load took
66.5 s. The base netlist took 86 s to synthesize. CI runs the same target on its own synthesis.

Three bad inputs were run. With one context line of the patch changed, the run stopped at the copy with
``ECO FAIL: ... does not apply`` and make's exit 2. A run without ``ECO_PATCH`` stopped before any work with
``ECO FAIL: no ECO_PATCH given``. A copy of ``delta.py`` that left the changed register on its old data gave a
candidate that was not equal in each of the three rounds, and the delta stopped with ``DELTA FAIL: the candidate still
differs after three rounds``. That run showed that the delta script had stopped silently after the first round, because
it did not read the equivalence checker's verdict line, so no second round could ever run. It was mended before the
runs above were repeated. No layout was made from this delta.

Release 1.2
-----------

Release 1.2 added the batch interrupt as an ECO on the 1.1 layout. Its patch, stage scripts, tests and sign-off
configuration are in ``eco/batch_interrupt`` at commit f635141 (tag v1.2), which rebuilds and signs off that release,
and the run record Batch interrupt ECO gives its figures. The base RTL now holds its function.
