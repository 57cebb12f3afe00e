Runs
====

One row a run that decided something. Figures are those of the stage
reached, at slow_1p08V_125C for setup, with the run's own constraints.
Each run has its own record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
