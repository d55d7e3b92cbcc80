.. ======================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ======================================================================

=====================================
Runs
=====================================

Each layout run that decided something is listed in the following table,
slow-corner setup in ``func_w`` and the worst hold, with the record that
explains it. Figures before the clock tree use ideal clocks, so their hold
is not repaired yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - lane trial placement
     - ``c71225b``
     - placement
     - +0.859
     - 0
     - -0.55
     - 0
     - not run
     - 2.01
     - ``placement_trial.rst``
   * - top trial placement
     - ``c71225b``
     - placement
     - -0.198
     - -0.454
     - -0.47
     - 0
     - not run
     - 8.96
     - ``placement_trial.rst``
   * - lane placement in CI
     - ``920eef3``
     - placement
     - +0.522
     - 0
     - -0.612
     - 0
     - not run
     - 2.01
     - ``placement_trial.rst``
   * - lane routed, sign-off
     - ``926b612``
     - GDS, full sign-off
     - +0.498
     - 0
     - +0.034
     - 0
     - 0
     - 1.91
     - ``lane_signoff.rst``
