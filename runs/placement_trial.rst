.. ======================================================================
.. placement_trial.rst
.. Trial placement of both levels on the designed floorplan
.. ======================================================================

=====================================
Trial placement
=====================================

Both levels were placed on the designed floorplan with scan flops, lockup
latches and the RTL's clock gates in, at the slow corner with 5% OCV and the
uncertainty, ideal clocks. The results are given in the following table.

========== ============== ============== ============== ===============
Level      ``func_w``     ``func_n``     ``scan_shift`` After placement
========== ============== ============== ============== ===============
lane       +0.859 / 0     +2.693 / 0     +18.321 / 0    59.8%
top        -0.198 / -0.454 +1.666 / 0    +5.369 / 0     64.6% (strip)
========== ============== ============== ============== ===============

The figures are WNS and TNS in ns. The top's miss is within 5% of the period
(0.38 ns). Its worst path runs from the register port's held address in
``clk_reg`` to the core half's answer data, a crossing bounded by a maximum
delay. The lane took 6 chains of about
1,234 scan flops with 132 lockup latches across its 64 gated branches, and
the top 4 chains of about 865 with 2 latches. The 16 flops of the clock mux
stay plain.

The lane's congestion from a trial global route showed 252 gcell edges over
their adjusted capacity, all with free tracks, and no overflow. The lane
placement of CI on commit ``920eef3`` gave +0.522 ns, after the RTL had
grown by 256 cells.
