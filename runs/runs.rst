Runs
====

One row for each run that decided something. Slack is setup at the slow
corner (SS, 5% OCV, 30 ps uncertainty) and hold at the fast corner unless the
row says otherwise. Overflow is global-route overflow in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01 trial synthesis, LANES 2, 3 and 4
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,099 / 23,793 / 30,462 (cells and macros)
     - ``r01_trial_synthesis.rst``
   * - r02 first placement, LANES 3
     - global placement, global-route estimate
     - -8.99
     - -8.99
     - +21.0 (SS, ideal clocks)
     - 5,664 (3.1% of the die over 100%)
     - not routed
     - 15,669 cells + 10,915 macros (68.9% of the core)
     - ``r02_first_placement.rst``
