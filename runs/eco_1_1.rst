.. ======================================================================
.. eco_1_1.rst
.. Release 1.1 ECO runs and sign-off
.. ======================================================================

=====================================
Release 1.1 ECO runs
=====================================

Release 1.1 is the ``MODE`` write interlock of ``doc/eco_1_1.rst``, made as
a functional ECO on the routed top of release 1.0. This record gives the
ECO's layout figures, its proof, its whole sign-off run and the own scripts
on its layout.

1. Base and commands
====================

The base is release 1.0's top in the main build, built by ``make`` at 8
threads from commit ``091e460``, whose RTL, constraints and flow scripts are
those of release 1.0 (``d01f656``). Its final DEF has the same SHA-256 as
that of the release run of ``d01f656`` (``release_1_0.rst``). On it ran, at
8 threads and from the same sources, which these steps share with
``d01f656``:

* ``make eco-sources eco-synth``: the patch applied to a copy of the
  sources, and that copy synthesized by the release's script and settings;
* ``make eco-layout``: the changed cones brought into the routed database,
  the new cells placed with the released ones locked, the touched nets
  rerouted, repaired, filled and written (37 s);
* ``make eco-equiv``: the ECO's netlist against the patched sources.

The lanes are untouched: the ECO's top reads the same lane abstract and GDS.
The release run of section 6 repeated these steps from a clean checkout and
gave the same final DEF.

2. Layout figures
=================

The changed endpoints are the D pins of ``mode_narrow``, ``reg_ack`` and
``reg_err`` in ``u_register_port``, and the new register is
``mode_settling``. The figures come from the stage's ``eco.metrics`` and
from sign-off's ``frozen`` check, against the targets that the release 1.1
document set before the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ECO stage
     - Sign-off ``frozen``
   * - cells added
     - at most 40
     - 32: 20 of the patched cones, 12 delay cells for hold
     - 32
   * - cells removed
     - at most 15
     - 13: 12 of the released cones, 1 delay cell left without a load
     - 13
   * - released cells moved
     - 0
     - 0
     - 0
   * - released cells resized
     - 0
     - 0
     - 0
   * - nets rerouted
     - at most 100
     - 73 touched nets; the router also moved 19 neighbours, 4 of them
       to a new shape
     - 77
   * - router markers, antenna violations
     - 0
     - 0 before and after
     - DRC and antenna checks pass

.. image:: xbc_top_eco.png
   :width: 100%
   :alt: The ECO's final layout round the cells that it added, in red

The picture, drawn by ``make eco-picture`` (``scripts/picture.tcl``) from
the ECO's final DEF, shows the strip round the added cells: the patched
cones and the new register lie among the register block's cells, and the
hold delay cells beside the endpoints that they pad.

Sign-off counts a net as rerouted when its wiring differs from release
1.0's, so it adds the 4 neighbours whose shape changed to the stage's 73.
The one new register joins a scan chain beside a released register of its
own tree (one scan link).

3. Equivalence
==============

``make eco-equiv`` proved the ECO's routed netlist equivalent to the
patched sources, with the lanes as boxes, ``scan_en`` held at 0 and the
scan outputs left out of both sides.

4. Sign-off
===========

The whole run of ``signoff/xbc_top_eco.toml`` with ``--record``, from commit
``70e4a66`` on the main build at 6 threads, ended::

    SIGNOFF PASS xbc_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The ``record`` check is not applicable in a recording run; it wrote the 14
figures of ``xbc_top_eco`` in ``runs/signoff.csv``. The lane it judged
against is the main build's, whose own whole run just before gave SIGNOFF
PASS (29 checks). The figures, with release 1.0's beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``d01f656``)
     - Release 1.1 ECO
   * - setup, slow, ``func_w`` / ``func_n`` / ``scan_shift``
     - +0.394 / +0.097 / +0.097 ns
     - +0.394 / +0.091 / +0.091 ns
   * - hold, fast
     - +0.068 ns
     - +0.068 ns
   * - worst setup path
     - ``u_clock_mux.quiet_nb_in_wb[1]`` to the first stage of the
       ``clk_wb`` enable synchronizer
     - the same path, 6 ps less: the changed cones load ``mode_narrow``
       differently
   * - static drop
     - 0.192%
     - 0.192%
   * - power, sustained workload
     - 372.8 mW
     - 372.8 mW
   * - DRC
     - 0 violations
     - 0 violations (1,572 s of the run)
   * - crossings
     - 18 of 18 items
     - 18 of 18 items; the interlock adds no crossing
   * - mutants, all / control
     - 100% (bar 85%) / 90% (bar 70%)
     - 100% (bar 85%) / 90% (bar 70%); the two control survivors lie in
       the lanes (``u_timing_error``, ``u_sequencer``)
   * - coverage, lines / branches
     - 99.41% / 99.38%
     - 99.42% / 99.38%
   * - ``frozen`` and goals
     - not applicable
     - 7 of 7 items; 7 of 7 goals

Mutants over the changed logic
------------------------------

The whole configuration draws its mutants over every module, so few fall
in the register port. ``make eco-port-mutants`` runs the configuration
``signoff/xbc_top_eco_port.toml`` (as committed in ``d01f656``), which
keeps every module that the top
instantiates except the register port free of mutants, so the draw falls on
the register port and the top's own wiring. Its ``mutants`` check passed:
30 drawn over all, 100% caught (bar 85%, one proved equivalent and
redrawn), and 20 in control logic, 100% caught (bar 70%). The mutants on
``mode_settling``, on ``mode_written`` and on the condition that answers a
``MODE`` access (``is_mode && (!reg_write || mode_open)``) were caught by
the runs ``modes`` and ``func_n``.

5. Own scripts on the ECO layout
================================

On the main build: the mode switch and the top bench from commit
``70e4a66`` at 2 threads, flat timing, the clock report, scan shift and
four-state from ``d01f656`` at 4 threads, the review cases from ``186352c``
and the timed simulation from ``c6869fb``. The patched sources are the same
in all of them. The timed simulation's first run stopped before simulating: the bench runs the
simulator from the root of the patched copy, where the relative build
folder named no file list. Commit ``c6869fb`` gives it absolute folders.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-mode-switch``
     - 320 of 320 cases, shortest phase 3.756 ns, worst settling 92.8 ns
       (old source stopping inside the switch)
   * - ``eco-bench``
     - 12 of 12 runs bit-exact against the model
   * - ``eco-flat-timing``
     - PASS; setup +0.594 ns (``func_w``, slow), hold +0.068 ns (fast), no
       failing endpoint
   * - ``eco-clock-report``
     - PASS; insertion 2.691 to 3.065 ns, skew 0.374 ns (``func_w``, slow)
   * - ``eco-scan-shift``
     - PASS; 28 of 28 top chains after 1,444 cycles
   * - ``eco-review-cases``
     - ``reset_edge_tb`` 160 of 160 cases; ``switch_back_tb`` 36 of 36
       inside cases, 16 of 48 outside cases with a short phase (design
       review findings R28 and R29)
   * - ``eco-four-state``
     - PASS; 1,310 checks, no unknown control output
   * - ``eco-timed-sim``
     - PASS at slow and fast, 418 of 418 inside cases each; shortest
       referred phase 3.756 ns; worst settling 53.9 ns (slow), 47.3 ns
       (fast); 9 of the 19 outside cases show the fault of their row

6. Release run
==============

A clean checkout of commit ``8396982`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` into an empty build, as for release 1.0
(``release_1_0.rst``). It rebuilt release 1.0 and signed it off, then ran
``signoff-eco``, and ended after 57 minutes with make's exit status 0. The
verdicts::

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS xbc_top_eco: 31 passed; not applicable: lock, rebuilt, faults

The ECO's ``record`` check compared its 16 items with the figures of
section 4 and passed, and its ``frozen`` check and 7 goals passed. The
ECO's final DEF has the same SHA-256 as the main build's. Every release
1.0 own script passed as in the release run of ``d01f656``, and every step
of ``signoff-eco`` passed with the results of section 5: the patched mode
switch (320 of 320), the top bench (12 of 12), the review cases (160 of 160;
36 of 36 inside), equivalence, the register-port mutants (15 of 15 items),
flat timing, the clock report, scan shift (28 of 28 chains), four-state and
the timed simulation (418 of 418 inside cases at each corner).

Two earlier clean runs of release 1.1 were stopped by hand. The run of
``810ffae`` was stopped once the timed simulation was seen to fail on the
main build (section 5), and the run of ``c6869fb`` once the review of the
final patch had added the review cases (design review findings R28 to R31).
Neither had reached the ECO's steps.

Release 1.1 is commit ``8396982``, an ECO on release 1.0 (``d01f656``).
