.. ======================================================================
.. release_1_0.rst
.. Sign-off runs towards release 1.0
.. ======================================================================

=====================================
Release 1.0 runs
=====================================

Release 1.0 is the commit whose clean-checkout ``make signoff`` with
``SIGNOFF_FLAGS=--release`` gives SIGNOFF PASS at ``xbc_lane`` and
``xbc_top``. This record gives the runs made towards it and where they
stand.

1. Whole run on the layout of ``871c488``
=========================================

The whole top sign-off run with ``--record`` (sources of ``8fbbd49``, main
build, 8 threads) took 8,011 s in DRC alone and ended SIGNOFF FAIL on three
checks. DRC, antennas, crossings, equivalence, the 12 bench runs, gate-level
simulation, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Cause
   * - ``slack``
     - setup in ``func_w`` at the slow corner, -0.0006 ns, from
       ``u_slot_counter.slot[1]`` to ``g_lane[0].u_slice.stage_data[13]``
     - The flow read the path at +0.501 ns. Sign-off adds 12% of
       capacitance at the slow corner, which cost it 0.50 ns, more than the
       flow's routed margin of 0.40 ns. A ``nand4_1`` in
       ``g_beam[2].u_align`` drives 85 fF at a 1.53 ns slew.
   * - ``lvs``, ``levels``
     - ``xbc_lane``: no run of its own has judged this GDS
     - The lane's layout was rebuilt with the same DEF, but its GDS is a new
       file, and the lane's report judged the one before. In a clean
       ``make signoff`` the lane's run comes first.

The recorded power, 35.9 mW, leaves out the lanes for the same reason; the
whole runs of ``98b11eb`` gave 373 mW with them. That record was not kept.

2. Routed setup margin
======================

Commit ``f3796ba`` raises the top's routed setup margin to 0.70 ns. The
flow's ``func_w`` slow setup is then +0.770 ns, and sign-off's ``slack``,
``electrical`` and ``antenna`` checks pass: setup +0.097 ns (``func_n``
slow, inside the clock mux, from ``quiet_nb_in_wb[1]`` to the first stage
of the ``clk_wb`` enable synchronizer), hold +0.068 ns.

The lane's whole run on its final GDS then gave SIGNOFF PASS (28 checks),
and the top's run of every check but DRC, with ``--record``, passed all 28
(SIGNOFF PARTIAL): setup +0.394 / +0.097 / +0.097 ns (``func_w``,
``func_n``, ``scan_shift``), hold +0.068 ns, drop 0.192%, 372.8 mW, LVS
and antennas clean, mutants 100% (control 90%), coverage 99.4% of lines
and branches.

The own scripts pass on that layout: flat timing, the clock report, the
timed simulation (393 of 393 inside cases at each corner), four-state, scan
shift, the floorplan checks, the hand-off views and their port check.

3. Not yet run
==============

* The top's whole run on the layout of ``f3796ba``, with its DRC of over
  two hours.
* The clean-checkout ``make signoff SIGNOFF_FLAGS=--release``. With the
  top's DRC, it takes about three hours.
