.. ======================================================================
.. closure.rst
.. Strip redesign, top and lane closure and the release run
.. ======================================================================

=====================================
Closure of both levels
=====================================

1. Strip
========

The strip had missed its 54% starting utilization twice (at 54% global
routing overflowed, at 40% the detailed router left 658 markers over the
context table), and stood at 36% and 196.56 um. The count in
``strip_demand.rst`` found the cause in the long east-west buses over the
table, where only Metal5 runs east-west. The third attempt changed the
design, not the density: the beam bus and the lane outputs are multiplexed
over the slot (commit ``12abd7e``), the table moved to the strip's east end
(``e5bb156``), and the lanes were reshaped for a strip at its floor of
136.08 um (``c6d23a2``).

The first global routes of the new strip overflowed, each for a cause that
the congestion report named, as shown in the following table. Every run
starts the strip at 54.0% of its cells and routes with no
``allow_congestion``.

=================================== ================ ===================================
Run                                 Overflow         Cause and fix
=================================== ================ ===================================
table east, 120 um bank room,       1,054 gcells     register block crowded the west end
register pins west                                   beside the alignment buffers; the
                                                     table's north pins and lane 3's
                                                     outputs met in the 17 um gap
register pins mid-strip, table      1,158 gcells     the output bank (459 cells) spilled
pins south                                           west of the table, its port wires
                                                     crossing it
bank room 190 um, lane pins in the  none             (commit ``588ba01``)
west 38% of the lane's edge
=================================== ================ ===================================

The routed top of that run then read -0.516 ns of setup in ``func_w``, and
-1.2 ns in ``scan_shift`` when timed alone. The routing stage had read the
shift-mode port budgets before the clocks were propagated, took -5.2 ns of
hold on the register and scan inputs, and padded them with chains of up to
30 delay cells. With every mode read again after propagation
(``9690cf9``) the routed top met every mode, and the ECO stage found
nothing to repair.

2. Whole sign-off run on the closed layout
==========================================

The whole runs of both levels on the layout of ``9690cf9`` found two faults
that the flow's own timing could not see:

* A tie-low net, buffered by a setup repair, ran from the clock mux to slice
  0's constant lane index 1 mm away, with 4.4 ns of slew. Constant nets carry
  no timing. The ECO stage now counts buffers behind tie cells and gives each
  pin a tie of its own (``ec60cb5``): 7 buffers, 31 ties, 31 nets rerouted.
* The top read the lane's minimum period at 7.565 ns, because the lane's
  view counts the 0.25 ns clock uncertainty into it and the lane kept only
  +0.20 ns after its pins moved west. The lane's repairs now keep 0.35 ns
  (``30f8d50``): +0.590 ns, minimum period 7.142 ns.

Every other check of both levels passed in those runs, the top's crossing
check included (18 of 18, with the clock mux's reset synchronizers).

3. Clean checkout
=================

A clean checkout of commit ``86166e9`` ran ``make signoff THREADS=8`` into an
empty build folder (13 minutes without the sign-off command). Its final
DEFs of both levels are byte-identical to those of the main build. Its own
scripts gave the results in the following table.

=============================== ===================================================
Script                          Result
=============================== ===================================================
flat timing, every mode, slow   PASS, +0.594 / +1.688 / +2.441 ns setup, +0.238 ns hold
and fast                        (slow), +0.071 ns hold (fast), no failing endpoint
clock report                    PASS, ``func_w`` slow 2.704 to 3.099 ns, skew 0.395 ns,
                                ``scan_shift`` slow 3.140 to 3.550 ns, skew 0.410 ns
scan shift                      PASS, every chain of lane and top
mode switch                     PASS, 188 of 188, shortest phase 3.756 ns
loop length                     PASS, 21 cycles
floorplan checks                PASS, both levels
port check                      PASS, every mode at slow and fast, worst 64.5 ps
                                within its 145.6 ps tolerance (``reg_rdata[20]``)
four-state                      FAIL on the wrapper's assertion at power-up, fixed
                                in ``61bc74b`` (no logic change), then PASS
=============================== ===================================================

Its two sign-off steps stopped at once, because ``--release`` and
``--record`` cannot share a run; the record is written in a run of its own.
The whole sign-off runs were therefore made on the main build, whose layout
is the same, as given in the next section.

4. Sign-off
===========

The whole runs on the layouts of commit ``98b11eb`` (main build, 8
threads) ended as follows. The lane's run with ``--release`` compares its
figures with the record that its ``--record`` run wrote.

.. code-block:: text

   SIGNOFF PASS xbc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  placement    3 of 3 items passed, 6 s
   PASS  grid         7 of 7 items passed, 12 s
   PASS  structure    7 of 7 items passed, 19 s
   FAIL  antenna      0 of 1 items passed, 22 s
   PASS  crossings    18 of 18 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  bench        17 of 17 items passed, 259 s
   PASS  rtl          6 of 6 items passed, 260 s
   PASS  macros       11 of 11 items passed, 261 s
   PASS  lvs          11 of 11 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  electrical   28 of 28 items passed, 332 s
   PASS  corners      15 of 15 items passed, 332 s
   PASS  slack        66 of 66 items passed, 333 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  power        6 of 6 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 344 s
   PASS  ir           2 of 2 items passed, 387 s
   PASS  constrained  26 of 26 items passed, 406 s
   PASS  clocks       21 of 21 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 406 s
   PASS  sdc          32 of 32 items passed, 406 s
   PASS  gatesim      22 of 22 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  drc          3 of 3 items passed, 1426 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xbc_top (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

The top's figures: setup +0.551 / +1.460 / +2.152 ns at the slow corner in ``func_w`` /
``func_n`` / ``scan_shift``, hold +0.070 ns, static drop 0.236%, 373 mW at the
sustained workload. Its one failure is the antenna net listed in
``signoff/pending``: a repair buffer 460 um east of lane 0 drives
``in_param[3]`` over Metal5 and Metal3, and the antenna cell beside the pin
is not counted for that Metal3 piece. The ECO stage's check, which looks for
lane inputs without any antenna cell, does not find it. The row was added to the
list while the whole run was going, which had read the list at its start and
so ended FAIL; ``signoff run --only antenna`` with the row reads it as open.
The top's run with ``--release`` was not made, since this item is open.

