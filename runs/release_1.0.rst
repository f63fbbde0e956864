Release 1.0
===========

Release 1.0 was signed off by one run of ``make signoff`` with the sign-off command's release bars, on a clean clone
of commit 5770378 with build linked to an empty folder:

.. code-block:: text

   git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
   make SIGNOFF_ARGS=--release signoff

The target built every stage of the flow from synthesis, the GDS and the hand-off views (with the LEF read-back and
the port budget check of the timing models), then ran ``signoff run signoff/doa_engine.toml -D build=build/flow -j 8
--release`` and the project's own checks on the routed design. It took 45 minutes 3 seconds of wall time on eight
threads (297 minutes of processor time) and ended with exit status 0. The lock check compared the limits with the
specification's locked copy, the record check compared the figures with runs/signoff.csv (written by the full run on
the same layout at commit 5313c34, which the release run reproduced exactly), and the faults check planted both
project faults.

Verdict lines
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 74 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  crossings    7 of 7 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 376 s
   PASS  slack        45 of 45 items passed, 378 s
   PASS  corners      11 of 11 items passed, 378 s
   PASS  constrained  19 of 19 items passed, 784 s
   PASS  clocks       16 of 16 items passed, 784 s
   PASS  exceptions   3 of 3 items passed, 784 s
   PASS  sdc          21 of 21 items passed, 784 s
   PASS  rtl          7 of 7 items passed, 810 s
   PASS  macros       15 of 15 items passed, 914 s
   PASS  power        4 of 4 items passed, 1207 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  routing      6 of 6 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 1529 s
   PASS  gatesim      24 of 24 items passed, 1910 s
   PASS  mutants      2 of 2 items passed, 2266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 59 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures line and the five worst paths of each mode are in the excerpt in this folder.

Own checks
----------

.. code-block:: text

   EQUIV PASS: 12_final_functional.v equals the RTL (17 s)
   SCAN SHIFT PASS
   RESET X PASS
   SLVT PASS: 5.8% of the cells are SLVT, at most 32%
   UTILIZATION PASS: standard cells and macros fill 59.1% of the core, at most 65%
   ACCUMULATOR PASS: every feedback path closes in one cycle

CI (``bash .ci/run``) on a clean clone of commit 5770378 with an empty home folder ended with "ci: 15 passed, 0
failed" and no open item, in 16 minutes 49 seconds on four cores.

Not run
-------

No layout was built at four lanes, and the sign-off runs judge three lanes only. The testbench passes at four lanes
with the four-lane cases (runs/sizing.rst). The items listed under What was not run in the release notes were not run
either.
