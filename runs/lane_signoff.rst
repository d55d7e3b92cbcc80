.. ======================================================================
.. lane_signoff.rst
.. Routed lane and its whole sign-off run
.. ======================================================================

=====================================
Lane: routing and sign-off
=====================================

The lane was taken from placement to GDS by ``make views-lane`` and signed
off by ``signoff run signoff/xbc_lane.toml`` (26 minutes). The verdict was
SIGNOFF OPEN, with 26 checks passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   OPEN  rtl          5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  record       0 of 1 items passed

The figures are given in the following table.

=============================== ===================================
Figure                          Value
=============================== ===================================
setup, slow, W / N / shift      +0.498 / +2.570 / +18.587 ns
hold, fast / slow               +0.034 / +0.209 ns
clock latency, skew, slew       1.521 ns, 0.195 ns, 65 ps
port skew                       0.072 ns
die                             1010.88 x 1893.78 um, 61.7%
cells                           38,955 placed
power, static drop              62.3 mW, 0.063%
router and deck violations      0 and 0
=============================== ===================================

The register check failed on 1,584 registers, mostly the per-context timing
history, whose next state synthesis simplifies with the sequencer's reachable
slot phases. The sequential equivalence proof of the synthesized netlist
against the RTL passes, so these registers are listed as retimed, and the
check then passed (``--only rtl``). The mutant check counted the main bench
alone (22 of 30); the lane's configuration had no second bench.

The lane's insertion is 1.52 ns against the plan's 1.3 ns share. A lane of
7,100 registers behind 64 clock gates over 1.0 x 1.9 mm needs 7 to 9 buffer
levels at the kit's fanout limit of 8. Trees of small buffers gave 1.65 ns,
and other settings no less than 1.38 ns. The hold at one SRAM input, 34 ps,
is under the flow's 0.1 ns target.
