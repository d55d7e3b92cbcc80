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
cases through it. Findings R1 to R17 were fixed in the plan before the RTL was
written. Findings R18 to R26 come from the same review of a later change: the
slot-multiplexed beam bus and output chain, the reset synchronizers of the
clock mux and the definition of the clock measurement. Findings R27 to R31
come from the reviews of release 1.1's interlock on ``MODE`` writes, R28 to
R31 from that of its final patch. Findings R32 to R40 come from the review of
release 1.2's gated storage: the tap engines' banked delay lines, the
per-sample registers behind clock gates and the lane's tree stage.
Findings R41 to R47 come from the review of release 1.3's changes: the
output bank's early branch and test mux, the clock mux's select logic at
the corner, the slew limits, the context table's read rows and the lane's
tree balanced by delay. Findings R48 to R57 come from the review of the
lane's shorter tree, the lanes' padding against a global-route estimate,
the bank's scan padding, ``test_mode``'s buffer at the corner and the top
ECO's sizing of weak drivers. Findings R58 to R67 come from the review of
the top ECO's second pass and the lanes padded to within 0.05 ns. Their
fixes are in the
RTL, in rules of the specification and the integration notes, or in wording.
The following table gives the failing case, its severity, the fix and the
test or run that covers it. Every serious finding has a covering test or
run; R27 to R31, found in the reviews of release 1.1, are covered from
release 1.1 on.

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
   * - R18
     - ``rst_core_n`` asserted inside the context table's setup window before
       the last edge of a stopping ``clk_core`` changed the macro's control
       flops at that edge, so a write could corrupt any word, and the table,
       which is never reset, kept the fault.
     - serious
     - The select, write and read pin flops take the core reset at a clock
       edge only, and the address and data flops have no reset, so that edge
       performs a complete access or none. The table keeps its contents, and
       a write under way may complete at the first edge after the restart.
     - bench runs ``resets`` and ``loaded_resets`` at RTL and in sign-off's
       gate-level run, and ``make timed-sim`` on the routed top with SDF
       delays: ``rst_core_n`` swept in 0.1 ns steps across the table
       access at each source, 288 cases a corner. Every case keeps all 256
       words, and a write completes before the stop or not at all.
   * - R19
     - ``MODE`` resets when both resets are seen in ``clk_reg``, and the view
       of ``rst_core_n`` lasts 3 cycles after its release. ``rst_reg_n``
       asserted 10 ns after that release, or 80 ns before it, reset ``MODE``
       with the core running or 5 ns after the release, which gave a 2.5 ns
       ``clk_core`` low phase.
     - serious
     - Rule: the two resets are asserted together, overlapping by at least
       200 ns, or at least 200 ns apart.
     - ``make timed-sim``: resets together and 200 ns apart pass at both
       corners (10 cases each). Outside the rule, ``rst_reg_n`` 80 ns
       before the release resets ``MODE`` in 5 of 5 phases, and 10 ns after
       it in 3 of 5, with no short phase (``runs/timed_simulation.rst``).
   * - R20
     - A ``MODE`` write 100 ns after a release that waited for a stopped
       source met the selected side's enable between its synchronizer stages
       and opened both gates.
     - serious
     - Rule: ``MODE`` is written at least 200 ns after the release of
       ``rst_core_n`` and after a core register access has returned
       ``reg_ack``, never during the reset.
     - ``make timed-sim``: ``MODE`` written after 200 ns and a core
       ``reg_ack`` passes at both corners (6 cases each). Outside the rule,
       a write 101 to 109 ns after the release with ``clk_nb`` stopped high
       opens both gates, as the row says. The mode-switch simulation still
       writes ``MODE`` 150 to 200 ns after a release with the selected
       source stopped as a robustness case (4 of its 188 cases).
   * - R21
     - The procedure waited at most 64 ``clk_core`` cycles for the last
       output, but with ``ALIGN_DELAY`` at 7 a sample leaves lane 3 up to
       106 cycles after the pins (over 64 already at ``ALIGN_DELAY`` 2), so
       ``MODE`` could be written with outputs in flight.
     - serious
     - The procedure waits 106 cycles after the last sample at the pins,
       0.80 us at 133.12 MHz and 1.11 us at 96 MHz, from the latency
       8(1 + D) - x + L + 38 now given with the output path.
     - bench run ``pin_timing``: with ``ALIGN_DELAY`` 7 it times every
       sample from the pins to its output against the formula and the
       bound, and lane 3's last sample takes 106 cycles. The bench's mode
       switch writes ``MODE`` at the bound and fails on a later output.
   * - R22
     - "Arrives in slot t" had no cycle boundary. The capture register loads
       the pins at the slot's first edge, so samples at pin phases 7 and 0 of
       consecutive slots meet in one slot, and overruns and latency could be
       read two ways.
     - minor
     - A sample arrives in the slot in which its capture register holds it,
       so slot t takes pin phases 7 of slot t-1 to 6 of slot t. Phases 7 then
       0 are an overrun, and phases 0 and 7 of one slot are not.
     - bench run ``pin_timing``: marked second samples at phases 7 then 0
       count one overrun each and are dropped, and samples at phases 0
       and 7 of one slot count none and are both carried, against the
       model, in ``func_w``.
   * - R23
     - The clock measurement left out only "the synchronizers ahead of the
       mux". Counting the mux's other flops, which the source pins clock
       directly, or the ``clk_reg`` sinks in ``func_w`` adds sinks far ahead
       of the core's 3.7 ns budget and fails the 0.7 ns skew limit.
     - minor
     - The sinks are every edge-triggered flop and SRAM clock pin on
       ``clk_core``, or on ``clk_scan`` in ``scan_shift``, where the register
       domain counts with the core. ``clk_reg`` is judged alone in the
       functional modes. Clock gates, lockup latches and every flop of the
       mux are left out, and the mux's flops are off the scan chains.
     - ``make clock-report``, which lists the mux's flops apart from the
       judged clocks.
   * - R24
     - The new side forces the old gate off whatever its level. An old
       source that resumes just before the edge that declares it stopped
       (``clk_nb`` stopped high through both resets in ``func_n``, first rise
       1 ns before that ``clk_wb`` edge) has its pulse cut to 1 ns.
     - serious
     - Rule: a source taken as stopped stays stopped until ``clk_core`` runs
       from the other source, at most 62.5 ns after the ``MODE`` write or
       115 ns after the release, in the specification and the integration
       notes.
     - ``make timed-sim``: sources that resume after ``clk_core`` runs from
       the other one pass at both corners (10 cases each). Outside the
       rule, ``clk_nb`` resuming 1 ns before a ``clk_wb`` rise cuts one
       ``clk_core`` high phase to 1.30 ns (fast) or 1.78 ns (slow) in one
       of 9 phases.
   * - R25
     - The width of ``out_valid`` was not stated. Held high, slice L would
       insert again in the next cycles and meet lane L-1's word.
     - minor
     - ``out_valid`` is high for exactly one cycle per output, and
       ``out_ctx`` and ``out_data`` hold until the next.
     - the assertion in each slice that an insert never meets a valid word
       from the west, and the bench's check that a lane's outputs are at
       least 8 cycles apart.
   * - R26
     - The clock measurement called the OCV figure in ``scan_shift`` "the
       larger one" with no comparison, and gave a reason that conflicts with
       every ``clk_scan`` flop lying in the core window.
     - minor
     - Reworded: larger than in ``func_w`` and ``func_n``, because the
       padded register branch adds its sinks to the core's on ``clk_scan``.
     - None needed (wording). ``make clock-report`` prints the figure in
       every mode.
   * - R27
     - While ``rst_reg_n`` is asserted, the register port's transfer flops
       are held clear, so a ``MODE`` write request present at ``reg_req``
       writes ``MODE`` at each ``clk_reg`` edge with no ``reg_ack`` or
       ``reg_err``. This contradicts the interface's row on ``rst_reg_n``
       during an open transfer. Found in the review of release 1.1, and
       shown in a simulation of the register port alone.
     - serious
     - Release 1.0: a rule in the interface and the integration notes, no
       request while ``rst_reg_n`` is asserted. Release 1.1: the write
       enable of ``MODE`` also requires the register domain out of reset
       (``doc/eco_1_1.rst``).
     - Release 1.0: not covered by a test; the rule stands in. Release 1.1:
       the mode-switch cases of ``make mode-switch`` with a ``MODE``
       write held across ``rst_reg_n``.
   * - R28
     - With the port idle at the first ``clk_reg`` edge after ``rst_reg_n``
       is asserted, a ``MODE`` write first sampled at the second edge is
       taken, because the synchronized reset arrives only after that edge,
       and its ``reg_ack`` is cleared by the reset one clock-to-output later.
       ``MODE`` and ``clk_core`` change with no answer, also under both
       resets, against the release 1.1 document's "no ``MODE`` write is
       taken while the ``clk_reg`` side is in reset".
     - serious
     - Release 1.1 keeps release 1.0's rule: the master holds ``reg_req``
       low while ``rst_reg_n`` is asserted. The release 1.1 document states
       the outcome at each edge. No RTL fix: holding the answer through the
       reset would move the reset pins of the port's transfer flops to a
       new stage, a change beyond the ECO's targets, and a crossing request
       at that edge loses its answer in release 1.0 too. At that edge
       ``reg_ack``, and ``request_flag`` for a crossing access, can also
       carry a pulse of under a nanosecond in both releases, which the rule
       keeps away.
     - ``make review-cases``: bench ``reset_edge_tb`` checks the
       outcome of a ``MODE`` write first sampled at each of the first four
       edges after the assertion, for ``rst_reg_n`` alone and both resets,
       at ``clk_reg`` periods of 50 and 44 ns.
   * - R29
     - ``clk_wb`` stops with its gate open, and a ``MODE`` write moves
       ``clk_core`` to ``clk_nb``, whose side forces the stopped gate off.
       A later write back to ``func_w`` while ``clk_wb`` is still stopped
       drops that force with ``enable_nb``, and the stale ``enable_wb``
       reaches the output. ``clk_wb`` resuming 1 ns after the last
       ``clk_nb`` pulse gives a 1.0 ns low phase, with every stated rule
       kept. The cause lies in the release 1.0 mux.
     - serious
     - Rule in the release 1.1 document: software switches back to a source
       taken as stopped only after it has resumed and run for at least
       100 ns, which clears its enable through its own synchronizer. The
       definition of a settled mux excludes this state. No RTL fix in 1.1,
       whose ECO leaves the mux as it is.
     - ``make review-cases``: bench ``switch_back_tb``, write backs
       after the source has run 100 ns or more, at several phases, both
       sources, with no phase shorter than 3.756 ns. Outside the rule, its
       resumes 0 to 4 ns after the last pulse show the short phase.
   * - R30
     - The interface's row "register access while ``rst_core_n`` is asserted
       ends with ``reg_err``" and its handshake paragraph contradict the
       release 1.1 rows, under which ``MODE`` writes at the first two edges
       of that reset, and ID and ``MODE`` reads, are answered with
       ``reg_ack``.
     - minor
     - Both texts are limited to core registers and refused ``MODE`` writes
       in the release 1.1 document.
     - None needed (wording).
   * - R31
     - The edge counts of the ``rst_reg_n`` window leave out a first
       synchronizer stage that resolves to the old value, which moves each
       of them one edge later.
     - minor
     - The window's row says so.
     - None needed (wording).
   * - R32
     - The gates' clock pins join the nodes that the heads drive, matching
       the free branches by cell count only. The gate is a weak cell that
       cannot be sized, so a gate, its driver and a leaf take 0.514 ns at
       the slow corner against 0.434 ns for three tree levels, and the
       lane's skew and latest register grow.
     - moderate
     - A gate whose registers spread beyond 400 um, or number more than
       64, gets a copy beside each further group, and a gate with 4 leaves
       or fewer drives a ``buf_8``. The routed lane's
       latency is 1.021 to 1.420 ns and its skew 0.399 ns (release 1.0:
       1.038 to 1.229 ns and 0.191 ns). Not closed: the lane's 1.3 ns share
       and the flat 0.6 ns skew target are missed, though the 0.7 ns limit
       holds.
     - ``make clock-report`` on the routed top: flat skew in ``func_w`` at
       the slow corner within the 0.7 ns limit; lane sign-off ``clocks``,
       ``slack`` and ``equiv`` (the gate copies included).
   * - R33
     - Paths from free flops into the banks' first words, and from the
       banks into the free output register, cross the gate's offset, so
       they are likely to take hold buffers, which toggle every cycle.
     - minor
     - Accepted. The buffers are counted in the power record.
     - The power record's tables by group and unit, from sign-off's
       instances of both releases.
   * - R34
     - After the reset release a line differs from its shift register for
       up to banks times depth edges (one more when the reset spans no
       clock edge). The specification gave a bound one edge short and no
       reason why the window is harmless.
     - minor
     - The specification and the module's comment give the proved bound
       (as many edges as the line has stages) and the reason: the first tap
       write-back comes about 22 edges after the release, and the forward
       selects need a live entry of a later sample.
     - ``make delay-line`` (equality from that bound, by induction); the
       lane bench's reset runs, bit-exact.
   * - R35
     - The gates' enable term ``!rst_n`` changes no output. It routes the
       asynchronous reset into 19 gate enables per engine.
     - minor
     - Kept, with its comment corrected. In reset every word loads the
       input, so no word holds an unknown value after a reset from an
       unknown state. A runt pulse on a gated clock at the assertion can
       only change words that the window of R34 already leaves unread.
     - ``make gating-mutants``: the two mutants that remove the term
       survive, as expected of a term with no effect on outputs.
   * - R36
     - The proofs take their parameter sets from a copy in the script, and
       nothing ties the tap engine's instances to 16, 18, 7 and 8 stages.
       A tap line with no lead stage left the proofs unchanged.
     - minor
     - The proof script reads the tap engine's instances and fails unless
       they are the proved sets with those stage counts.
     - ``make delay-line``, seen to fail with the tap line's lead at 0.
   * - R37
     - Before the first reset the bank select is unknown, so the outputs
       stay unknown, where a shift register would flush itself.
     - minor
     - Accepted: the block is used only after a reset, as the
       specification's reset section requires.
     - ``make four-state`` and sign-off's ``gatesim`` runs, which start
       from unknown and random states and judge outputs after reset.
   * - R38
     - The tree stage's comments claimed one or two buffers per gate, and
       equal depth without saying it is by cell count.
     - wording
     - Comments corrected.
     - None needed (wording).
   * - R39
     - Release 1.0's lane power appears in no run record, the integration
       notes still give 62.1 mW per lane and 283 mW for the block, and the
       top's 317 mW target allows 14.97% where 15% is asked.
     - minor
     - The power record gives both levels' release 1.0 figures from the
       release run of ``d01f656``, and the integration notes give release
       1.2's. The 317 mW target is kept as set, and release 1.2's figure is
       also held to 15% (316.9 mW) in the record.
     - The power record's table of figures.
   * - R40
     - Names and wording: an abbreviated parameter name, comments that
       describe the change rather than the design, and a "therefore" that
       did not follow.
     - wording
     - Corrected.
     - None needed (wording).
   * - R41
     - The output bank leads the balanced tree by about 0.7 ns in
       ``func_w`` and ``func_n``, so the skew over every flop of
       ``clk_core``, the bank included, is well over the 0.7 ns limit.
     - serious
     - Kept by design: the output budget at 150 MHz leaves the bank no
       other clock (specification, timing budgets). The bank is declared as
       an offset group with its reason in the top's sign-off configuration,
       judged apart against a 3.0 ns insertion bound, and in ``scan_shift``
       padded into the core window. The README's targets table gives the
       skew without the bank and states the bank's lead.
     - Sign-off's ``clocks`` check with the offset group, and
       ``make clock-report``, which judges the bank apart in the functional
       modes and in the core window in shift.
   * - R42
     - The pulse rule and the settling at 133.12 MHz are shown with routed
       delays only at the period of the timed simulation, and no bench
       watches ``clk_bank`` with delays.
     - minor
     - The timed simulation runs at both periods in ``make signoff``
       (``timed-sim`` at 6.667 ns, ``timed-sim-plan`` at 7.512 ns), and
       its bench holds ``clk_bank`` to the same phase rule as
       ``clk_core``, at the bank's test mux and at one register on each of
       the branch's 20 leaf nets.
     - ``make mode-switch`` at both periods (zero delay, both minimum
       phases); ``make timed-sim`` and ``make timed-sim-plan`` at both
       corners. The bank check was seen to fail with its limit raised to
       3.340 ns (281 of 401 inside cases) and with its mux probe on a
       held clock.
   * - R43
     - A lockup latch on the bank's clock stands at the flop that it feeds.
       Far from the bank, it would join a leaf group of the early branch and
       stretch that leaf net under a don't-touch.
     - minor
     - The clock-tree stage stops with an error when a load of the bank's
       clock other than a bank register lies more than 100 um from the
       nearest bank register. The one latch on the present layout lies
       36 um away.
     - The stage's check, seen to fail with the bound set to 1 um.
   * - R44
     - Power at the 133.12 MHz plan is no longer measured on the layout
       that must serve it.
     - minor
     - Not measured. Dynamic power scales with the clock, so the 150 MHz
       figures bound it, and the README says it is derived, not measured.
     - None (listed as open in the README).
   * - R45
     - The README and the run record said that the beam outputs are timed
       from the pin in every mode, which the constraints no longer do in
       ``scan_shift``.
     - wording
     - Corrected.
     - None needed (wording).
   * - R46
     - A constraint comment named two test muxes, the speed-grade section
       said that no path is timed on a half cycle, and one sentence of the
       clock measurement was ungrammatical.
     - wording
     - Corrected; the lockup latches' half-cycle paths are named and are
       looser at the longer period.
     - None needed (wording).
   * - R47
     - Balancing the lane's branches by delay could raise every branch to
       the latest one, and the top's padding and input hold cells with it.
     - minor
     - The lane's tree lowers its late branches instead: the latest sink
       moved from 1.748 ns to 1.609 ns at the slow corner on the layouts
       of ``09319ce``, with hold at both corners repaired in the lane.
     - The lane's flow timing report and sign-off's ``slack`` and
       ``clocks`` at both corners; ``make clock-report`` on the top.
   * - R48
     - The specification still said that delay cells bring the bank into
       the core window in shift, while the flow pads it with buffers for
       hold alone.
     - moderate
     - The specification gives the buffers, their aim and their place
       after the setup repair.
     - ``make clock-report``: skew in shift 0.620 ns on the layouts of
       ``5eb13bf``, within the 0.7 ns limit.
   * - R49
     - Only the three test muxes' selects were to move off ``test_mode``'s
       long buffer chain, so other corner loads on it could keep its slew.
     - moderate
     - Every corner cell reached from the port through buffers alone
       moves to the corner buffer. On this netlist those are the three
       selects; the reset bypass gates take ``test_mode`` through logic.
     - Sign-off's ``electrical`` at every corner (passes).
   * - R50
     - A top register without a clock arrival in the global-route session
       would enter the mean as -1e9 ns, and no lane would be padded.
     - moderate
     - The session stops with an error on such a register or lane pin.
     - Not exercised on a bad input.
   * - R51
     - A lane view without a shortest clock path would read as 0 ns and
       pad each lane about 0.45 ns late.
     - moderate
     - The stage stops with an error unless the view gives both arcs.
     - Not exercised on a bad input.
   * - R52
     - The bank's padding is judged on a placement estimate, which reads
       the top 0.3 ns early, so the routed outputs can lose their hold
       margin and take delay cells.
     - moderate
     - Open. On ``5eb13bf`` the routed repair put delay cells on 58 beam
       outputs, and their setup kept +0.122 ns.
     - Sign-off's ``slack``: output setup in ``func_w`` and output hold in
       ``scan_shift``.
   * - R53
     - The ECO decides which kinds to repair before it sizes drivers, so a
       miss that its own repairs create is not repaired.
     - moderate
     - The top's ECO makes a second pass on what the first one leaves
       (``eco_passes``). With the lanes padded to 0.05 ns, the same first
       pass had left an input capture 0.130 ns short in sign-off, and on
       ``eb6a9c1`` it left ``func_w`` at slow at -0.068 ns in its own
       session, from which the second pass starts. After the second pass
       sign-off passes (+0.030 ns), though which of its
       repairs took the miss back is not shown, since most of them worked
       on ends that met (R58, R60). The stage still warns on what is left
       after the last pass.
     - Sign-off's ``slack``; the ECO's closing sessions of each mode and
       corner.
   * - R54
     - The lane's delay buffers balance the tree at the slow corner only,
       where the late branches are wire-bound.
     - moderate
     - None. The lane's fast-corner hold is +0.090 ns in sign-off and the
       flat skew at fast 0.261 ns.
     - Sign-off's ``slack`` at the fast corner; ``make clock-report`` at
       fast.
   * - R55
     - Scan chains stitched by each register's original gate now cross
       the gate copies' branches without a lockup latch.
     - minor
     - None. Hold repair covers the shift paths (lane hold in shift
       +0.090 ns).
     - Sign-off's ``slack`` in ``scan_shift``; the scan-shift simulation
       runs without delays and does not see it.
   * - R56
     - The idle-buffer sweep ignored ``dont_touch``, and the selects were
       rewired without checking that ``test_mode`` drove them.
     - minor
     - The sweep skips ``dont_touch`` cells, and the stage stops if a
       select is not on ``test_mode``'s buffers.
     - Sign-off's ``equiv`` and ``lvs``.
   * - R57
     - ``top_pad_needed_ns`` compared the lanes with the top's latest
       register, and ``padding_cells`` leaves out the bank's pads.
     - minor
     - The figure compares the lanes' middle with the top's mean again;
       the bank's pads have their own figure (``bank_scan_pad_cells``).
     - None needed (figures).
   * - R58
     - The top's ECO session times each scene twice. ``define_scenes``
       makes six scenes without parasitics, and ``read_corner_parasitics``
       adds six more under the same names, and both sets are timed. A
       second pass adds six more on its own extraction. On the routed top
       of ``eb6a9c1`` the bare ``func_w_slow`` scene reads -0.656 ns at
       ``g_beam[5].u_capture.sample_context[2]`` (+0.417 ns with
       parasitics), the end at which pass 2's setup repair started, and
       the bare ``scan_shift_slow`` scene -0.471 ns at an output's scan
       input. Pass 2 resized 82 cells (75 of them down) and changed 25
       for hold on ends that met. With each scene defined once, all six
       scenes equal the single sessions within 1 ps at every one of 8,514
       ends, so the mixed forwarded-clock latency that the records gave as
       the cause of the input captures' phantom misses does not show on
       this layout. The routed stage and the balance session define their
       scenes in the same way.
     - serious
     - Fixed in the ECO and the routed stage, open in the balance
       session. Each ECO pass now runs in a session of its own, which
       reads the extraction before it defines each scene once with its
       parasitics, and a fresh session after the last pass takes the
       figures of what it left. The routed stage's repair times only the
       scenes of its global route, on its own extraction between rounds,
       and the report sessions time the result. The balance session
       (``flow/top_balance.tcl``) still defines its scenes bare and again
       on the global route's SPEF; its lane padding is judged by the
       routed flat clock report. ``eco_size_slew`` stays, not judged
       again.
     - ``eco.metrics``: each scene of the first and the last session
       against the sessions of each mode and corner; the top's sign-off
       ``slack`` (speed record, section 17).
   * - R59
     - ``tie_each_load`` named its ties ``tie_load_N`` from 1 at every
       call, so a second ECO pass that finds buffers behind ties would
       stop on an existing name ("invalid command name NULL").
     - moderate
     - New names count on past the ties and nets already present, and the
       stage stops with an error naming the tie if one cannot be created.
       The layouts of ``eb6a9c1`` are unchanged by it.
     - A session on the ECO'd top that puts a buffer behind an existing
       tie and calls ``tie_each_load`` on it: the earlier proc stops with
       the error above, the present one makes a new tie.
   * - R60
     - Pass 2 printed only that it ran. Its reports overwrite those of
       pass 1, and the make summary left out the pass count.
     - moderate
     - Each later pass now prints the violations that it starts from
       (on ``eb6a9c1``: ``func_w_slow alone -0.068``), and
       ``passes`` is in ``eco.metrics`` and the make summary. The reports
       of each pass still overwrite the earlier ones (open).
     - The top's ECO log and metrics of each build.
   * - R61
     - Sign-off gives +0.030 ns of setup in ``func_w`` at slow, from
       ``s_beam1_tid[0]`` to ``g_beam[1].u_capture.sample_context[0]``,
       where the flow gives +0.096 ns. With sign-off's SPEF the flow's
       session reads +0.032 ns, so the gap lies in the extraction, as on
       the lane (speed record, correlation). The path keeps two ``inv_1``
       drivers at 0.45 and 0.51 ns of slew, and the ECO's rerouting of
       neighbours cost it 0.080 ns of coupling. This is the top's smallest
       setup margin so far (``5eb13bf``: +0.122 ns).
     - moderate
     - Fixed. The routed stages, the hand-off SPEF and the lane's timing
       views take OpenROAD's extraction with default options, as sign-off
       extracts, in place of the router's (speed record, section 17).
     - ``scripts/correlation.py`` on the 120 worst endpoints of each level
       against sign-off's timing groups: 0 over 50 ps at both levels
       (speed record, section 17).
   * - R62
     - State shared by the passes: the antenna rounds counted over both
       passes, ``scan_en`` slews join the repair kinds only before pass 1,
       sizing reads endpoint tables from before its own pass's
       ``repair_timing``, and a violation left after the last pass is only
       a warning.
     - minor
     - Antenna rounds are now counted in each pass (three at most), with
       the total in ``eco.metrics``. The rest is open; sign-off's
       ``electrical``, ``antenna`` and ``slack`` judge what is left.
     - ``eco.metrics`` (``antennas_after``, ``scan_enable_slews_after``,
       ``violations_after``); sign-off.
   * - R63
     - ``set_pin_hold_margins`` also reaches the ``reg_rdata`` outputs in
       ``scan_shift`` through their reference register (``reg_rdata[25]``
       at fast from +0.111 to -0.039 ns), and a reread of the modes,
       which the ``scan_en`` wrapper of ``repair_design`` runs, takes that
       back while the pin margins stay.
     - minor
     - Open. The margins are to be set just before each hold repair and
       kept off the reference registers of output ports.
     - An STA session of the ECO'd top with the margins set once, twice
       and after a reread.
   * - R64
     - ``reg_rdata[25]`` reads +0.052 ns of hold in ``scan_shift`` at fast
       in flat timing, +0.111 ns in the flow and +0.240 ns in sign-off,
       because each session takes the output's reference register from its
       own mean arrival.
     - minor
     - None needed for the layout. Sign-off's worst hold in shift is
       +0.067 ns.
     - Sign-off's ``slack`` in ``scan_shift``; ``make flat-timing``.
   * - R65
     - The fast skew rose from 0.261 to 0.306 ns in every mode, and
       ``clk_reg``'s insertion by 0.06 to 0.075 ns at slow. The lane
       padding is judged in ``func_w`` at slow alone, and one pad step
       (a ``buf_8``, about 0.10 ns) is twice the tolerance.
     - minor
     - Recorded in the speed record; within the 0.7 ns and 5.1 ns limits.
     - ``make clock-report`` at slow and fast; sign-off's ``clocks``.
   * - R66
     - The change rested on a partial sign-off, with the top's power
       1.34 mW under its goal on the previous layout.
     - moderate
     - The whole sign-off runs of ``eb6a9c1`` pass at both levels, the
       top's power 355.60 mW against 357 mW.
     - The whole sign-off runs with ``--record``.
   * - R67
     - The README, the speed record, R53, the pending list and the top's
       comment on ``eco_size_slew`` described the earlier layout or gave
       the mixed forwarded-clock latency as the cause.
     - moderate
     - Updated with this layout's figures and R58's finding.
     - None needed (wording).
