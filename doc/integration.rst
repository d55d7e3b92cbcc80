.. ======================================================================
.. integration.rst
.. Notes for integrating Kokanee-XBC into the gateway chip
.. ======================================================================

=====================================
Kokanee-XBC integration notes
=====================================

.. sectnum::

Hand-off views
==============

``make`` builds the views in the following table from a clean checkout. The
lane's views are written first, because the top is placed and timed with them.

============================== ==================================================
View                           Made by
============================== ==================================================
GDS of the top and of the lane ``make finish-top`` and ``make finish-lane``
LEF of the lane                ``make views-lane``
Liberty per mode and corner    ``make views-lane`` (lane); the top's from its
                               final database
Netlist and SPEF               the final stage of each level
Constraints                    ``constraints/``, one file per level, the mode
                               chosen by ``SIGNOFF_MODE``
============================== ==================================================

Placement in the chip
=====================

The clock pins ``clk_wb``, ``clk_nb``, ``clk_reg`` and ``clk_scan`` and both
resets sit at the block's SW corner and must face the chip's clock pads. Beam
inputs are on the west edge, lane outputs on the east edge, and the register
port and scan pins on the south edge, all within the strip's height. The block
carries the chip grid on TopMetal2, whose straps must be fed from the chip's
bumps. The block's own share of the static drop is 2.5%, split as 1.0% at the
top and 1.5% in a lane.

Clocks and timing
=================

The stream ports are timed against the source clock at the block pin:
inputs valid 3.4 ns (``func_w``) or 4.7 ns (``func_n``) after the edge with a
minimum of 0 ns, and outputs required 2.65 ns or 3.65 ns before the next edge.
The chip must not add clock insertion between its pad and the block's clock
pins beyond what these budgets allow. ``clk_reg`` is asynchronous to both
sources and has 20 ns each way.

``clk_wb`` and ``clk_nb`` may run at once, and either may stop. The block
switches between them only when software writes ``MODE`` with every lane idle,
following the specification's mode-switch procedure.

Test
====

``test_mode`` is static and selects ``clk_scan`` for the core and register
domains, and holds every synchronized reset inactive. The block has 28 scan
chains (``scan_in`` and ``scan_out``), 24 through the lanes and 4 through the
top's own logic, each at most 1,500 flops long. ``scan_en`` is buffered
inside the block. The clock mux's own synchronizers and toggle flops are not
on any chain.
