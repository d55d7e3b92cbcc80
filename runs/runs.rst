.. ======================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ======================================================================

=====================================
Runs
=====================================

Each layout run that decided something is listed in the following table,
with slow-corner setup (in ``func_w`` from the flow's reports, in the worst
mode from a sign-off run) and the worst hold, and the record that explains
it. Figures before the clock tree use ideal clocks, so their hold
is not repaired yet. ``runs/signoff.csv`` is written by the sign-off
command's ``--record`` run, and the pictures ``xbc_lane.png``,
``xbc_top.png`` and ``xbc_top_strip.png`` are drawn by
``scripts/picture.tcl`` from the final DEFs, and ``xbc_top_eco.png`` from
the release 1.1 ECO's final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - lane trial placement
     - ``c71225b``
     - placement
     - +0.859
     - 0
     - -0.55
     - 0
     - not run
     - 2.01
     - ``placement_trial.rst``
   * - top trial placement
     - ``c71225b``
     - placement
     - -0.198
     - -0.454
     - -0.47
     - 0
     - not run
     - 8.96
     - ``placement_trial.rst``
   * - lane placement in CI
     - ``920eef3``
     - placement
     - +0.522
     - 0
     - -0.612
     - 0
     - not run
     - 2.01
     - ``placement_trial.rst``
   * - lane routed, sign-off OPEN
     - ``926b612``
     - GDS, full sign-off
     - +0.498
     - 0
     - +0.034
     - 0
     - 0
     - 1.91
     - ``lane_signoff.rst``
   * - lane reshaped, sign-off PASS
     - ``8d0c42d``
     - GDS, full sign-off
     - +0.602
     - 0
     - +0.044
     - 0
     - 0
     - 1.92
     - ``lane_signoff.rst``
   * - top routed, earlier lane views
     - scripts of ``c556e18``
     - GDS, full sign-off FAIL
     - +0.308
     - 0
     - +0.053
     - 0
     - 0
     - 8.81
     - ``top_layout.rst``
   * - top final, sign-off OPEN
     - ``8f54b1d``
     - GDS, full sign-off
     - +0.407
     - 0
     - +0.053
     - 0
     - 0
     - 8.82
     - ``top_layout.rst``
   * - top, table east, first strip of the bus redesign
     - ``e5bb156``
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - 1,054 gcells
     - not run
     - 8.55
     - ``closure.rst``
   * - top, register pins mid-strip, table pins south
     - working tree of ``e5bb156``
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - 1,158 gcells
     - not run
     - 8.55
     - ``closure.rst``
   * - lane of the closure, sign-off PASS
     - ``61bc74b``
     - GDS, full sign-off
     - +0.484
     - 0
     - +0.076
     - 0
     - 0
     - 1.91
     - ``lane_clock_tree.rst``, ``closure.rst``
   * - top of the closure
     - ``61bc74b``
     - GDS, full sign-off
     - +0.551
     - 0
     - +0.070
     - 0
     - 0
     - 8.55
     - ``closure.rst``
   * - top with the lane's antenna values
     - ``d257259``
     - GDS; sign-off stopped in DRC
     - passed
     - 0
     - passed
     - 0
     - not run
     - 8.55
     - ``antenna_fix.rst``
   * - top, mux select logic at the clock corner
     - ``871c488``
     - GDS, full sign-off FAIL (setup -0.0006 ns, lane GDS not judged)
     - -0.001
     - -0.001
     - +0.068
     - 0
     - 0
     - 8.55
     - ``timed_simulation.rst``, ``release_1_0.rst``
   * - top, routed setup margin 0.70 ns
     - ``f3796ba``
     - GDS, sign-off without DRC
     - +0.097
     - 0
     - +0.068
     - 0
     - not run
     - 8.55
     - ``release_1_0.rst``
   * - release run, clean checkout, both levels
     - ``091e460``
     - GDS, whole sign-off PASS at both levels; six own scripts stopped
       on an unset kit folder
     - +0.097
     - 0
     - +0.068
     - 0
     - 0
     - 8.55
     - ``release_1_0.rst``
   * - release 1.0, clean checkout, both levels
     - ``d01f656``
     - GDS, whole sign-off PASS at both levels with ``--release``, every
       own script passed
     - +0.097
     - 0
     - +0.068
     - 0
     - 0
     - 8.55
     - ``release_1_0.rst``
   * - release 1.1 ECO on the top of ``d01f656``, main build
     - ``d01f656``
     - GDS, whole sign-off PASS with ``--record``
     - +0.091
     - 0
     - +0.068
     - 0
     - 0
     - 8.55
     - ``eco_1_1.rst``
   * - release 1.1, clean checkout, release 1.0 and its ECO
     - ``8396982``
     - GDS and ECO, whole sign-off PASS at the lane, top and ECO with
       ``--release``, every own script passed
     - +0.091
     - 0
     - +0.068
     - 0
     - 0
     - 8.55
     - ``eco_1_1.rst``
   * - lane with circular buffers, one gate per word, floorplan
     - working tree of ``03fc262``
     - floorplan, die area 1,993,576 um2 over the 1,920,000 goal
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1.99 (lane)
     - ``power_1_2.rst``
   * - lane with banked lines, high synthesis effort
     - working tree of ``f2fe714``
     - GDS, sign-off ``power`` 71.615 mW, over the 71.5 mW goal
     - +0.550
     - 0
     - +0.084
     - 0
     - 0
     - 1.914 (lane)
     - ``power_1_2.rst``
   * - lane with gated per-sample registers, tap line 8 x 2
     - working tree of ``f2fe714``
     - GDS, sign-off ``power`` 67.563 mW; tree-stage skew 1.348 ns
     - +0.761
     - 0
     - +0.066
     - 0
     - 0
     - 1.908 (lane)
     - ``power_1_2.rst``
   * - release 1.2 lane and top, main build
     - ``1ec8745``
     - GDS, whole sign-off PASS at both levels with ``--record``, every own
       script passed
     - +0.268
     - 0
     - +0.011
     - 0
     - 0
     - 8.55
     - ``power_1_2.rst``
   * - release 1.2's flow at 6.667 ns, top
     - ``02e7bbc``
     - GDS, flow's own ECO timing (nominal extraction)
     - -0.309
     - -36.5
     - +0.059
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - early output branch, corner capacitance, top
     - ``660c293``
     - GDS, sign-off timing groups: setup -0.104, 88 slew pins
     - -0.104
     - -0.104
     - +0.050
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - cut resistances, ties behind inverters, top
     - ``abf5d14``
     - GDS, sign-off timing groups: slack pass, 38 ``scan_en`` slew pins
     - +0.181
     - 0
     - +0.073
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - ``scan_en`` repaired in the lane, lane
     - ``f98007d``
     - GDS, sign-off timing groups, power and goals: all timing groups
       pass, 76.24 mW
     - +0.169
     - 0
     - +0.099
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - ECO repairs ``scan_en`` slew, top
     - ``0569b12``
     - GDS, sign-off timing groups: setup -0.027 and ``A_DOUT[7]`` at
       64.66 fF on the context table's read path, the rest pass
     - -0.027
     - -0.034
     - +0.055
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - bank test mux, read rows under the table, top
     - ``f8d2a19``
     - GDS, sign-off timing groups: both former pending items pass,
       port skew in shift 1.241 ns (``clk_scan`` detour)
     - +0.113
     - 0
     - +0.065
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - clock ports' buffers removed, lane tree by delay, top
     - ``2a03f4f``
     - GDS, sign-off timing groups: all pass; lane die area over its goal
       in the lane's whole run
     - +0.247
     - 0
     - +0.073
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - lane at 52.2%, bank padded for output hold, both levels
     - ``09319ce``
     - GDS, whole sign-off runs: SIGNOFF PASS at both levels; flat skew
       in shift 0.979 ns
     - +0.069 lane, +0.307 top
     - 0
     - +0.052 lane, +0.017 top
     - 0
     - 0
     - lane 1.9153 mm2, top 8.553 mm2
     - ``speed_1_3.rst``
   * - bank padded with buffers, top (not committed)
     - ``09319ce`` and a change
     - GDS, sign-off timing groups: slew 0.98 ns on ``test_mode``'s net;
       flat skew in shift 0.758 ns
     - +0.155
     - 0
     - +0.067
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - top, lanes padded on an in-session global route, bank by hold
       (7 threads, not committed)
     - ``4e1560a`` and a change
     - GDS, clock report: flat skew 0.610 / 0.740 ns (W / shift)
     - -0.69
     - -1.32
     - +0.056
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - top, estimate in its own session, bank after the setup repair
       (not committed)
     - ``4e1560a`` and a change
     - GDS, sign-off timing groups: one setup miss; flat skew 0.476 /
       0.517 ns
     - -0.024
     - -0.024
     - +0.068
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - lane with the shorter tree, top balanced on it, both levels
     - ``5eb13bf``
     - GDS, whole sign-off runs: SIGNOFF PASS at both levels; flat skew
       0.381 / 0.620 ns
     - +0.092 lane, +0.122 top
     - 0
     - +0.090 lane, +0.068 top
     - 0
     - 0
     - lane 1.9153 mm2, top 8.553 mm2
     - ``speed_1_3.rst``
   * - and lanes padded to within 0.05 ns of the top (not committed)
     - ``5eb13bf`` and a change
     - GDS, sign-off timing groups: setup miss at an input capture; flat
       skew 0.360 / 0.533 ns
     - -0.130
     - not measured
     - +0.067
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - top from RTL after the clock mux and register reset repair, on
       the lane of ``95b4487``
     - ``c903443``
     - GDS, whole sign-off runs: SIGNOFF PASS at both levels; flat skew
       0.462 / 0.482 ns; flat shift hold -0.054 ns
     - +0.093 lane, +0.261 top
     - 0
     - +0.100 lane, +0.068 top
     - 0
     - 0
     - lane 1.9153 mm2, top 8.553 mm2
     - ``speed_1_3.rst``
   * - and the ECO's shift allowance on the beam outputs, 0.15 ns, then
       0.08 ns (not committed)
     - ``c903443`` and a change
     - GDS, the flow's reports: setup miss on beam outputs in ``func_w``
     - -0.180, then -0.110
     - not measured
     - +0.068
     - not measured
     - not measured
     - not measured
     - ``speed_1_3.rst``
   * - and the bank's scan padding aimed at 0.22 ns (not committed)
     - ``c903443`` and a change
     - GDS, the flow's reports: setup miss on two beam outputs
     - -0.594
     - -1.183
     - +0.068
     - not measured
     - not measured
     - not measured
     - ``speed_1_3.rst``
   * - top from RTL, the mux's claims
     - ``828e0bc``
     - tree, then detailed route: gating hold of the claims -4.809 in
       shift (X13 added)
     - -0.416
     - -0.940
     - -4.809
     - not measured
     - not measured
     - not measured
     - ``speed_1_3.rst``
   * - and X13
     - ``828e0bc`` and a change
     - GDS, the flow's reports: claim to blocking select 1.770 of 1.5 ns
     - -0.270
     - -0.879
     - +0.052
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - and the claims' fan-in at the corner
     - ``01125a5``
     - GDS, lane sign-off PASS; top sign-off stopped for a probe's input
     - +0.164
     - 0
     - +0.003
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
   * - enable sampled at the falling edge
     - ``de116ea``
     - global route: top registers at 6.05 ns after the tree
     - -2.446
     - not measured
     - -0.365
     - not measured
     - not measured
     - not measured
     - ``speed_1_3.rst``
   * - held enable of the cycle before
     - ``577a9d9``
     - GDS, whole sign-off runs: SIGNOFF PASS at both levels; flat timing
       passes; shift skew 0.674 ns; correlation 0.065 ns at one end
     - +0.098 top
     - 0
     - +0.064 top
     - 0
     - 0
     - lane 1.9153 mm2, top 8.553 mm2
     - ``speed_1_3.rst``
   * - and every mux flop's fan-in at the corner (reverted)
     - ``12e9807``
     - GDS, the flow's reports and flat timing: shift hold -0.058 on 14
       beam outputs
     - +0.050
     - 0
     - +0.031
     - 0
     - 0
     - not measured
     - ``speed_1_3.rst``
