.. ======================================================================
.. flow_check_supplies.rst
.. Flow check finds unconnected lockup latches
.. ======================================================================

=====================================
Flow check: lockup latches off the grid
=====================================

The first run of ``scripts/check_flow.tcl`` on the placed lane (commit
``c71225b`` scripts) failed one of its items:

.. code-block:: text

   check_flow: sdc_matches/func_w           ok
   check_flow: unconstrained/func_w         ok
   ...
   check_flow: macros                       ok
     scan_lockup_0_0/VDD has no POWER net
     scan_lockup_tie_0_0/VDD has no POWER net
   check_flow: supplies                     FAIL 470 unconnected supply pins

The scan stitching inserts lockup latches and their tie cells after the
supplies were connected in the floorplan stage, so 235 cells had no supply.
Placement now runs ``global_connect`` right after stitching. A second run on
the same database with only that command added passed every item.

The check was also run with a constraint file that names a missing port and
a missing pin. It failed the constraint item in every mode, with the
``not found`` lines, and every endpoint came out unconstrained.
