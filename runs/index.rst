Runs
====

One row per run that reached a stage. Timing is at the slow corner with
ideal clocks before the clock tree; area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - loop trial, first round
     - loop units alone
     - synthesis, repair, unplaced
     - -4.21
     - -2,711
     - not run
     - not run
     - not run
     - 
   * - first placement
     - working tree of 06:19
     - placement and repair
     - -7.816
     - -6,008
     - 0.00
     - 1,869 (global route probe)
     - not run
     - 1.636

Records: ``loop_trial.rst`` (where the loop's middle register goes, and why
the loop misses), ``placement_first.rst`` (size, paths, congestion),
``function.rst`` (bench, coverage and mutants).
