.. ======================================================================
.. mode_switch.rst
.. Mode-switch simulation against the clock mux
.. ======================================================================

=====================================
Mode switch with a stopped old source
=====================================

The mode-switch simulation (``make mode-switch``) drives ``clk_wb`` and
``clk_nb`` at 8 relative phases and detuned periods, writes ``MODE`` over the
register port, and measures every ``clk_core`` phase and the settling time.
Its first run on the top's RTL gave 41 passed and 40 failed. Every failure
was a switch with the old source stopped, high or low, in either direction:

.. code-block:: text

   case 22: clk_core falls at +13.4 ns, next edge at +419.6 ns,
            after the old source restarts at +400 ns

The old gate was forced off, but the block mux in front of the new gate
selected on the old side's enable, which stays high while its source is
stopped. The mux now blocks a gated clock only while the other side
overrides a stopped source, and the override is not cleared by
``rst_core_n``. The specification now also defines a stopped source as one
that has not toggled for 100 ns before the request.

The rerun (commit ``3db68f3``) passed 81 of 81 cases. With both sources
running, W to N settled in 31.6 to 44.4 ns and N to W in 29.3 to 40.6 ns,
against 62.5 ns. The shortest phase was 3.756 ns, ``clk_wb``'s own half
period. ``rst_core_n`` at 16 phases stopped and restarted ``clk_core`` with
no short pulse.

The bench was seen to fail on broken muxes: a plain combinational select
(48 failures), no stop detection (40), a reset that gates the output (7), no
cross-coupling (6) and three extra enable stages (31).
