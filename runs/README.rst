Runs
====

One row per run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derate and the specification's uncertainty unless
a column says otherwise. Area is standard-cell area over the core less macros.
Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, utilization
   * - `first-synthesis <first-synthesis.rst>`_
     - f014fc6
     - fie_slice (SLOTS 2, 4, 6), fie_observer
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,134 / 13,036 / 16,971; 13,031
   * - `placement-1 <placement-1.rst>`_
     - 5b5100e
     - fie_slice
     - placement and repair
     - +223 ps / 0
     - +0.9 ps (fast, ideal clock)
     - not routed
     - not routed
     - 18,144, 49.9%
   * - `placement-1 <placement-1.rst>`_
     - 5b5100e
     - fie_observer
     - placement and repair
     - +324 ps / 0
     - +0.9 ps (fast, ideal clock)
     - not routed
     - not routed
     - 16,622, 53.5%
