Runs
====

Each run that decided something has a record in this folder. The table lists every run of the flow on the full-size design, newest last. Setup slack is in ps at SS and hold slack at FF, both in the func mode with 5% derate and the uncertainty included, and area counts standard cells only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - routed, first full sign-off
     - 24c55e9
     - GDS
     - +42.6
     - 0
     - +5.9
     - 0
     - 0
     - 92,718 placed
     - 14,709
   * - routed, build/flow
     - de1abb7
     - GDS
     - +25.1
     - 0
     - +5.2
     - 5 (M6, global route)
     - 0
     - 74,989 synthesized
     - 14,323
