.. ======================================================================
.. eco_1_1.rst
.. Release 1.1 MODE write interlock
.. ======================================================================

=====================================
Kokanee-XBC release 1.1 interlock
=====================================

.. sectnum::

Function
========

Release 1.1 refuses a ``MODE`` write that could meet a clock mux that has
not settled. A ``MODE`` write that arrives while ``rst_core_n`` is asserted,
or before the clock mux has settled after its release or after the previous
``MODE`` write, ends with ``reg_err`` in its second cycle and changes neither
``MODE`` nor ``clk_core``. Every other access behaves as in release 1.0.

The register port sees ``rst_core_n`` through a two-stage synchronizer in
``clk_reg``, so a ``MODE`` write whose request edge is the first or second
``clk_reg`` edge after the assertion at the pin is accepted, and one at the
third edge may be. The refusal is decided in ``clk_reg``, and the assertion
is asynchronous to it, so it is seen only through the synchronizer: taken
straight into the decision, an assertion close to an edge could leave
``reg_ack``, ``reg_err`` and ``MODE``'s write enable at different values.
This departs from the wording of the function above, under which every
write during ``rst_core_n`` is refused; it is harmless to ``clk_core``, as
follows. Such a write ends with ``reg_ack``. The reset holds both
gates of the mux closed, and ``clk_core`` restarts at the release on the
source that the write selected. Under both resets the resets then return
``MODE`` to 0.

The ``clk_reg`` side's own reset, ``rst_reg_n``, is also synchronized on its
assertion, and it clears the port's answer flops as it arrives. A request
first sampled at the first ``clk_reg`` edge after its assertion at the pin
is served as usual. One first sampled at the second edge, with the port
idle at the first, is taken but its answer is cleared, so a ``MODE`` write
there changes ``MODE`` with neither ``reg_ack`` nor ``reg_err`` (design review
finding R28). From the third edge to the release no request is taken or
answered. As in release 1.0, the master holds ``reg_req`` low while
``rst_reg_n`` is asserted, which keeps every request away from the second
edge.

In release 1.0 only a software rule kept a write away from the selected
side's enable while it was between its synchronizer stages (design review
finding R20), where a write can open both gates and put a short phase on
``clk_core``. The change is made as a functional ECO on the routed database
of release 1.0. Its RTL and bench changes are the patch
``eco/mode_interlock.patch``, which ``make eco-sources`` applies to a copy of
the sources under ``build/eco/src``. The repository's own RTL, benches and
documents stay those of release 1.0, and section *Passages of release 1.0
replaced* lists the passages of those documents that release 1.1 replaces.

Settling of the clock mux
=========================

Definition
----------

The clock mux has settled when the enable of the source that ``MODE``
selects has passed both stages of its synchronizer, so its gate is open, and
the other source's gate is closed or forced off as a stopped source. From
then on ``clk_core`` runs from the selected source whenever that source runs,
and a ``MODE`` write starts a switch from a defined state, unless it selects
a source that is forced off. Such a source stopped with its gate open and
keeps its enable set, and only the other side's enable holds its gate off.
A write back to it drops that hold while its enable may still be set, and
if it resumes within one phase of ``clk_core``'s last pulse, that phase is
cut short (design review finding R29). Software therefore switches back to
a source that was taken as stopped only after it has resumed and run for
100 ns, which clears its enable through its own synchronizer (section
Integration rules). The interlock does not enforce this rule.

Bounds
------

The settling time after each event is given in the following table, from
the request edge of the ``MODE`` write or the release of ``rst_core_n`` at
the pin. The periods are 7.512 ns (``clk_wb``), 10.416 ns (``clk_nb``) and
50 ns (``clk_reg``). The first figure of each cell is the longest of the
mode-switch simulation, at zero delay. The worst figure adds the ``MODE``
wire (constraint exception X8), the enable and toggle wires (X9) and the
reset wire (X7) at their bounds of one ``clk_wb`` period, and one cycle for
each synchronizer whose first stage goes metastable. The count of
``clk_reg`` cycles covers the worst figure.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Event
     - To ``func_w``
     - To ``func_n``
   * - ``MODE`` write, old source running or stopped for 100 ns
     - 45.3 ns simulated. Worst 71.7 ns to the new enable, 79.2 ns to its
       first pulse. 2 cycles.
     - 45.3 ns simulated. Worst 68.8 ns to the new enable, 79.2 ns to its
       first pulse. 2 cycles.
   * - ``MODE`` write, old source stopping inside the switch
     - 74.4 ns simulated, 116.8 ns worst, 3 cycles
     - 92.8 ns simulated, 131.3 ns worst, 3 cycles
   * - release of ``rst_core_n``, other source running
     - 31.2 ns simulated in either mode, 37.6 ns worst, 1 cycle
     - 31.2 ns simulated in either mode, 49.2 ns worst, 1 cycle
   * - release of ``rst_core_n``, other source stopped with its gate on
     - 81.5 ns simulated, 97.6 ns worst, 2 cycles
     - 114.3 ns simulated, 132.5 ns worst, 3 cycles

The first row's worst figures exceed the 6 ``clk_nb`` cycles (62.5 ns) of
the specification's clock mux rule. That rule is shown at zero delay in the
mode-switch simulation and with the routed layout's delays in the timed
simulation, and its worst case with every wire at its bound is not closed.
The interlock relies only on the counts of ``clk_reg`` cycles.

An old source that stops before its gate is off has its last edge at most
2 of its own cycles after the write. The new side takes it as stopped within
6 of its own cycles after that edge and opens its gate 2 cycles later, so
the second row settles within 2 old plus 8 new cycles, and within 4 old plus
9 new cycles and the wires in the worst case. The core leaves reset 2
``clk_core`` cycles after the restart, at most 105.2 ns (``func_w``) and
142.9 ns (``func_n``) after the release.

Interlock
=========

Rule
----

The interlock lies in the ``clk_reg`` half of the register port. A ``MODE``
write is accepted only when all of the following hold at its request edge:

* The ``clk_reg`` side is out of its own reset (``rst_reg_n`` through its
  synchronizer). In that reset the port answers no transfer at all.
* The core is seen out of reset, through the synchronizer in ``clk_reg``
  that already refuses crossing accesses during the core reset.
* No ``MODE`` write was accepted at the second edge before. The edge right
  after an accepted write belongs to its handshake.

Every accepted ``MODE`` write starts the hold-off, also one that writes the
value that ``MODE`` already holds and so starts no switch. A refused write
starts none. The rule does not watch the mux itself. Settling is its reason,
as follows.

* The core's reset synchronizer releases only after 2 ``clk_core`` rising
  edges, and after a core reset those edges can come only through the
  selected gate. The other source's enable was cleared during the reset, or
  that source is stopped and forced off. The core seen out of reset
  therefore implies that the mux has settled after the release, with no
  bound to trust. It follows that writes stay refused for 2 ``clk_core``
  edges and 2 to 3 ``clk_reg`` edges after the mux has settled.
* After a write the next request edge that the rule accepts is the third,
  150 ns later, which covers the 3 cycles of every row of the table of
  bounds. A ``clk_reg`` period below 43.8 ns would not cover the second row
  (131.3 ns). In ``scan_shift`` the port runs on ``clk_scan`` (40 ns), where
  ``clk_core`` is ``clk_scan`` and the mux output is not used.
* A write that switches to a stopped source never lets the mux settle, and
  writes are still accepted from the third edge after it. The new side's
  force holds the stopped gate off, so software can switch back to the
  source that runs. A switch back to the stopped source waits for the rule
  of finding R29.

Windows of refusal
------------------

The request edges that the rule refuses or leaves unanswered are given in
the following table, counted in ``clk_reg`` rising edges after the event at
the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Window
     - Request edges
   * - ``rst_core_n`` asserted
     - The first and second edges are accepted, and the third when the reset
       reaches the synchronizer after the first edge or its first stage
       resolves to the old value. Refused from the third or fourth edge to
       the release and after it, as in the next row.
   * - after the release of ``rst_core_n``
     - Refused from the first edge until the core is seen out of reset, at
       least the first 2 edges. A write is accepted at the 7th edge at the
       latest (350 ns) at both rates, with the other source stopped with its
       gate on and the selected source running. A write retried after each
       ``reg_err`` takes every second edge and is accepted by the 8th edge,
       400 ns after the release.
   * - ``rst_reg_n`` asserted
     - A request at the first edge after the assertion is served by the
       rules above. A request first sampled at the second edge is taken but
       not answered, and a ``MODE`` write there changes ``MODE`` (finding
       R28). From the third edge to the second edge after the release no
       transfer is taken or answered and ``MODE`` does not change. The first
       transfer is taken at the third edge after the release. Under both
       resets a ``MODE`` write there ends with ``reg_err`` while the core is
       still seen in reset, and is written again. Each count moves one edge
       later when the synchronizer's first stage resolves to the old value
       (finding R31).
   * - after an accepted ``MODE`` write
     - The second edge is refused. The first is taken by the handshake, a
       write at the third edge is accepted, and a retry after a refusal at
       the second edge is accepted at the fourth.

Requests that meet
==================

The following table gives the outcome of each ``MODE`` access in release
1.1. A refused write ends with ``reg_err`` in its second cycle and
``reg_rdata`` zero. An accepted write ends with ``reg_ack`` in its second
cycle, as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``MODE`` write with both resets seen released and no ``MODE`` write
       accepted at the second edge before
     - Accepted. ``MODE`` changes at the request edge and ``clk_core``
       switches as the specification gives.
   * - ``MODE`` write at the first or second edge after the assertion of
       ``rst_core_n``, or at the third when the reset is seen late
     - Accepted. The reset holds the first stage of both enable
       synchronizers clear, so no gate opens, and ``clk_core`` restarts on
       the source that ``MODE`` selects at the release. Under both resets
       ``MODE`` then returns to 0. A write that selects a source that is
       stopped at the release leaves the core in reset, as in the row of the
       stopped selected source.
   * - ``MODE`` write later in ``rst_core_n``, or after its release before
       the core is seen out of reset
     - Refused.
   * - ``MODE`` write at the second edge after an accepted ``MODE`` write,
       also one of the value that ``MODE`` held
     - Refused. ``MODE`` keeps the value of the accepted write, and that
       switch completes.
   * - ``MODE`` write with the selected source stopped through the release
     - Refused until that source runs and the core leaves reset. In
       ``func_n`` both resets return ``MODE`` to 0, and ``clk_core`` restarts
       on ``clk_wb`` if it runs. In ``func_w`` with ``clk_wb`` stopped no
       write is taken until ``clk_wb`` runs again.
   * - ``MODE`` write with ``clk_core`` stopped by a stopped source, no reset
     - Accepted when the core is out of reset and the hold-off has passed, so
       software can switch away from a stopped source.
   * - ``MODE`` write that selects a source taken as stopped, before that
       source has resumed and run for 100 ns
     - Accepted. Not allowed by the integration rules, because a source that
       resumes within one ``clk_core`` phase of the other side's last pulse
       cuts that phase short (finding R29).
   * - ``MODE`` write first sampled at the second ``clk_reg`` edge after the
       assertion of ``rst_reg_n``, the port idle at the first
     - Not allowed, as in release 1.0. Taken without an answer: ``MODE``
       changes and ``clk_core`` switches, and neither ``reg_ack`` nor
       ``reg_err`` follows (finding R28).
   * - ``MODE`` write requested while ``rst_reg_n`` is seen in ``clk_reg``
     - Not allowed, as in release 1.0. Not answered and not taken. ``MODE``
       and ``clk_core`` do not change. A request still present after the
       release starts a transfer at the first edge that the port takes.
   * - ``rst_reg_n`` during an open transfer
     - As in release 1.0, and ``MODE`` and ``clk_core`` do not change.
   * - ``MODE`` read
     - Answered with ``reg_ack`` out of ``rst_reg_n``, as in release 1.0.
   * - ``MODE`` write while the crossing is busy
     - As the first row. The crossing does not take part.
   * - ``MODE`` write and traffic
     - Not allowed, as in release 1.0. Software makes the lanes idle first.

Integration rules
=================

Software may write ``MODE`` at any time with the lanes idle, by the
mode-switch procedure. A write that ends with ``reg_err`` has changed nothing
and is written again. After the release of ``rst_core_n`` a write retried at
every edge that the handshake allows is accepted within 400 ns, if the
selected source runs.

The source that ``MODE`` selects must run from the release of ``rst_core_n``
until the core has left reset, because until then every ``MODE`` write is
refused. Both resets select ``func_w``, so in ``func_w`` ``clk_wb`` must run
through every release of ``rst_core_n``, at power-up and after. With
``MODE`` at 0 a stopped ``clk_wb`` can only be left by restarting it. In
``func_n`` with ``clk_nb`` stopped, both resets return the block to
``func_w``.

The register clock's period must be at least 44 ns, so that the hold-off of
3 periods covers the 131.3 ns of a switch whose old source stops inside it.
The master holds ``reg_req`` low while ``rst_reg_n`` is asserted, as in
release 1.0, because a request first sampled at the second edge after the
assertion is taken without an answer (finding R28). The rule that a source
taken as stopped stays stopped until ``clk_core`` runs from the other
source, and the spacing rule of the two resets, stand unchanged.

After ``MODE`` has switched away from a source that was taken as stopped,
software switches back to that source only after it has resumed and run
for at least 100 ns (finding R29). The interlock does not check this.

Passages of release 1.0 replaced
================================

Release 1.1 replaces the passages of the release 1.0 documents listed in the
following tables, each by the text given. A passage is named by its document,
its section and its first words. Every other passage stands.

The specification (*Kokanee-XBC specification*) changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Section
     - Passage
     - Text in release 1.1
   * - Clock mux
     - Paragraph "``MODE`` is written only after ``rst_core_n`` has been
       released for at least 200 ns and the core answers"
     - A ``MODE`` write is accepted or refused by the interlock of the
       release 1.1 document (sections Function and Interlock). It refuses
       every write that could meet the selected side's enable between its
       synchronizer stages, where the other side cannot see it and a write
       could open both gates.
   * - Resets
     - Row ``rst_reg_n``, sentence "Both assertion and release are
       synchronized in every domain that it resets"
     - Both assertion and release are synchronized in every domain that it
       resets, because those flops drive the context table's write enable
       and ``MODE``'s write enable, which it does not reset. ``MODE``'s write
       enable also requires the synchronized ``rst_reg_n`` inactive, so the
       cleared transfer flops cannot write ``MODE``.
   * - Mode-switch procedure
     - Step 2, "Write ``MODE`` at a time that the clock mux subsection
       allows"
     - Write ``MODE``. The write is acknowledged from the ``clk_reg``
       domain. A write that ends with ``reg_err`` has changed nothing and is
       written again.
   * - Constraint exceptions
     - Row X3, column of the covering run, "mode-switch simulation, 188 of
       188 cases"
     - mode-switch simulation of the patched sources, 320 of 320 cases
       (section Verification)

The interface (*Kokanee-XBC interface*) changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Section
     - Passage
     - Text in release 1.1
   * - Handshake
     - Sentence "Accesses to ID and MODE are served normally throughout."
     - Accesses to ID and MODE are served normally throughout, a ``MODE``
       write subject to the interlock.
   * - Handshake
     - Paragraph "A transfer ends with ``reg_err`` in its second cycle,
       without entering the crossing"
     - A transfer ends with ``reg_err`` in its second cycle, without
       entering the crossing, when the address is not mapped, when a
       read-only register is written, when a core register is accessed
       while the core is in reset (``rst_core_n`` asserted or its release
       not yet complete, as seen through a synchronizer in ``clk_reg``), or
       when the interlock refuses a ``MODE`` write.
   * - Register map
     - Paragraph "A write to ``MODE`` changes ``clk_core`` as described in
       the specification"
     - A ``MODE`` write that the interlock accepts changes ``clk_core`` as
       described in the specification, and a refused one changes nothing.
       Software writes ``MODE`` only while every lane is idle (no beam input
       valid and no output pending), and waits 1 us after an accepted write
       before the next crossing access.
   * - Where requests meet
     - Row "Register access while ``rst_core_n`` is asserted or its release
       is pending"
     - Access to a core register while ``rst_core_n`` is asserted or its
       release is pending ends with ``reg_err`` in its second cycle. ID and
       ``MODE`` reads are answered, and a ``MODE`` write ends as the table of
       section Requests that meet of this document gives (finding R30).
   * - Where requests meet
     - Rows "``rst_reg_n`` during an open transfer", "``MODE`` write
       requested while ``rst_reg_n`` is asserted" and "``MODE`` write and
       ``rst_core_n``"
     - The table of section Requests that meet of this document. The other
       rows stand.

The integration notes (*Kokanee-XBC integration notes*) change as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Section
     - Passage
     - Text in release 1.1
   * - Resets
     - Sentence "At power-up both are asserted together, which also selects
       ``func_w``, so ``clk_wb`` must run after the release until ``MODE``
       has been written."
     - At power-up both are asserted together, which also selects
       ``func_w``. ``clk_wb`` must run through every release of
       ``rst_core_n`` in ``func_w``, at power-up and after, because a core
       left in reset refuses every ``MODE`` write.
   * - Mode switch
     - Step 2, "Write ``MODE``."
     - As the specification's step 2 above.
   * - Mode switch
     - Paragraph "``MODE`` is written only after ``rst_core_n`` has been
       released for at least 200 ns and the core answers"
     - The four paragraphs of section Integration rules of this document.
   * - Mode switch
     - Sentence "The mode-switch simulation passed 188 of 188 cases"
     - The mode-switch simulation of the patched sources passed 320 of 320
       cases, with a worst settling of 45.3 ns with both sources running and
       no phase shorter than 3.756 ns (section Verification).

The design review (*Kokanee-XBC design review*) changes in row R20 as
follows. Row R27 already names the fix of release 1.1 and its test.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Column
     - Text in release 1.1
   * - Fix
     - Release 1.1: the interlock refuses a ``MODE`` write while the core is
       seen in reset and at the second edge after an accepted ``MODE``
       write, and the release 1.0 rule on the times of ``MODE`` writes is
       withdrawn.
   * - Covered by
     - ``make eco-timed-sim`` at the slow and fast corners: the three writes
       101 to 109 ns after the release in the row's case and the two with
       the selected source stopped end with ``reg_err``, ``MODE`` unchanged
       and no short phase or open pair of gates, and so do the 18 writes in
       the refused windows. The same bench on the release 1.0 netlist fails
       20 of those cases, with both gates open. ``make eco-mode-switch``
       covers the windows at zero delay.

Crossings
=========

The interlock adds no crossing. It reads the core's reset state through the
``clk_reg`` synchronizer that release 1.0 already has (sign-off listing S12,
scheme synchronizer), and the register side's synchronized reset, the
hold-off flop and ``MODE``'s write enable lie inside ``clk_reg``. ``MODE``
still enters the mux through the enable synchronizers of listing S5. The
crossing check of the ECO's sign-off run passed all 18 of its items.

Changed registers and modules
=============================

Only the module ``xbc_top_register_port`` changes. Its registers are listed
in the following table.

================== ========== ==========================================================
Register           Change     Function in release 1.1
================== ========== ==========================================================
``mode_settling``  new        Set by an accepted ``MODE`` write and held through its
                              acknowledge cycle. Cleared by the ``clk_reg`` side's reset.
``mode_narrow``    changed    ``MODE``, written only when the interlock accepts and the
                              ``clk_reg`` side is out of reset.
``reg_ack``        changed    Raised for a ``MODE`` write only when it is accepted.
``reg_err``        changed    Also raised for a refused ``MODE`` write.
================== ========== ==========================================================

Synthesis of the patched top, by the same script and settings as release
1.0 (``make eco-synth``), gives the register port 297 cells and 90 flops
against 295 and 89.

Verification
============

The results on the patched sources are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - mode-switch simulation, ``make eco-mode-switch``
     - 320 of 320 cases, shortest phase 3.756 ns, worst settling 45.3 ns
       with both sources running and 92.8 ns with the old source stopping
       inside the switch
   * - top testbench, ``make eco-bench``
     - 12 of 12 runs bit-exact against the model
   * - timed simulation of the ECO layout, ``make eco-timed-sim``
     - 418 of 418 inside cases at the slow and at the fast corner, no phase
       shorter than 3.756 ns once each probe's steady shrink is taken off,
       worst settling 53.9 ns (slow) and 47.3 ns (fast). The 19 outside
       cases are those of rows R19 and R24, and 9 show the faults that
       those rows describe, as in release 1.0.
   * - equivalence of the ECO netlist and the patched sources,
       ``make eco-equiv``
     - equivalent
   * - sign-off of ``signoff/xbc_top_eco.toml``, ``make eco-signoff``
     - SIGNOFF PASS, 30 checks, ``frozen`` figures within the targets of
       section ECO targets (``runs/eco_1_1.rst``)
   * - mutants drawn over the register port, ``make eco-port-mutants``
     - 30 of 30 and 20 of 20 in control logic caught
   * - review cases, ``make eco-review-cases``
     - ``reset_edge_tb``: 160 of 160 cases (findings R28 and R31).
       ``switch_back_tb``: 36 of 36 inside cases with no phase shorter than
       3.756 ns, and 16 of its 48 outside cases with a short phase (finding
       R29)

The mode-switch simulation keeps the 188 cases of release 1.0. Four of them
write ``MODE`` after a release with the selected source held stopped, which
the interlock refuses, and now expect that refusal and the restart of the
held source. The cases of release 1.1 are listed in the following table. The
other cases of the run switch back to the mode that the next case needs.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Case
     - Count
     - Outcome checked
   * - ``MODE`` write at the 4th or a later edge of ``rst_core_n``, or at the
       first or second edge after its release, both modes
     - 32
     - refused
   * - ``MODE`` write at the first edge after the assertion of
       ``rst_core_n``, and at the second
     - 4, 4
     - accepted, restart on the new source
   * - ``MODE`` write at the third edge after the assertion of ``rst_core_n``
     - 4
     - refused
   * - ``MODE`` write at the first edge after the assertion of both resets
     - 4
     - accepted, then ``MODE`` 0
   * - ``MODE`` write requested in ``rst_reg_n`` and held across its release
     - 4
     - answered at the third edge after the release, no switch before
   * - ``rst_reg_n`` 10 to 40 ns ahead of an accepted write, a write back
       at the second edge
     - 4
     - no answer, ``MODE`` keeps the first write's value
   * - write retried after ``rst_core_n`` with both sources running
     - 8
     - accepted within 400 ns, switch within 62.5 ns
   * - write retried after a reset with the other source stopped with its
       gate on, into ``func_w`` after both resets and into ``func_n`` after
       ``rst_core_n``
     - 8
     - refused, then accepted 225 ns after the release, within 400 ns
   * - write back at the second edge after a switch, and at the third, both
       sources running
     - 16, 8
     - refused, accepted
   * - write back after a switch whose old source stops 0.1 to 1.9 of its
       cycles after the write, refused at the second edge and taken at the
       fourth, or taken at the third
     - 8, 8
     - the first switch settled before the write back, ``clk_core`` still
       while that source is stopped and on it once it restarts

The top testbench's run ``modes`` writes ``MODE`` again at the earliest edge
after each switch and after a write of the value that ``MODE`` holds, and
expects ``reg_err``. It ends with a core reset in which a ``MODE`` write is
refused, writes that are refused once or twice after the release and then
accepted, a ``MODE`` write accepted right after ``rst_reg_n``, and a
``rst_reg_n`` asserted 20 ns ahead of an accepted ``MODE`` write, with a
write of the other value at the second edge that must not change ``MODE``.

The timed simulation of release 1.0 is run on the ECO's routed netlist with
its delays. Its row R20 cases that wrote ``MODE`` 101 to 109 ns after a
release, with ``clk_nb`` stopped high through both resets or ``clk_wb``
stopped through ``rst_core_n``, now expect ``reg_err``, ``MODE`` unchanged and
no short phase. Eighteen new cases write ``MODE`` in ``rst_core_n``, at the
first edge after its release and at the second edge after an accepted write,
at six phase pairs of the sources each, and then write it just after the
window, where the write is accepted and the switch settles within 62.5 ns.

Each case of release 1.1 was seen to fail on a bad input. The mode-switch
simulation and the run ``modes`` were run on copies of the patch with one
change each, and the timed simulation on the release 1.0 netlist and on the
ECO layout of one such copy. The changes and the cases that failed are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Cases that failed
   * - ``MODE`` written in the ``clk_reg`` side's reset (the enable without
       ``rst_n``)
     - the 8 ``rst_reg_n`` cases, and the run ``modes``
   * - hold-off one edge shorter
     - the 16 write backs at the second edge, and the 8 with the old source
       stopping that are refused at the second edge
   * - hold-off one edge longer
     - the 8 write backs at the third edge and the 8 with the old source
       stopping, and the 3 timed writes at the third edge after an accepted
       write, at both corners
   * - writes refused from the assertion of ``rst_core_n`` at the pin
     - the 12 writes at the first and second edge of a reset
   * - core reset seen one ``clk_reg`` edge later
     - the 4 writes at the third edge of a reset
   * - no refusal while the core is seen in reset
     - every refusal in and after a reset, and the 16 retries
   * - hold-off only for a write that changes ``MODE``
     - the run ``modes``
   * - release 1.0 netlist in the timed simulation
     - 20 of 418 inside cases at the slow corner, the R20 writes and every
       write in a window, with both gates open and a low phase of 2.839 ns
   * - release 1.0 sources in ``reset_edge_tb``
     - 53 of 160: every write in the ``rst_reg_n`` window and every write
       held across its release, with ``MODE`` written at the third edge
       with no answer, and 13 held writes under both resets
   * - ``switch_back_tb`` with the resumed source run for 0 to 3.9 ns
       before the write back (``+inside_run_ns=0`` and ``=1``)
     - 3 of 36 inside cases in each run, ``clk_nb`` stopped high in
       ``func_n``, with phases down to 0.260 ns

At zero delay no switch settled later than 92.8 ns after its write, so a
hold-off one edge shorter fails only on the refusal that the cases expect.
That the third edge is needed rests on the worst figures of the table of
bounds, which no simulation reaches.

ECO targets
===========

The layout ECO builds the patched cones into the routed database of release
1.0 and leaves every other cell and wire of that database as it is. Its
targets are given in the following table. They were set from the first run
of ``make eco-layout`` on the release 1.0 database, before any sign-off run
of the ECO, and the configuration ``signoff/xbc_top_eco.toml`` holds them as
goals on the figures of its ``frozen`` check.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Figure
     - Target
     - First run
     - Reason
   * - Cells added
     - 40 at most
     - 30
     - The 18 cells of the changed cones, the new register ``mode_settling``
       among them, and 12 delay cells for hold at the new endpoints. The
       margin of 10 covers hold and antenna cells that a rerun of the router
       may need.
   * - Cells removed
     - 15 at most
     - 12
     - The 11 cells of the released cones and one delay cell that was left
       without a load.
   * - Released cells moved or resized
     - 0
     - 0
     - Released cells are locked while the new cells are placed, so the
       clock tree and the timing of release 1.0 stand.
   * - Nets rerouted
     - 100 at most
     - 69
     - New nets, nets whose pins changed, and the clock leaf of the new
       register. Each further hold cell splits a net and each antenna round
       reroutes its nets again, which the margin of 31 allows for.

The ECO script itself stops when a released cell has moved or changed its
size, or when a net outside the rerouted set has changed its wires.

The patch was revised after these targets were set. On the revised patch
the same script adds 32 cells (20 of the cones and 12 for hold), removes 13,
moves none and reroutes 73 nets. The sign-off run of the configuration on
that layout counts 32 cells added, 13 removed, none moved or resized and 77
nets rerouted, because it also counts the 4 nets that gave way to the new
cells, and every goal passes.
