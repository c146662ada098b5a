Runs
====

``runs.csv`` has one row for each run that decided something, and the records
in this folder describe those runs: synthesis (S rows), the choice of
``SEARCH_RANGE``, placement and the trial tree (P rows), routing (R rows), the
late change (E rows), the routed clock report (C rows), hold repair
(``hold.rst``), the whole sign-off
runs and the release run (``release.rst``). ``signoff.csv`` is written by the sign-off command's recorded runs and
is not edited. ``excerpts/`` holds short excerpts of the last whole sign-off
run of each layout (verdicts, slack, clocks, power, drop and the worst paths),
written by ``make excerpts`` (``scripts/signoff_excerpt.py``).

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``run``, ``step``, ``result``
     - run name, the last stage it reached, and whether it met that stage's aim
   * - ``netlist``, ``netlist_cells``, ``registers``
     - the synthesized netlist (folder and the start of its SHA-256), its cells
       with the macros and its registers
   * - ``place_density``, ``late_change_padding``
     - global placement density and the cell padding kept free for the late
       change
   * - ``utilization_pct``
     - cell and macro area over core area
   * - ``design_area_um2``
     - cell and macro area at the run's last stage, from the layout tool's
       design-area report (from the LEF areas for S6)
   * - ``placed_cells``
     - standard cells in the layout, without fill, tap and decap cells (the
       macros are not counted)
   * - ``setup_wns_ps``, ``setup_tns_ps``, ``hold_wns_ps``
     - worst and total negative setup slack at SS and worst hold slack at FF
       (at SS before hold repair), at the run's last stage
   * - ``overflow``, ``drc_markers``
     - global-route overflow and detailed-route violations
   * - ``free_area_ratio``
     - free area kept around the late change's logic, over that logic's area
   * - ``clock_insertion_ps``, ``clock_skew_ps``
     - insertion and skew of ``clk`` at SS from the clock report
   * - ``note``
     - what changed and what it showed

An empty field is a figure that the run did not produce or that was not kept.
The logs and databases of the runs are not committed.
