.. ======================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ======================================================================

=====================================
Kokanee-XBC design review
=====================================

.. sectnum::

Findings
========

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each finding below was fixed in the plan before the RTL was
written. The following table gives the failing case, its severity, the fix and
the test or run that covers it. A covering item marked open has not yet been
run to completion and is listed in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two table words per lane and context gave 8 single-port reads in every
       8 cycles, so register accesses starved and a two-word change could be
       read half done.
     - serious
     - One word per lane and context, four lookups in even slot cycles,
       register accesses in odd ones.
     - bench run ``registers``: table accesses under four-lane traffic within
       12 ``clk_reg`` cycles, a parameter change seen atomically.
   * - R2
     - Sample n+1 read carrier phase and frequency before sample n wrote
       them, so one carrier formed two half-rate loops.
     - serious
     - Read-modify-write of the context's flops at the lookup, corrections
       added when the error is ready, visible two slots later.
     - bench run ``convergence``: one carrier filling a lane with a frequency
       offset, then interleaved carriers, bit-exact against the model;
       run ``contexts`` with all 32 contexts of every lane.
   * - R3
     - Clears had no write slot, in-flight write-backs restored old taps, and
       the table and macros are undefined at power-up.
     - serious
     - Per-context enables in flops, a clear flag that makes the next
       samples start from zero state, an epoch bit on forwarding and
       write-back.
     - bench run ``clear``; the four-state reset simulation; gate-level runs
       from random memory contents.
   * - R4
     - Writing the newest neighbor sample ahead of its slot overwrote the
       previous sample's tap 7 or met its read.
     - serious
     - Tap 0 from the input register; the new sample is written in its own
       slot, in a cycle with no read of that word.
     - bench run ``convergence`` bit-exact; the assertion in the two-port
       macro wrapper that no address is read and written in one cycle.
   * - R5
     - ``rst_reg_n`` alone reset MODE and moved ``clk_core``, and left a
       stale acknowledge in the crossing.
     - serious
     - MODE resets only under both resets; either reset returns both halves
       of the crossing to idle.
     - bench run ``resets``: ``rst_reg_n`` alone in mid-traffic in each
       mode, an access in the first cycle after it, at every cycle of an
       open transfer.
   * - R6
     - A switch never settled with the old source stopped, and the request
       time was undefined.
     - serious
     - Toggle flops watched across the mux detect a stopped source; the
       request is the ``clk_reg`` edge that writes MODE.
     - mode-switch simulation, both directions, old source running, stopped
       high and stopped low (81 cases pass); bench run ``modes``.
   * - R7
     - ``rst_core_n`` cleared the gating flop directly and cut a
       ``clk_core`` pulse short.
     - serious
     - The reset clears only the first synchronizer stage, so the gate
       closes at the source's falling edge.
     - mode-switch simulation with ``rst_core_n`` at several phases, every
       pulse at least 3.756 ns.
   * - R8
     - The strip was over its utilization at 135 um.
     - serious
     - The strip is sized from area, the lanes reshaped to keep 2:1.
     - the floorplan check on the placed top, in CI. The strip is 196.56 um
       and starts at 36%, a miss listed with its cause.
   * - R9
     - The lane estimate was below the plan's own storage of about 6,800
       flops.
     - serious
     - The floorplan is sized from the trial synthesis, and the planned size
       corrected.
     - first synthesis report of cells and flops per unit, in ``runs/``.
   * - R10
     - In ``scan_shift`` the register domain's short branch was 1.7 ns from
       the core tree.
     - serious
     - The register domain's branch is padded on the scan input of its test
       mux.
     - ``make clock-report`` on the routed top: in ``scan_shift`` the
       register domain lies at 2.82 to 3.04 ns, inside the core's 2.69 to
       3.04 ns window.
   * - R11
     - The mux and root budget was 0.5 ns, not 1.1 ns, and the sum was
       wrong.
     - minor
     - Budget re-derived: 1.1 + 1.3 + 1.3, at most 3.7 ns.
     - ``make clock-report``: 3.17 to 3.53 ns of insertion at the slow
       corner, skew 0.35 ns; ``make flat-timing``: beam outputs +0.505 ns
       in ``func_w``.
   * - R12
     - Drops during ``rst_core_n`` cannot be counted.
     - minor
     - The specification counts only drops while ``clk_core`` runs.
     - bench run ``resets``: the drop counter against that rule.
   * - R13
     - Taps, carrier and timing loops adapted on mid-symbol samples of the
       T/2 stream, feeding a large false error and cancelling the timing
       error's slope.
     - serious
     - A symbol-phase bit per context, zero at the clear; updates and the
       timing error only on symbol samples.
     - bench runs ``convergence`` and ``workload``, bit-exact against the
       model that holds the same rule.
   * - R14
     - An asynchronous ``rst_reg_n`` cleared the crossing's core half inside
       a table write's setup window and could corrupt a live word or MODE.
     - serious
     - Assertion and release of ``rst_reg_n`` synchronized in every domain
       it resets; the minimum length covers the extra cycles.
     - bench runs ``resets`` and ``loaded_resets``: ``rst_reg_n`` at every
       cycle of an open transfer in both modes, then the table and outputs
       checked.
   * - R15
     - A register access abandoned on a stopped clock could answer the next
       access with its data.
     - serious
     - After a time-out the crossing keeps its payload and answers
       ``reg_err`` until the late acknowledge is discarded.
     - bench run ``registers``: an access with ``clk_core`` stopped ends
       with ``reg_err`` after 32 cycles, then busy errors, then recovery.
   * - R16
     - The alignment buffers had no rule for a missing sample or a silent
       beam, which could stall every lane or misalign one beam for good.
     - serious
     - Every buffer advances once per slot, with an invalid entry when no
       sample arrived; an invalid neighbor is zero.
     - bench run ``errors``: a silent neighbor and a lost sample.
   * - R17
     - Without taps ahead of the own sample, two beams that are each other's
       neighbors cannot both be cancelled.
     - serious
     - The own sample is delayed by 3 samples of its context in the delay
       lines' spare bits; a burst is flushed by 3 trailing samples.
     - bench runs ``convergence`` and ``workload`` bit-exact, with leakage
       from past and future neighbor samples.
