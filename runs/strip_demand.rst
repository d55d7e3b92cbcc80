.. ======================================================================
.. strip_demand.rst
.. East-west routing demand across the top's strip
.. ======================================================================

=====================================
Strip east-west demand
=====================================

The strip under the four lanes carries every top signal from west to east,
since the lanes close Metal1 to TopMetal1 and top signals are not routed
over them. The horizontal layers Metal3 and Metal5 in the band from the die's
south edge to the lanes therefore set how many wires can cross any point of
the strip. At the specified 54% starting utilization the top overflowed
global routing. This record measures, column by column, the free tracks
against the wires that cross, and names the nets that make them.

``scripts/strip_demand.tcl`` (``make strip-demand``) reads a placed or
globally routed top database. Its columns are the global route's gcells
(7.2 um), and each column's figures are taken at its east edge. The figures
are defined in the following table.

=============== ==========================================================
Figure          Definition
=============== ==========================================================
supply          free Metal3 and Metal5 tracks through the column in the
                band: in each gcell row the layer adjustment takes its
                share of the tracks, and supply straps, vias, macro and
                lane pins and obstructions take the tracks within their
                spacing, in proportion to the length they cover
demand          wires across the column's east edge, from the global
                route's horizontal guides in the band, joined into runs
span            nets whose pins lie on both sides of the edge, the least
                number of crossings any route needs
router excess   the router's own gcell usage, which counts blockages and
                the adjustment as used, less its track count
family          nets grouped by their endpoints, looked through buffers,
                inverters and delay cells: lane pins by name, ports by
                prefix, other pins by the unit that holds them
=============== ==========================================================

Before
======

Run
---

The floorplan and placement stages ran as ``make place-top`` runs them, in
the environment of the ``layout`` macro of ``tools/tools.mk`` at 4 threads,
from a copy of ``flow/`` at commit ``466e6d5`` kept outside the checkout,
whose ``xbc_top.tcl`` set ``core_utilization 0.54`` and
``table_rows_each_side 2``. They read the synthesized top netlist and the
lane views of the final build recorded in ``top_layout.rst``. A global route
followed in a session of its own with the top's layer adjustments (Metal2
0.50, Metal3 0.30, Metal4 0.15, Metal5 0.10, TopMetal1 0.15) and no
congestion allowance. It stopped with congestion. A second route with the
allowance gave the same congestion report, byte for byte, and its guides
were written and measured. No clock tree, repair after placement or hold
cell was in.

The floorplan came out as shown in the following table.

=========================== =====================
Figure                      Value
=========================== =====================
strip height                136.08 um
least strip height          133.90 um (table and two rows each side)
starting utilization        52.0%
die                         4201.92 x 2037.42 um
band under the lanes        0 to 158.40 um
tracks in the band          377 on Metal3, 377 on Metal5
=========================== =====================

The strip cannot reach 54% with the table in it. At 54% it would be
131.0 um high, lower than the table and two rows on each side, so it stands
at its least height and 52.0%.

The global route's congestion report gave the following lines.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           96202         36030           37.45%             0 / 10 / 3515
   Metal3          176021        141433           80.35%            18 /  0 / 28627
   Metal4          193770         53300           27.51%             0 / 10 / 2640
   Metal5          240836        161676           67.13%            10 /  0 / 15679
   TopMetal1        12005          3390           28.24%             0 /  2 / 1323
   Total           718834        395829           55.07%            28 / 22 / 51784

The report file lists 13,667 congested gcell edges. Of these, 5,357 lie
above the band between x = 900 and 1,800 um and up to 605 um high. They
are wires pushed over lane 1 and the channel west of it, where the lane
leaves no track.

Profile
-------

``runs/strip_demand_profile.png`` draws the demand of each 21.6 um stacked
by family against the supply and the span, and
``runs/strip_demand_congestion.png`` maps the router's load over its tracks
for every gcell of the band, in four segments from west to east. Both were
drawn by ``scripts/strip_demand.tcl`` from this run's globally routed
database. The means over four parts of the strip are given in the following
table, in wires a column.

================ ========= ====== ====== ===== ====== ============= ===========
Part             x (um)    supply demand span  excess router excess columns over
================ ========= ====== ====== ===== ====== ============= ===========
west of table    0-1058    560.9  388.1  377.9 -172.8 -175.8        4 of 147
over the table   1058-1476 309.0  479.3  606.3 +170.2 +243.4        58 of 58
table to lane 3  1476-3161 560.2  666.2  660.9 +106.0 +102.0        234 of 234
under lane 3     3161-4202 561.1  387.2  376.3 -174.0 -175.5        37 of 144
================ ========= ====== ====== ===== ====== ============= ===========

Demand exceeds supply without a break from 1,058 to 3,377 um, 2.3 mm of the
strip, and in five short runs of one to five columns near 745, 990 and
1,048 um and between 3,384 and 3,463 um. The worst column, 1,461.6 to
1,468.8 um at the table's east end above the register port pins, carries
601 wires on 312 free tracks and needs at least 701 crossings.

Over the table the macro closes Metal3 in 17 of the 22 gcell rows and its
grid's Metal5 straps narrow Metal5, so the supply falls to 309. The span
there is 606 while the band carries 479. The other 127 nets cross over
lane 1, where the router can only count them as overflow (127 nets have
horizontal guides above the band at x = 1,274.4 um). Between the table and
lane 3 the demand is the span itself (666 against 661), so the overflow
there is no detour. The placement's pin spans ask for 18% more wires than
the band holds.

Over all 583 columns the router's excess and this count differ by 4.5 wires
a column on the mean and by 19.4 in size. Over the table the router counts
about 70 more tracks lost, mostly beside the Metal5 straps.

Net families
------------

The families that make the demand over the 333 columns above supply, and
over the table alone, are given in the following table, as shares of the
guide demand.

================================================= =========== ==============
Family                                            Over supply Over the table
================================================= =========== ==============
lane inputs (slice to its lane's ``in_`` pins)    16.2%       10.8%
slice to slice (six-beam bus)                     14.9%       10.5%
lane outputs (lane to the output bank)            11.9%       4.7%
capture to alignment buffer                       8.4%        12.2%
context enable (registers to ``cfg_ctx_enable``)  5.9%        4.9%
table data (table to crossing and four slices)    4.6%        5.2%
resets                                            3.6%        5.3%
lane scan pins                                    3.6%        7.3%
scan enable                                       3.6%        4.4%
inside the context table                          1.5%        8.0%
================================================= =========== ==============

The rest is spread over smaller families, none above 3.0%.

The largest single groups over supply are the bus from slice 0 to slice 1
(10.7%), the inputs of lane 1 (7.4%) and lane 0 (4.6%), the outputs of
lane 0 (5.6%) and lane 1 (4.5%), and the capture to alignment nets of
beams 4 (3.9%) and 5 (3.7%). At the worst column the register port pins add
11.0%.

These groups follow from where the placer put the units, which the strip
does not constrain. The mean x of each unit's cells in this placement is
given in the following table, against the span of the lane it serves.

=================== ============== ================== ======================
Unit                Mean x (um)    Lane span (um)     Offset
=================== ============== ================== ======================
slice 0             2,300          15-1,043 (lane 0)  1.3 mm east of lane 0
slice 1             2,899          1,063-2,091        0.8 mm east of lane 1
slice 2             3,175          2,111-3,139        just east of lane 2
slice 3             3,452          3,159-4,187        within lane 3
alignment, beam 4   3,982          capture at 962     3.0 mm from capture
alignment, beam 5   3,714          capture at 1,314   2.4 mm from capture
output banks        3,947-4,128    east pins          as planned
=================== ============== ================== ======================

The slices sit up to 1.3 mm east of their lanes, so each lane's 121 input
wires run back west, those of lanes 0 and 1 across the table, and the
six-beam bus from slice 0 to slice 1 runs the same way. The alignment
buffers of beams 4 and 5 sit at the east end, 2.4 to 3.0 mm from their
capture registers at the west. The final layout at 36% shows the same order
(slice 0 at a mean x of 1,945 um), and its taller strip (196.56 um, a
216.00 um band) carries it with 762 free tracks against 610 wires between
the table and lane 3, and 513 against 470 over the table, where the router
still counts an excess of 53.

Left unchecked
--------------

No clock tree or hold cell was in this run, while the committed flow's 54%
trial, with six rows on each side of the table, overflowed only once they
were. With two rows on each side the placement alone overflows. The supply
is counted from the database's tracks and shapes and differs from the
router's own count as given above. The demand of a single net is counted
once for every gcell row that it uses on a layer. The lane's obstructions
are read from its abstract view.

Pictures
========

``runs/xbc_lane.png``, ``runs/xbc_top.png`` and ``runs/xbc_top_strip.png``
were drawn by ``make pictures`` (``scripts/picture.tcl``) from the final
DEFs of the layouts recorded in ``lane_signoff.rst`` and
``top_layout.rst``, with supply nets, routing, TopMetal1 and TopMetal2
hidden and the units colored by instance name. Each picture carries its
legend along the bottom. The colors are given in the following table.

============== ================================================= ===========
Level          Units (instance names)                            Color
============== ================================================= ===========
top            alignment and capture (``g_beam*.u_align``,       green
               ``g_beam*.u_capture``)
top            crossbar slices (``g_lane*.u_slice``)              yellow
top            register block (``u_registers``,                  cyan
               ``u_register_port``, ``u_crossing_core``)
top            context table and slot counter                    magenta
               (``u_context_table``, ``u_slot_counter``)
top            output bank (``g_lane*.u_output``)                red
top            clock mux and resets (``u_clock_mux``,            dark green
               ``u_resets``)
top            lanes (``u_lane0`` to ``u_lane3``)                blue
lane           tap engine 0 and its macros (``g_engine[0]``)     green
lane           tap engine 1 and its macros (``g_engine[1]``)     cyan
lane           carrier band (``u_carrier``, ``u_rotator``,       yellow
               ``u_slicer``, ``u_timing_error``,
               ``u_context_state``, ``u_combiner``)
lane           sequencer (``u_sequencer``)                       red
lane           ports (``u_input``, ``u_output``)                 magenta
============== ================================================= ===========

Cells added by repairs, the clock tree and hold fixing carry no unit name and
keep the plain cell color. The lane's derotation and back-rotation share
``u_rotator``, which the carrier band includes.

After
=====

The strip was redesigned from the count above (commits ``12abd7e`` to
``9690cf9``). The beam bus and the lane outputs are multiplexed over the
slot, 29 and 40 bits in place of 156 and up to 114. The context table sits
at the strip's east end under lane 3, whose pins all lie in the west 38% of
its edge, with its pins facing south and the output bank between it and the
east pins. The register pins sit at the strip's middle, so ``CTX_ENABLE``
runs half the strip each way. The lanes were reshaped for the table-floor
strip, and the strip starts at 54.0% of its cells, 136.08 um high.

``make strip-demand`` on the placed top of commit ``9690cf9`` (trial global
route of the placement stage) gave the figures in the following table.

==================================== ================ ================
Figure                               54% before       54% after
==================================== ================ ================
columns over supply                  333              9, peak excess 28
worst column, demand / supply        601 / 312        514 / 486
over the table, demand / supply      479 / 309        127 / 313
largest family over the table        lane inputs      table pins (33)
==================================== ================ ================

The remaining excess lies under lanes 0 and 1, where the alignment buffers of
beams 4 and 5 spread east beside lane 1's inputs. The flow's own global route
after the clock tree and repairs then had no overflow, without
``allow_congestion``, and the detailed router ended with 0 violations.

.. image:: strip_demand_profile_after.png

.. image:: strip_demand_congestion_after.png
