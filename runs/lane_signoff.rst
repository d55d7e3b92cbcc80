.. ======================================================================
.. lane_signoff.rst
.. Routed lane and its whole sign-off runs
.. ======================================================================

=====================================
Lane: routing and sign-off
=====================================

The lane is taken from placement to GDS by ``make views-lane`` (under two
minutes at 6 threads) and signed off by ``signoff run
signoff/xbc_lane.toml``. Three whole runs were made.

The first (commit ``926b612``, lane 1010.88 x 1893.78 um) was SIGNOFF OPEN
with 26 checks passed. The register check failed on 1,584 registers, mostly
the per-context timing history, whose next state synthesis simplifies with
the sequencer's reachable slot phases. The sequential equivalence proof of the
synthesized netlist against the RTL passes, so these registers are listed as
retimed, and the check then passed. The mutant check counted the main bench
alone, 22 of 30, before the second bench's tests were merged into it.

The second (commit ``66a6595``, the lane reshaped to 1027.68 x 1863.54 um
for the top's 2:1 outline) passed 28 checks and failed only on the stale
pending row of the record check; it wrote ``runs/signoff.csv`` with
``--record``. The third, on the same layout and commit ``8d0c42d``, gave
SIGNOFF PASS:

.. code-block:: text

   PASS lock 2 of 2
   PASS design 14 of 14
   PASS size 2 of 2
   PASS structure 7 of 7
   PASS antenna 1 of 1
   PASS grid 7 of 7
   PASS routing 6 of 6
   PASS crossings 4 of 4
   PASS power 3 of 3
   PASS placement 3 of 3
   PASS lvs 10 of 10
   PASS bench 14 of 14
   PASS macros 7 of 7
   PASS parasitics 3 of 3
   PASS electrical 28 of 28
   PASS corners 15 of 15
   PASS slack 63 of 63
   PASS rtl 7 of 7
   PASS equiv 6 of 6
   PASS coverage 3 of 3
   PASS exceptions 3 of 3
   PASS clocks 15 of 15
   PASS constrained 26 of 26
   PASS sdc 29 of 29
   PASS ir 2 of 2
   PASS gatesim 22 of 22
   PASS drc 3 of 3
   PASS mutants 2 of 2
   PASS record 15 of 15
   SIGNOFF PASS xbc_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The figures of that run are given in the following table.

=============================== ===================================
Figure                          Value
=============================== ===================================
setup, slow, W / N / shift      +0.602 / +2.623 / +18.512 ns
hold, fast / slow               +0.044 / +0.294 ns
clock latency, skew, slew       1.404 ns, 0.226 ns, 71 ps
port skew                       0.078 ns
die                             1027.68 x 1863.54 um, 61.7%
power, static drop              62.1 mW, 0.048% (0.57 mV)
router and deck violations      0 and 0
=============================== ===================================

The lane's insertion from ``flow/timing_report.tcl`` is 1.52 ns at its
worst against the plan's 1.3 ns share, listed in ``signoff/pending``. A
lane of 7,100 registers behind 64 clock gates over 1.0 x 1.9 mm needs 7 to 9
buffer levels at the kit's fanout limit of 8. Trees of small buffers gave
1.65 ns, and other settings no less than 1.38 ns. The total insertion stays
under the 5.1 ns limit.
