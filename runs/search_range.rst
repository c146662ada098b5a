Search range
============

The first synthesis at the planned ``SEARCH_RANGE`` of 64 gave 97,283 cells,
well above the planned 80,000. The aggregation array and the selection grow
with D (7 tiles at 56, 6 at 48), so two more synthesis runs were made from the
same RTL with only ``eboli_pkg::D`` changed, with the project's synthesis script
at the slow corner.

.. list-table::
   :header-rows: 1

   * - D
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
     - Macros
     - Macro area (um2)
   * - 48
     - 74,468
     - 17,181
     - 47
     - 11,278
     - 34
     - 22,359
   * - 56
     - 84,926
     - 19,182
     - 50
     - 12,816
     - 37
     - 24,423
   * - 64
     - 97,283
     - 21,131
     - 48
     - 14,520
     - 40
     - 26,487

D = 56 comes nearest 80,000 cells (4,926 above, against 5,532 below at 48)
and is the value of the design from here on. It gives 21 path-cost macros, 37
macros in all, and a disparity range of 0 to 55 (0 to 880 in 1/16 pixel).

Runs: ``make synth count`` in copies of the tree with D changed, from the RTL
at the commit that introduced the seam traceback fix. The counts are the
synthesis tool's own, macros excluded. After the change the model regenerated
tests/cases and all twelve bench runs passed (``signoff run --only
design,bench``, workload 604.5 Mpixel/s).
