.. ======================================================================
.. mode_switch.rst
.. Mode-switch simulation against the clock mux
.. ======================================================================

=====================================
Mode switch and core reset at the mux
=====================================

The mode-switch simulation (``make mode-switch``) drives the top's ports,
writes and reads ``MODE`` over the register port, and watches ``clk_core``
and ``clk_register`` at the mux output. It holds the mux to the three rules
of the specification's clock mux section. No ``clk_core`` high or low phase
may be shorter than 3.756 ns. ``clk_core`` must run from the new source
within 62.5 ns of the ``clk_reg`` edge that writes ``MODE``, and from the
selected source within 40 ns of the release of ``rst_core_n``, or within 11
cycles of it when the other source is stopped with its gate still on. ``clk_core``
runs from a source once every later edge follows that source and every rise
of the source appears on it, so a pulse that the mux swallows moves the
settling time past it.

The bench grew from 81 to 188 cases to cover the design review's findings R6
and R7 with the core reset. The first 81 cases keep their phases and gave the
same settling times as before. Each case prints one line with the shortest
high and low phase, the settling time against its limit and the event that
it is counted from, and the verdict. A reset edge is described by the time
since the last rise of each source (``wb +2.251 ns``) or by the level at
which a source is stopped. The run ends with a summary line, and it fails on
a failed case, on a missing summary, and on a summary that does not agree
with the case lines.

The case groups are listed in the following table, with the results on the
mux of commit ``3db68f3`` and on the mux with a reset synchronizer per
source (commit ``f802705``). A switch is counted from the ``MODE`` write,
the other groups from the release of ``rst_core_n`` or, with the selected
source stopped through the reset, from its first edge after it restarts.

.. list-table::
   :header-rows: 1
   :widths: 32 8 36 12 12

   * - Group
     - Cases
     - Varied
     - ``3db68f3``
     - ``f802705``
   * - Both resets from power-up
     - 1
     - random start state
     - 1 pass
     - 1 pass
   * - Switch, old source running
     - 20
     - 8 phases and 2 detuned periods per direction
     - 20 pass
     - 20 pass
   * - Switch, old source stopped high, stopped low
     - 40
     - as above, stopped 150 ns ahead of the write
     - 40 pass
     - 40 pass
   * - Switch, ``clk_nb`` against ``clk_wb``
     - 32
     - 16 phases a direction, 0.65 ns apart
     - 32 pass
     - 32 pass
   * - Switches between groups
     - 8
     - setting the mode for the next group
     - 8 pass
     - 8 pass
   * - ``rst_core_n`` asserted at a phase
     - 16
     - 8 phases of the selected source, each mode
     - 16 pass
     - 16 pass
   * - ``rst_core_n`` released at a phase
     - 28
     - 8 phase pairs of both sources and 6 releases 50 ps from an edge, each
       mode
     - 28 pass
     - 28 pass
   * - ``rst_reg_n`` alone, both resets
     - 3
     - each mode, both from ``func_n``
     - 3 pass
     - 3 pass
   * - ``rst_core_n`` inside a switch, sources running
     - 12
     - asserted 4 to 44 ns after the write, each direction
     - 12 pass
     - 12 pass
   * - ``rst_core_n`` inside a switch, old source stopped
     - 8
     - stopped high or low, asserted 10 or 30 ns after the write
     - 1 pass, 7 fail
     - 8 fail against 40 ns, 8 pass against 11 cycles
   * - A source stopped across ``rst_core_n``
     - 20
     - each source stopped high or low through the reset or inside it, each
       mode, then restarted or switched away from
     - 20 pass
     - 20 pass

On both muxes every case kept every phase at 3.756 ns or longer, the half
period of ``clk_wb``. Switches settled in 21.2 to 45.3 ns from W to N and
15.2 to 40.7 ns from N to W against 62.5 ns. With both sources running,
``clk_core`` restarted 15.1 to 22.5 ns after the release in ``func_w`` and
20.9 to 31.2 ns in ``func_n``, against 40 ns. The two runs ended as follows:

.. code-block:: text

   3db68f3    mode switch: 181 of 188 cases passed, shortest phase 3.756 ns, worst settle 45.295 ns
   f802705    mode switch: 180 of 188 cases passed, shortest phase 3.756 ns, worst settle 45.295 ns

The failures are all of one kind. ``MODE`` is written while the old source
has been stopped for 150 ns, and ``rst_core_n`` arrives before the switch
has ended:

.. code-block:: text

   3db68f3   case 156 W->N stopped high, rst_core_n 10.000 ns after write, ...
             settle 54.616 of 40.0 ns from release: FAIL (settles late)
   f802705   case 162 W->N stopped low, rst_core_n 30.000 ns after write, ...
             settle 112.640 of 40.0 ns from release: FAIL (settles late)

The reset clears the new side's view of the old source, but the old
source's enable stays on, because the clock that would clear it has
stopped. After the release the new side gates its own source on only when
it has seen the old one stopped again, 3 quiet cycles behind a 2-stage
synchronizer. On the mux of ``3db68f3`` that took 40.8 to 60.6 ns. The
revised mux also waits for its own reset synchronizer and starts the quiet
count at -3, which takes 76.6 to 112.6 ns, past even the 62.5 ns of a
switch. The mux was kept, because the stop detection must come from the
other side's own clock to pass the crossing check, and the specification now
bounds this restart at 11 cycles of the selected source (83 ns on
``clk_wb``, 115 ns on ``clk_nb``). With that limit in the bench the run on
commit ``f802705`` ended as follows:

.. code-block:: text

   f802705    mode switch: 188 of 188 cases passed, shortest phase 3.756 ns, worst settle 45.295 ns

The bench was seen to fail on copies of the mux of ``3db68f3`` given through
``XBC_TOP_SOURCES``, as shown in the following table.

======================================================= ============ ==============
Broken mux                                              Failed cases Shortest phase
======================================================= ============ ==============
``rst_core_n`` gates the combined clock (finding R7)    39           0.014 ns
``rst_core_n`` clears both enable synchronizer stages   3            0.661 ns
stop detection removed (finding R6)                     52           3.756 ns
plain select without synchronizers                      135          0.050 ns
======================================================= ============ ==============

Clearing both enable stages fails only 3 cases because the latch in each
source gate holds its enable through a high phase, so the reset cannot cut
that phase short. The combined clock gated by the reset, the fault that R7
describes, cuts a high phase at every assertion inside one.

The runs used ``make mode-switch`` and ``tests/mode_switch/run.sh`` with
``XBC_TOP_SOURCES``, seed 1, from a random start state, with 2 threads for
the build. Each takes about 25 s with its build. The simulation runs the RTL
with the kit's cell models at zero delay, so a release 50 ps from a source
edge shows only the order of the two events, and neither metastability nor
the cells' delays are modeled. Not run are a netlist or routed clock, the
``scan_shift`` mode, both sources stopped at once, a source that stops at the
``MODE`` write itself (for which the specification gives no bound), and
periods beyond 0.2% from nominal.
