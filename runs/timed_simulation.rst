.. ======================================================================
.. timed_simulation.rst
.. Timed simulation of the routed top and the mux select fix
.. ======================================================================

=====================================
Timed simulation
=====================================

``make timed-sim`` simulates the routed top with SDF delays, to show the
races of review findings R18, R19, R20 and R24, which the zero-delay
mode-switch simulation cannot show. This record gives the method, the
failure that it found and its fix, and the results on the layout of commit
``871c488`` (sources of ``8fbbd49``).

1. Method
=========

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - netlist
     - the top's final netlist, with the kit's cell and SRAM models, timing
       checks on and notifiers at rest
   * - delays
     - SDF from the final database, one router session a corner, with the
       final extraction scaled to the corner: max delays at the slow corner,
       min delays at the fast one
   * - lanes
     - a port model with every output at zero. No case needs a lane's inside.
   * - probes
     - the mux output, the context table's clock pin and the four lane clock
       pins
   * - phase limit
     - 3.756 ns, referred to the steady duty shrink of the mux output that a
       running source shows after power-up (0.136 ns slow, 0.059 ns fast)
   * - table check
     - all 256 words compared after every case, and the R18 word read back
       through the register port
   * - verdicts
     - one line per case; inside a rule PASS or FAIL, outside it SEEN with
       what was seen. A missing summary, an unparsed case line, an unmatched
       SDF cell, an unresolved wire or an SDF older than the netlist fail
       the run.

The simulator annotated every cell of the SDF, with no unresolved wire.

2. Failure and fix
==================

On the layout of commit ``d257259`` the slow corner failed 12 of 393 inside
cases. After ``N->W`` switches and restarts with ``clk_nb`` stopped high,
``clk_core`` had a 3.392 ns low phase. The logic ahead of the blocking
muxes' select pins sat beside the register port, 2.4 mm from the mux, so the
select rose 3.72 ns after the ``clk_wb`` edge that set it:

::

  u_clock_mux.force_nb$_SDFF_PP1_/Q          0.310
  load_slew6922/X   buf_4                    0.683
  load_slew6923/X   buf_4                    1.374
  _685081923205_/X  and2_1   at x 2504 um    1.872
  load_slew6965/X   buf_2                    2.522
  load_slew6966/X   buf_2                    3.589
  u_clock_mux.u_block_nb.u_mux/S             3.722

The clock tree stage now moves that logic to the clock corner with the
mux's own cells, and the constraints bound both select paths to 1.5 ns with
their reason. After routing they take 0.58 and 0.67 ns at the slow corner.
The same bench on a scratch netlist whose ``u_block_nb`` select was tied low
failed 24 inside cases at the fast corner, with phases down to 0.274 ns.

3. Results
==========

Cases and verdicts at each corner, on the layout of ``871c488``:

.. list-table::
   :header-rows: 1

   * - Group
     - Cases
     - Slow
     - Fast
   * - mode switches at several phases, old source running, stopped high
       or low
     - 78
     - 78 PASS
     - 78 PASS
   * - R18, ``rst_core_n`` swept across a table write in 0.1 ns steps
       (``func_w``) and 0.2 ns steps (``func_n``)
     - 288
     - 288 PASS
     - 288 PASS
   * - R19 inside: resets together, or 200 ns apart
     - 10
     - 10 PASS
     - 10 PASS
   * - R20 inside: ``MODE`` written after 200 ns and a ``reg_ack``
     - 6
     - 6 PASS
     - 6 PASS
   * - R24 inside: a stopped source resumes after ``clk_core`` runs from
       the other one
     - 10
     - 10 PASS
     - 10 PASS
   * - power-up
     - 1
     - PASS
     - PASS
   * - shortest mux phase, high and low
     -
     - 3.892 and 3.620 ns
     - 3.815 and 3.697 ns
   * - shortest referred phase
     -
     - 3.756 ns
     - 3.756 ns
   * - worst settle after a ``MODE`` write (limit 62.5 ns)
     -
     - 53.9 ns
     - 44.7 ns

In the R18 cases a write completed before the clock stopped in 148 of 288
cases at the slow corner and 144 at the fast one, and not at all in the
others; none completed after the restart, and every case kept all 256 words.

Outside the rules, 24 cases a corner, each recorded as seen:

.. list-table::
   :header-rows: 1

   * - Case
     - Seen at both corners
   * - R19, ``rst_reg_n`` 80 ns before the release of ``rst_core_n``
     - ``MODE`` reset to 0 and ``clk_core`` moved to ``clk_wb``, in 5 of 5
       phases, with no short phase
   * - R19, ``rst_reg_n`` 10 ns after the release
     - the same in 3 of 5 phases, with ``clk_core`` stopped 11 to 19 ns
   * - R20, ``MODE`` written 101 to 109 ns after the release, ``clk_nb``
       stopped high
     - both gated sources high at once, in 3 of 3
   * - R20, ``MODE`` written 103 or 106 ns after the release, selected
       source stopped high or low
     - no fault
   * - R24, ``clk_nb`` resuming 1 ns before a ``clk_wb`` rise after both
       resets
     - one ``clk_core`` high phase of 1.78 ns (slow) or 1.30 ns (fast), in
       1 of 9 phases

3.1. Weaknesses
---------------

* A setup miss at a flop resolves to the old or the new value. Metastability
  is not modelled.
* The SRAM model checks no timing of its own; a corrupted word shows only
  through its unknown controls and the word compare.
* Each corner runs at one delay, with no on-chip variation.
* The lanes' insides and their clock insertion are not simulated.
* R24 outside the rule was swept only at 1 ns before each ``clk_wb`` rise.
