.. ======================================================================
.. lane_clock_tree.rst
.. Lane reshape, pin move and clock tree rebuild
.. ======================================================================

=====================================
Lane clock tree
=====================================

The lane was reshaped for a strip at its floor of 136.08 um, which gives
an outline of 1010.88 x 1893.78 um (1,914,384 um2, start utilization
51.97%). Every pin but ``clk`` now lies in the west 46% of the south edge,
inputs from 5.3 to 363.4 um and outputs from 366.2 to 464.2 um, and ``clk``
stays at 505.4 um. The floorplan check passed on the placed lane.

1. Cause
========

The tree builder roots its tree at the middle of the sinks. From a clock
pin at the south edge this took a first wire of 850 um to the middle of the
lane and back again for the southern registers, and its buffer levels under
each clock gate added one more level than the gate's fanout needs. The
following lines of the old tree's path to its latest register, at the
clock tree stage, show both.

::

  clkbuf_0_clk/A              buf_16  at 503    8   arr 0.025
  clkbuf_1_0_0_clk/A          buf_16  at 677  850   arr 0.253
  clkbuf_2_1__f_clk/A         buf_16  at 606  280   arr 0.553
  clkbuf_leaf_1_clk/A         buf_8   at 496  488   arr 0.812
  u_carrier...u_gate/CLK      slgcp_1 at 674  367   arr 1.045
  ...frequency_q[9]/CLK               at 606  265   arr 1.605

Two trials kept the tree builder. With each gate's branch built first
and the builder given only ``clk`` through ``-clk_nets`` (clusters of 8,
``-max_skew`` 0.15 ns), it read 1.441 to 1.625 ns at the tree stage. Given
the three lower levels of the built tree below, it still read 1.368 to
1.549 ns, with its root again at the middle of the lane.

2. Fix
======

The clock tree stage now builds the tree from the placed registers and
keeps it as built. Each clock gate moves to the centroid of its registers
and drives them through one ``sg13g2_buf_16`` beside it and leaves of at
most 8. The other registers, the SRAM clock pins and the lockup latches
are grouped into leaves and then three levels above them, spanning at most
60, 200, 400 and 400 um. Below the heads no group crosses a macro row, since
the macros close Metal1 to Metal4. The gates get heads of their own,
because a gate's branch is as deep as three levels of the free tree.

Four roots stand at the clock pin. The four gate heads in the north east
column take two lines of their own, a relay at 70% of the way serves the
far north west branch, and the near branches share one root whose larger
load holds them back. Each tree cell then moves to the median of its driver
and its loads. The nets down to the heads and the gates' drivers get double
spacing. Every clock net keeps to the fanout limit of 8 and every sink is
reached, which the stage checks. The fanout check was seen to fail on the
built tree with the limit set to 4.

3. Results
==========

The figures are given in the following table, all at the slow corner with
5% OCV in ``func_w``, from ``flow/timing_report.tcl`` and the tree walk of
the stage. Both trees were built on the same placement of the new outline
in one build folder. Latency runs from the clock pin to every
register and SRAM clock pin. Levels count the cells from the pin to a
register, the gate included.

============================== ================ ================
Figure                         Tree builder     Built tree
============================== ================ ================
levels                         6 to 8           5 to 6
latency at the tree stage      1.546 mean,      1.324 mean,
(placement estimate)           1.399 to 1.605   1.119 to 1.464
skew at the tree stage         0.207            0.344
latency routed (extracted)     1.394 mean,      1.157 mean,
                               1.227 to 1.480   1.036 to 1.220
skew routed                    0.253            0.184
setup WNS, tree stage / routed +0.502 / +0.573  +0.194 / +0.599
hold WNS routed, slow / fast   +0.221 / +0.085  +0.342 / +0.114
clock cells added              1,357 (27 buf_16 1,313 (190 buf_16
                               and 1,330 buf_8) and 1,123 buf_8)
clock cell area (um2)          32,600           35,100
============================== ================ ================

The routed tree reaches every register within 1.220 ns, under the
specification's 1.3 ns share inside a lane, and the final database gives the
same figures. The SRAM clock pins arrive at 1.174 ns and their read-data
registers at 1.162 ns. At the fast corner the routed latency is 0.474 to
0.609 ns. ``func_n`` and ``scan_shift`` meet setup by +2.821 and +18.681 ns
and hold by +0.114 ns at the fast corner.

The placement estimate prices the trunk's long nets on the lower layers,
so the tree stage reads the new tree about 0.25 ns later than routing does,
against 0.13 ns for the old tree. The router put the roots' nets on Metal4
and Metal5 (380 to 730 um of Metal5 and 720 to 1,370 um of Metal4 each).
The estimate's skew of 0.344 ns likewise shrinks to 0.184 ns once routed.
The earliest registers are those under the branch nearest the pin, at
1.036 ns.

Sign-off reads the slow corner with 12% more capacitance than the nominal
extraction above. With the routed lane's extraction scaled so, the built
tree gives 1.059 to 1.260 ns (1.188 mean) and +0.472 ns of setup slack, and
the builder's tree 1.277 to 1.529 ns (1.446 mean) and +0.384 ns.

4. Lane of the closure
======================

The top's first global route on this lane overflowed beside the context
table, so the lane's pins moved further west, inputs in the west 30% and
outputs up to 38% of the edge (commit ``588ba01``). The main build of that
lane (``make views-lane``) gave the figures in the following table, slow
corner, ``func_w``, from ``flow/timing_report.tcl`` on the ECO stage's
database, which found nothing to repair.

============================== ================
Figure                         Value
============================== ================
latency routed                 1.042 to 1.224 ns
skew routed                    0.182 ns
setup WNS, ``func_w`` slow     +0.202 ns
setup WNS, ``func_n`` slow     +2.691 ns
setup WNS, ``scan_shift`` slow +18.755 ns
hold WNS, slow / fast          +0.341 / +0.110 ns
============================== ================

The pins' move cost the lane 0.40 ns of setup slack. Its worst path now
runs from the ``rst_n`` pin, in the west 30% of the edge, to the sequencer's
token registers. The lane's whole
sign-off run on this layout is recorded in ``runs/closure.rst``.
