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
