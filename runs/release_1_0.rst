.. ======================================================================
.. release_1_0.rst
.. Sign-off runs towards release 1.0
.. ======================================================================

=====================================
Release 1.0 runs
=====================================

Release 1.0 is the commit whose clean-checkout ``make signoff`` with
``SIGNOFF_FLAGS=--release`` gives SIGNOFF PASS at ``xbc_lane`` and
``xbc_top``. This record gives the runs made towards it. Release 1.0 is
commit ``d01f656`` (section 3).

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

3. Release runs from a clean checkout
=====================================

Each release run clones the commit into a new folder, links ``build/`` to an
empty folder outside the checkout and runs ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` with an empty environment apart from ``PATH``,
``HOME`` (an empty folder) and ``TMPDIR``.

Commit ``091e460``
------------------

The run took 31 minutes. Both levels signed off::

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's DRC took 359 s in this run, against 8,011 s in the run of
section 1, which ran beside other work on the main build. Flat timing, the
clock report, scan shift, the hand-off views and the port check passed.
Six own scripts failed before they started: four-state, the mode switch,
the timed simulation and the loop length stopped on ``PDK_ROOT is not set``,
and both floorplan checks on an unset ``FLOW_HOME``. Their scripts read the
kit's and the flow's folders from the environment, which the Makefile did
not export; earlier runs had them from the caller. Commit ``4487731``
exports both from the tool include's defaults. So ``091e460`` is not the
release.

Commit ``d01f656``: release 1.0
-------------------------------

The run took 34 minutes and ended with make's exit status 0. Commits after
``f3796ba`` change no RTL, constraint or flow script of release 1.0, and the
top's final DEF has the same SHA-256 in this run, in the run above and in
the main build. Its verdicts::

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both runs applied the release bars, and their ``record`` checks compared
the figures with ``runs/signoff.csv``, written on ``f3796ba`` (18 items at
the lane and 16 at the top, all passed). The slack figures equal those of
section 2. The top's DRC took 426 s. The own scripts gave the following
results, each from its log.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``own-signoff``: flat timing
     - PASS; setup +0.594 / +1.024 / +0.829 ns at slow (``func_w``,
       ``func_n``, ``scan_shift``), hold +0.068 ns at fast, no failing
       endpoint
   * - ``own-signoff``: clock report
     - PASS; insertion 2.691 to 3.065 ns, skew 0.374 ns (``func_w``, slow)
   * - ``own-signoff``: scan shift
     - PASS; 6 of 6 lane chains and 28 of 28 top chains after 1,444 cycles
   * - ``four-state``
     - PASS; 1,310 checks, no unknown control output
   * - ``mode-switch``
     - 188 of 188 cases, shortest phase 3.756 ns, worst settling 45.3 ns
   * - ``timed-sim``
     - PASS at slow and fast, 393 of 393 inside cases each; shortest
       referred phase 3.756 ns; worst settling 53.9 ns (slow), 44.7 ns
       (fast); 12 of the 24 outside cases show the fault of their row
   * - ``loop-length``
     - PASS
   * - ``check-floorplan-lane``, ``check-floorplan-top``
     - PASS
   * - ``views``, ``port-check``
     - the three standalone SDC files load alone and match; PASS in every
       mode at slow and fast, worst difference -0.051 ns
       (``m_beam0_tdata[10]``, slow)

Release 1.0 is commit ``d01f656``.
