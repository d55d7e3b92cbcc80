.. ======================================================================
.. top_layout.rst
.. Top level: clock tree, routing and sign-off runs
.. ======================================================================

=====================================
Top: clock tree, routing and sign-off
=====================================

The top was taken from placement to GDS by ``make finish-top`` on the
lane's routed views. Its clock tree builds separate trees on the two
sources behind the mux and on both test-mux outputs, balances the lanes with
the lane Liberty's tree latency (1.43 ns at the slow corner), and pads the
register domain's test-mux scan input with 8 delay cells for review finding
R10. Routing goes to TopMetal1, with 644 antenna cells beside lane inputs and
180 beside gates that the lanes drive.

The figures of the layout before the last constraint change (commit
``7b5a19c``) are given in the following table, WNS in ns, TNS 0 throughout.

==================== ================ ================ ================
Stage                ``func_w``       ``func_n``       ``scan_shift``
==================== ================ ================ ================
placement, ideal     +0.96            +2.70            +5.46
clock tree           +0.49            +2.49            +4.89
routing, extracted   +0.44            +2.03            +4.98
sign-off, slow       +0.308           +2.105           +4.824
hold, slow / fast    +0.233 / +0.053  +0.233 / +0.053  +0.233 / +0.053
==================== ================ ================ ================

Insertion from the pin to every flop, the lane flops through the view, was
3.10 to 3.38 ns at the slow corner in ``func_w`` with 0.287 ns of skew, and
2.62 to 2.91 ns in ``scan_shift``, where the register domain's mean of
2.71 ns lies inside the core window. The router ended with 0 violations.

Strip utilization
=================

At the specification's 54% starting utilization the strip overflowed global
routing once the tree, the repairs and about 1,000 input hold delay cells
were in. At 40% the detailed router left 658 markers over the context table.
The strip therefore starts at 36% of its synthesized cells and ends at 53.4%,
196.56 um high. The miss is listed in ``signoff/pending``.

Sign-off
========

The whole run on an earlier layout (06:49 to 07:20) ended SIGNOFF FAIL with
drc, lvs, ir (0.146%), power (283 mW), clocks, routing and antenna passed.
Its failures were mended in the configuration and the flow: lockup latches
listed, crossing entries for the reset synchronizer, and the lane chains'
scan outputs, which were timed in the functional modes at -1.58 ns. A
partial run then found the scan ports, and every port in ``scan_shift``,
budgeted from the pin while the specification's limits count them from the
registers' mean clock arrival. The constraints now use the mean arrival
there, which moved the scan inputs in the functional modes to -2.49 ns into
the lanes' scan pins; their setup is not timed in those modes, since the
tester drives them only in shift.

Final layout
============

After the constraint change the top was rebuilt from its floorplan
(``make finish-top``, 6 minutes, commit ``bcaeff4``): die 4201.92 x 2097.90
um, 2.003:1, strip 196.56 um at 52.9%, 20,838 cells with 857 antenna cells.

Flat timing across the hierarchy (``make flat-timing``: both final
netlists, the top's SPEF and the lane's SPEF read into each lane copy by
path) gave the figures in the following table, WNS in ns, no failing
endpoint. Each level has one extracted SPEF, which both corners read.

============== ============== ============== ============== ==============
Mode           setup, slow    setup, fast    hold, slow     hold, fast
============== ============== ============== ============== ==============
``func_w``     +0.448         +2.575         +0.232         +0.069
``func_n``     +2.036         +4.172         +0.232         +0.069
``scan_shift`` +4.899         +6.340         +0.118         +0.069
============== ============== ============== ============== ==============

The clock report (``make clock-report``, flat, propagated, late arrivals)
gave the insertion from each clock pin through the mux to every flop and
SRAM clock pin in the following table, against 5.1 ns and 0.7 ns.

============== ====== ========= ============ ======= =====================
Mode           Corner Clock     Insertion    Skew    With 5% derates
============== ====== ========= ============ ======= =====================
``func_w``     slow   clk_core  2.95 to 3.35 0.402   0.682
``func_w``     fast   clk_core  1.33 to 1.53 0.199   0.326
``func_n``     slow   clk_core  2.93 to 3.33 0.402   0.681
``scan_shift`` slow   clk_scan  2.45 to 3.03 0.585   0.818
``scan_shift`` fast   clk_scan  1.12 to 1.32 0.199   0.306
any            slow   clk_reg   1.23 to 1.27 0.033   0.151
============== ====== ========= ============ ======= =====================

The skew with derates is the latest late arrival less the earliest early
one; it is printed and not judged, and in ``scan_shift`` it exceeds 0.7 ns.
The 11 synchronizer flops on each source ahead of the mux are reported and
not judged.

Whole sign-off on the final layout
==================================

The whole run on the final layout and commit ``8f54b1d`` gave SIGNOFF OPEN:

.. code-block:: text

   PASS lock 2 of 2
   PASS size 2 of 2
   PASS design 14 of 14
   PASS placement 3 of 3
   PASS structure 7 of 7
   PASS grid 7 of 7
   PASS antenna 1 of 1
   OPEN crossings 17 of 18
   PASS parasitics 3 of 3
   PASS corners 15 of 15
   PASS electrical 28 of 28
   PASS slack 66 of 66
   PASS equiv 6 of 6
   PASS clocks 21 of 21
   PASS constrained 26 of 26
   PASS exceptions 3 of 3
   PASS sdc 32 of 32
   PASS routing 6 of 6
   PASS rtl 6 of 6
   PASS bench 17 of 17
   PASS macros 11 of 11
   PASS coverage 3 of 3
   PASS lvs 11 of 11
   PASS power 6 of 6
   PASS gatesim 22 of 22
   PASS ir 2 of 2
   PASS mutants 2 of 2
   PASS drc 3 of 3
   PASS levels 1 of 1
   PASS goals 1 of 1
   SIGNOFF OPEN xbc_top (not signed off): 29 passed; open: crossings

Its figures: setup +0.407 / +2.182 / +4.742 ns at the slow corner in
``func_w`` / ``func_n`` / ``scan_shift``, hold +0.053 ns, clock latency
3.41 ns and skew 0.23 ns over the top's own registers, 283 mW and 0.134%
static drop fed from bumps on a 200 um grid, 0 router and deck violations.
The run before it, on the same layout, failed the crossing check on the
scan inputs, which the functional modes leave untimed; they are now listed
as a static crossing. The open item is the clock mux's stop detectors,
which ``rst_core_n`` clears directly.
