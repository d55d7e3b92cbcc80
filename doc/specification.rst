.. ======================================================================
.. specification.rst
.. Kokanee-XBC design specification
.. ======================================================================

=====================================
Kokanee-XBC specification
=====================================

.. sectnum::

Design
======

Kokanee-XBC cancels cross-beam interference in four beams of a multibeam
gateway's return link. Each beam has a lane, which subtracts the leakage of
two neighbor beams from its own T/2-spaced samples with a decision-directed
LMS canceller, then derotates, slices and measures timing error. Up to 32
MF-TDMA carriers share a lane, each a context with its own taps, delay lines
and carrier state. The gateway chip carries three blocks, twelve beams in
all.

The block is built in IHP SG13G2 as two levels: the lane partition
``xbc_lane``, hardened once and placed four times, and the top level
``xbc_top``, which holds the beam alignment buffers, the neighbor-select
crossbar, the context table, the register port and the clock muxes.

A lane accepts one sample in every slot of 8 ``clk_core`` cycles and delivers
one cancelled sample in every slot, which is 18.75 MS/s per beam at
150 MHz, 16.64 MS/s at 133.12 MHz and 12 MS/s at 96 MHz. Ports and
registers are specified in the interface document.

The layout is timed at the 150 MHz grade of ``clk_wb`` (6.667 ns), which a
wideband channelizer at 8 x 18.75 MS/s needs. The same layout serves the
133.12 MHz plan, as the speed grades subsection of the timing budgets shows.

Clocks, modes and resets
========================

Clocks
------

The clocks are listed in the following table. Every clock pin sits at the SW
corner.

============ ======================== ========= =====================================
Clock        Source                   Period    Relation
============ ======================== ========= =====================================
``clk_wb``   wideband channelizer     6.667 ns  asynchronous to ``clk_nb``
``clk_nb``   narrowband channelizer   10.416 ns asynchronous
``clk_core`` glitch-free mux output   source's  generated from the selected source
``clk_reg``  register port            50 ns     asynchronous to all
``clk_scan`` test pad                 40 ns     shift only
============ ======================== ========= =====================================

Modes
-----

The modes are listed in the following table. ``test_mode`` is static.

============== ======== =========== ==================================
Mode           MODE[0]  test_mode   Clock of core and register domain
============== ======== =========== ==================================
``func_w``     0        0           ``clk_wb``, ``clk_reg``
``func_n``     1        0           ``clk_nb``, ``clk_reg``
``scan_shift`` any      1           ``clk_scan`` for both
============== ======== =========== ==================================

Inside a lane the clock on its ``clk`` pin is ``clk_core`` in the functional
modes and ``clk_scan`` in ``scan_shift``.

Clock mux
---------

The mux selects ``clk_wb`` or ``clk_nb`` by ``MODE[0]``, which lives in the
``clk_reg`` domain. Each source has a clock gate whose enable comes through a
two-stage synchronizer in that source's domain. The enables are cross-coupled,
so a source is gated on only after the other one has been seen gated off. The
two gated clocks are combined by an OR gate. Two test muxes behind it select
``clk_scan`` when ``test_mode`` is high, one for the core tree and one for
the output bank's branch, and a third selects it for the register domain.

Each source also toggles a flop in every cycle, and the other side watches it
through a synchronizer. A source whose toggle has not changed for 3 cycles of
the other side's clock is taken as stopped. The new side then forces the old
gate off, whether the old source stopped high or low, and gates its own source
on. The force holds until the new side has seen the old source's enable off,
so an old source that resumes later cannot reach ``clk_core``. A gate's latch
keeps its enable through each high phase, so a source that stops high at the
edge that drops its enable still has its gate open. The new side therefore
also watches the old enable of the cycle before, which the latch can still
hold, and ends its force only once both are off. At the planned
frequencies a running source toggles the watched flop at least once in every
2 cycles of the other side, so a running source is never taken as stopped.

Each side's force and the second stage of its enable synchronizer run on that
side's source alone. While that source is stopped they keep what they held
at its stop or from power-up, and ``rst_core_n`` does not reach them, so a
stopped side can hold a force on the other gate that no longer applies.
Each side therefore also keeps a claim flop, and only the side that claimed
last owns the forces. The other side's force then blocks nothing. A side
claims while it takes the other source as stopped, by setting its claim
against its synchronized view of the other side's claim, so the claim needs
no edge of the stopped source. A side whose gate is open but blocked by the
other side's force does not claim. That is the state of a source that
resumes after it was taken as stopped, since its stop detector can still
hold the stop from before. Such a side claims only once its enable has
fallen and its gate is closed. A claim therefore moves a block only behind
a closed gate or in front of a stopped source.

``rst_core_n`` resets each side's toggle and its watch of the other source
through a reset synchronizer on that side's own source, so they are released
on that clock. The claims have no reset. A side in its own reset clears its
claim while neither side's force is in use, where the owner moves no block,
so both claims are defined once both sources have run through a reset. A source that is stopped stays in reset and its toggle does not
change, so the other side takes it as stopped. A running source starts to
toggle 3 of its own cycles after the release. After its own release a side
therefore takes the other source as stopped no earlier than its sixth cycle,
so a source that is still leaving its reset synchronizer is never taken as
stopped.

The mux meets the following rules, shown in the mode-switch simulation:

* No ``clk_core`` high or low phase is shorter than half the ``clk_wb``
  period in force: 3.333 ns at 150 MHz and 3.756 ns at 133.12 MHz.
* ``clk_core`` runs from the new source within 6 ``clk_nb`` cycles (62.5 ns)
  of the ``clk_reg`` edge that writes ``MODE``, with the old source running,
  stopped high or stopped low. A stopped source is one that has not toggled
  for at least 100 ns before that edge; a source that stops later is seen as
  stopped within 6 cycles of the other side after its last edge.
* After ``rst_core_n`` is released, ``clk_core`` restarts on the selected
  source within 40 ns, with no short phase. If the other source is stopped
  with its gate still on (after both resets in ``func_n``), the restart waits
  until that stop is seen and takes at most 11 cycles of the selected source
  (83 ns on ``clk_wb``, 115 ns on ``clk_nb``).

These rules hold when a source that is taken as stopped stays stopped until
``clk_core`` runs from the other source, which is at most 62.5 ns after the
``MODE`` write and at most 115 ns after the release of ``rst_core_n`` in the
cases above. The force does not wait for the old source's level, so an old
source that resumes before then can give one short ``clk_core`` phase. A
source that the mux forces off as stopped does not resume within 32 ns before
or after the assertion of ``rst_core_n``, because the reset ends the force
while that source's gate can still hold its enable. A resume there can give
one short ``clk_core`` phase in the reset. A ``MODE`` write that leaves a
source that has resumed after it was taken as stopped waits until that source
has run for 100 ns, since until then the other side can still take it as
stopped. The rules also hold after both sources have stopped, in either order
and at either level. A switch to the source that has resumed then settles as
from a stopped source, and the other source's later resume does not reach
``clk_core``.

The mux has one known fault (design review finding R29). A source that stops
with its gate open keeps its enable set, and once the other side has taken it
as stopped, only that side's enable and force hold its gate off. A ``MODE``
write back to the stopped source drops that hold while its enable may still
be set. If the source then resumes within one phase of the last ``clk_core``
pulse from the other source, that phase is cut short. Software therefore
switches back to a source that was taken as stopped only after it has resumed
and run for at least 100 ns, which clears its enable through its own
synchronizer. The register port does not check this rule.

The two resets are either asserted together, overlapping by at least 200 ns,
or at least 200 ns apart. ``MODE`` resets when both resets have been seen
asserted in ``clk_reg``, and the view of ``rst_core_n`` there lasts up to
3 ``clk_reg`` cycles after its release. A ``rst_reg_n`` asserted shortly
before or after that release can therefore reset ``MODE`` while the core
runs, or while an enable is between its two synchronizer stages.

Until the selected side's enable has passed both synchronizer stages, the
other side cannot see it, and a ``MODE`` write then could open both gates.
The register port therefore refuses every ``MODE`` write that could meet that
state (``MODE`` write interlock subsection).

With both sources running the switch from W to N takes at most 2 ``clk_wb``
cycles to gate off plus 3 ``clk_nb`` cycles to gate on, about 46 ns, and
from N to W 2 ``clk_nb`` plus 3 ``clk_wb`` cycles, about 43 ns.

Resets
------

There are two reset inputs. Both are asserted asynchronously. The effect of
each is given in the following table.

================= ================================================================
Reset             Effect
================= ================================================================
``rst_core_n``    Clears the first stage of both mux enable synchronizers, so
                  ``clk_core`` stops at a falling edge of its source and never
                  gives a short pulse. The reset also ends the force on a
                  stopped source. A source stopped high with its gate on
                  then holds ``clk_core`` high until the other side takes it
                  as stopped again after the release. A source that the mux
                  forces off as stopped does not resume within 32 ns before
                  or after the assertion (clock mux subsection). Resets the
                  mux's toggles and stop detectors through a reset
                  synchronizer on each source, and clears each side's claim
                  there while no force is in use.
                  Resets the core datapath, the lanes, the core registers
                  and both halves of the register crossing. On release
                  ``clk_core`` restarts on the source that ``MODE``
                  selects, and the core's reset is released 2 ``clk_core``
                  cycles later through a synchronizer. The context table
                  keeps its contents.
``rst_reg_n``     Resets the ``clk_reg`` side of the register port and, through a
                  synchronizer in ``clk_core``, the core half of the crossing.
                  Both assertion and release are synchronized in every domain
                  that it resets, because those flops drive the context table's
                  write enable and ``MODE``'s write enable, which it does not
                  reset. ``MODE``'s write enable also requires the synchronized
                  ``rst_reg_n`` inactive, so the cleared transfer flops cannot
                  write ``MODE``. The request flag of the crossing keeps its
                  value (register crossing subsection).
both together     Also reset ``MODE`` to 0 (``func_w``), when both have been
                  seen asserted in ``clk_reg``.
================= ================================================================

Neither reset alone moves ``clk_core`` when the two follow the rule of the
clock mux subsection. ``rst_reg_n`` alone leaves the lanes, their outputs and
``clk_core`` as they were. In ``scan_shift`` ``test_mode`` holds every
synchronized reset inactive.

The minimum length of each reset is 200 ns and at least 4 ``clk_reg``
cycles. For ``rst_core_n`` it covers the register side's 3-cycle view of the
reset and at least 2 cycles of either source at the mux. For ``rst_reg_n`` it
covers the 2-stage synchronizer in ``clk_reg`` and, with ``clk_core``
running, at least 19 ``clk_core`` cycles for the core half's synchronizer.
If ``clk_core`` is stopped for the whole of a ``rst_reg_n`` pulse the core
half keeps its state. An access that was still open there is then served
when ``clk_core`` restarts, and until its answer has been seen the register
side answers crossing accesses with ``reg_err``.

A register access can start in the first ``clk_reg`` cycle after
``rst_reg_n`` is released (2 cycles after the pin, through the synchronizer).
A beam sample is accepted from the first ``clk_core`` cycle after the core's
synchronized release.

``MODE`` write interlock
------------------------

The ``clk_reg`` half of the register port takes a ``MODE`` write only when
the clock mux can start the switch from a settled state. The mux has settled
when the enable of the source that ``MODE`` selects has passed both stages of
its synchronizer, so its gate is open, and the other source's gate is closed
or forced off as a stopped source. From then on ``clk_core`` runs from the
selected source whenever that source runs, and a ``MODE`` write starts a
switch from a defined state, unless it selects a source that is forced off
(design review finding R29, clock mux subsection).

A ``MODE`` write is accepted when all of the following hold at its request
edge, the ``clk_reg`` edge that samples the request:

* The ``clk_reg`` side is out of its own reset, as seen through its
  synchronizer. In that reset the port takes and answers no transfer.
* The core is seen out of reset, through the synchronizer in ``clk_reg`` that
  also refuses core register accesses during the core reset.
* No ``MODE`` write was accepted at the second edge before. The edge right
  after an accepted write belongs to its handshake.

An accepted write changes ``MODE`` at its request edge and ends with
``reg_ack`` in its second cycle. A refused write ends with ``reg_err`` in its
second cycle and changes neither ``MODE`` nor ``clk_core``. Every accepted
write starts the hold-off, also one that writes the value that ``MODE``
already holds and so starts no switch. A refused write starts none, and
``rst_reg_n`` clears it. ``MODE`` reads are never refused. The answer to a
``MODE`` write at each request edge is given in the interface document.

The interlock does not watch the mux. Its conditions cover the settling as
follows:

* The core's reset synchronizer releases only after 2 ``clk_core`` rising
  edges, and after a core reset those edges can come only through the
  selected gate. The other source's enable was cleared during the reset, or
  that source is stopped and forced off. The core seen out of reset therefore
  implies that the mux has settled after the release, with no bound to trust.
  Writes stay refused for 2 ``clk_core`` edges and 2 to 3 ``clk_reg`` edges
  after the mux has settled.
* After an accepted write the next request edge that is accepted is the
  third, 150 ns later, which covers the 3 ``clk_reg`` cycles of every row of
  the table of settling times below.
* A write that switches to a stopped source never lets the mux settle, and
  writes are accepted again from the third edge after it. The new side's
  force holds the stopped gate off, so software can switch back to the source
  that runs.

The settling time after each event is given in the following table, from
the request edge of the ``MODE`` write or from the release of ``rst_core_n``
at the pin, to the first ``clk_core`` pulse from the new or restarted
source. Each cell gives the figure at 150 MHz and, in parentheses, at
133.12 MHz, with ``clk_nb`` at 10.416 ns and ``clk_reg`` at 50 ns in both.
The simulated figure is the longest of the mode-switch simulation, at zero
delay. The worst figure at the exception bounds adds the wires at the
bounds of their constraint exceptions and one cycle for each synchronizer
whose first stage goes metastable. The wire bounds are one ``clk_wb``
period for the reset wire (X7), the enable and toggle wires (X9) and the
``MODE`` wire into the ``clk_wb`` synchronizer (X8), and 10.416 ns for the
``MODE`` wire into the ``clk_nb`` synchronizer. At 133.12 MHz that column
takes the bounds of that plan, one period of 7.512 ns, which are looser
than the present constraints. The worst figure at the checked bounds adds
the same cycles with the wires at the tighter bounds that
``make mux-wires`` checks on the routed top, given with the routed wires
below. The count of ``clk_reg`` cycles covers every figure of its row.

.. list-table::
   :header-rows: 1
   :widths: 25 9 13 14 13 17 9

   * - Event
     - To
     - Simulated, ns
     - Worst at exception bounds, ns
     - Worst at checked bounds, ns
     - Limit
     - ``clk_reg`` cycles
   * - ``MODE`` write, old source running or stopped for 100 ns
     - ``func_w``
     - 38.6 (41.5)
     - 75.0 (79.2)
     - 62.4 (65.8)
     - 62.5 ns, met at 150 MHz only
     - 2
   * -
     - ``func_n``
     - 42.6 (45.3)
     - 75.0 (79.2)
     - 66.2 (68.7)
     - 62.5 ns, exceeded
     - 2
   * - ``MODE`` write, old source stopping inside the switch
     - ``func_w``
     - 66.1 (74.4)
     - 115.0 (124.3)
     - 102.4 (110.9)
     - 150 ns hold-off, met
     - 3
   * -
     - ``func_n``
     - 92.8 (92.8)
     - 137.5 (141.7)
     - 128.7 (131.2)
     - 150 ns hold-off, met
     - 3
   * - Release of ``rst_core_n``, other source running
     - ``func_w``
     - 20.0 (22.5)
     - 33.3 (37.6)
     - 32.7 (36.0)
     - 40 ns, met
     - 1
   * -
     - ``func_n``
     - 31.2 (31.2)
     - 48.3 (49.2)
     - 47.7 (47.7)
     - 40 ns, exceeded
     - 1
   * - Release of ``rst_core_n``, other source stopped with its gate on
     - ``func_w``
     - 72.3 (82.1)
     - 86.7 (97.7)
     - 86.0 (96.1)
     - 11 cycles, 73.3 ns (82.6 ns), exceeded
     - 2
   * -
     - ``func_n``
     - 114.3 (114.3)
     - 131.7 (132.5)
     - 131.0 (131.0)
     - 11 cycles, 114.6 ns, exceeded
     - 3

Each synchronizer counts 3 cycles of its own clock from the arrival of its
input in the worst figures: up to one cycle until the first stage samples
it, one for the metastable first stage and one for the second stage. At
zero delay it counts up to 2. The worst figures are composed as given in
the following table, where a switch runs from the old source (o) to the new
source (n) and a release restarts the selected source (s).

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Event
     - Wires
     - Cycles
   * - ``MODE`` write, old source running
     - X8 into the old side, X9 from the old enable into the new side
     - 3 o for the old enable to fall, 3 n for the new enable to rise, 1 n
       to the first pulse
   * - ``MODE`` write, old source stopping inside the switch
     - X8 into the old side, X9 from the old toggle into the new side
     - 3 o to the old source's last edge, 3 n for the toggle synchronizer,
       4 n to see the toggle still, 2 n for the new enable, 1 n to the first
       pulse
   * - Release of ``rst_core_n``, other source running
     - X7
     - 3 s for the enable synchronizer, 1 s to the first pulse
   * - Release of ``rst_core_n``, other source stopped with its gate on
     - X7
     - 3 s for the source's reset synchronizer, 6 s for the quiet count from
       -3 to 3, 2 s for the new enable, 1 s to the first pulse

The new enable has passed its synchronizer, and the mux has settled, one
cycle of the new source before the first pulse. An old source that stops
before its gate is off has its last edge at most 2 of its own cycles after
the write at zero delay, or 3 cycles and the ``MODE`` wire in the worst
case, where it stops high at the edge that drops its enable. The new side
takes it as stopped 6 of its own cycles after that edge at zero delay, so
the second row settles within 2 old plus 9 new cycles there. After a
release the core leaves reset 2 ``clk_core`` cycles after the restart, at
most 93.3 ns (``func_w``) and 142.1 ns (``func_n``) after the release at
150 MHz with the wires at their exception bounds (105.2 ns and 142.9 ns at
133.12 MHz).

The routed wires of the top of ``577a9d9`` at the slow corner and their
checked bounds are given in the following table. Each figure is the data
arrival from the launching register or pin, with clock latency left out
as in the exceptions, plus the setup or recovery time of the first
synchronizer stage. The wires are timed in ``func_w`` with the settled
enables of X3 lifted, so that the enable wires are timed too. Every wire
is within its checked bound.

========================================================= ==== ========= ====== =======
Wire                                                      Id   Exception Routed Checked
========================================================= ==== ========= ====== =======
``rst_core_n`` to the mux's reset pins                    X7   6.667 ns  5.88   6.0 ns
``MODE`` into the ``clk_wb`` enable synchronizer          X8   6.667 ns  2.67   3.0 ns
``MODE`` into the ``clk_nb`` enable synchronizer          X8   10.416 ns 2.76   3.0 ns
``clk_wb`` enable into the ``clk_nb`` enable synchronizer X9   6.667 ns  1.00   1.5 ns
``clk_nb`` enable into the ``clk_wb`` enable synchronizer X9   6.667 ns  0.91   1.5 ns
``clk_wb`` toggle into the ``clk_nb`` stop detector       X9   6.667 ns  0.82   1.5 ns
``clk_nb`` toggle into the ``clk_wb`` stop detector       X9   6.667 ns  0.56   1.5 ns
Each enable into the other side's override synchronizer   X9   6.667 ns  0.75   1.5 ns
Each held enable into the other override synchronizer     X9   6.667 ns  0.50   1.5 ns
Each claim into the other side's claim synchronizer       X9   6.667 ns  0.63   1.5 ns
========================================================= ==== ========= ====== =======

Clock latency, which the worst figures leave out like the exceptions, puts
the ``MODE`` register 1.4 ns after the ``clk_reg`` pin and the mux output
1.1 ns after the source clock at the synchronizers, at the slow corner. The
metastable cycle that each synchronizer counts is larger than that. A first
stage that resolves to the old value only moves the capture to the next
edge, which the cycle of waiting already allows for.

With the wires at their exception bounds the worst figures of the first,
third and fourth rows exceed the limits of the mux rules in the clock mux
subsection (62.5 ns, 40 ns and 11 cycles) at both grades. With the checked
bounds the switch to ``func_w`` meets 62.5 ns at 150 MHz, 0.1 ns inside
it. The other figures stay above their limits, and most would at any wire
delay, because their cycles alone exceed the limit: 3 ``clk_wb`` plus 4
``clk_nb`` cycles for a switch to ``func_n`` at 133.12 MHz (64.2 ns), 4
``clk_nb`` cycles for a restart in ``func_n`` (41.7 ns) and 12 cycles of
the selected source for a restart behind a stopped source. A switch to
``func_n`` at 150 MHz would need its ``MODE`` and enable wires within
0.84 ns together, against 3.62 ns routed, and a switch to ``func_w`` at
133.12 MHz within 1.20 ns, against 3.78 ns routed. Those rules are shown at
zero delay in the mode-switch simulation and with the routed layout's
delays in the timed simulation, and the figures above stay listed as their
worst case with every wire at its bound. The interlock relies only on the
counts of ``clk_reg`` cycles. The ``clk_reg`` period must therefore be at
least 44 ns, because below 43.8 ns the 3 cycles of the hold-off would not
cover the 131.3 ns to the new enable of the second row at 133.12 MHz with
the wires at their exception bounds. In ``scan_shift`` the port runs on
``clk_scan`` (40 ns), where ``clk_core`` is ``clk_scan`` and the mux output is
not used.

The port sees ``rst_core_n`` only through its two-stage synchronizer in
``clk_reg``, so a ``MODE`` write whose request edge is the first or second
``clk_reg`` edge after the assertion at the pin is accepted, and one at the
third edge may be. The assertion is asynchronous to ``clk_reg``. Taken
straight into the decision, an assertion close to an edge could leave
``reg_ack``, ``reg_err`` and ``MODE``'s write enable at different values.
Such a write ends with ``reg_ack`` and does no harm to ``clk_core``. The reset
holds the first stage of both enable synchronizers clear, so no gate opens,
and ``clk_core`` restarts at the release on the source that the write
selected. Under both resets ``MODE`` then returns to 0.

``rst_reg_n`` is synchronized on its assertion as well, and it clears the
port's answer flops as it leaves the synchronizer. A request first sampled at
the first ``clk_reg`` edge after the assertion at the pin is served as usual.
One first sampled at the second edge, with the port idle at the first, is
taken but its answer is cleared, so a ``MODE`` write there changes ``MODE``
and ``clk_core`` with neither ``reg_ack`` nor ``reg_err`` (design review
finding R28). A crossing access taken there is served at most once. From
the third edge until the synchronized release no request is taken or
answered, and ``MODE`` changes only by the reset of both. Each of these
counts moves one edge later when the synchronizer's first stage resolves to
the old value (design review finding R31). The master therefore
holds ``reg_req`` low while ``rst_reg_n`` is asserted.

Mode-switch procedure
---------------------

Software switches modes as follows:

#. Stop beam traffic and wait until every lane has delivered its last output,
   at most 106 ``clk_core`` cycles after the last sample at the pins (output
   path subsection), which is 0.71 us at 150 MHz, 0.80 us at 133.12 MHz and
   1.11 us at 96 MHz.
#. Write ``MODE``. The write is acknowledged from the ``clk_reg`` domain. A
   write that ends with ``reg_err`` has changed nothing and is written again.
#. Wait 1 us, then resume traffic on the new source's timing.

Samples arriving during the switch are dropped or processed, the order is
free. No context state is lost.

Top level
=========

Slot counter and alignment
--------------------------

A 3-bit slot counter runs from the core's reset release. Each beam's inputs
are loaded into a capture register beside the pins at the end of every
``clk_core`` cycle, and a sample arrives in the slot in which that register
holds it. A sample valid at the pins in slot phase 7 therefore arrives in the
next slot, and slot t takes the samples at the pins from phase 7 of slot t-1
to phase 6 of slot t. A sample on beam B that arrives in slot t is pushed into
the beam's alignment buffer at the start of slot t+1. At every slot start
every buffer advances by one entry, which is invalid when no sample arrived in
the previous slot, so a missing sample or a silent beam never holds back
another beam. A second sample that arrives in one slot is an overrun: the
first is kept, and the second is dropped and counted. ``OVERRUN_COUNT[B]`` is
loaded at the end of the second cycle after the one in which the second
sample is valid at the pins.

Each buffer holds 8 entries, and the entry pushed at slot k leaves at slot
k + ``ALIGN_DELAY[B]``. All entries are invalid after the core reset.

Crossbar
--------

The crossbar is distributed, one slice under each lane, and is fed by a beam
bus that is multiplexed over the slot. In slot phase p from 0 to 5 a source
mux at the west end puts beam p's buffer head on the bus as one 29-bit word
(valid, beam index, context, data). In phases 6 and 7 the word is invalid and
carries index 6 or 7. Each slice registers the bus twice, in stage A and
stage B, and stage B drives the next slice, so the bus is delayed by 2 cycles
per lane, as the lanes' slots are. The last slice has no stage B.

Slice L captures three words from its stage A: the one of its own beam L and
those of the two beams in ``LANE_SELECT[L]``. A word is captured whether it is
valid or not, so no capture outlives its slot, and a selection of 6 or 7
captures only invalid words. At its port load the slice builds the lane's
sample from the captures:

* With the own capture invalid, the lane gets no sample in that slot.
* A neighbor whose selection is 6 or 7, or whose capture is invalid, is zero.
* A valid neighbor with another context than the own capture is zero and is
  counted in ``MISMATCH_COUNT[L]``.

The lane receives the sample, both neighbors and the context table word
together, with ``in_slot``. A context clear for lane L is presented at the same
port load.

The cycles of one slot's samples are given in the following table, counted
from the first cycle of the slot in which the alignment buffers show them.
Cycle n falls in slot phase n modulo 8. A register loaded "at n" loads at the
end of cycle n.

=================================== ============ ====== ====== ====== ======
Event                               Cycle        Lane 0 Lane 1 Lane 2 Lane 3
=================================== ============ ====== ====== ====== ======
beam b word at the source mux       b            0..5   0..5   0..5   0..5
beam b word in stage A of slice L   b + 2L + 1   1..6   3..8   5..10  7..12
own capture holds the slot's word   3L+2..3L+9   2..9   5..12  8..15  11..18
neighbor captures complete          2L+7..2L+9   7..9   9..11  11..13 13..15
table address loaded                at 2L + 5    5      7      9      11
table lookup, macro cycle           2L + 6       6      8      10     12
table read data loaded              at 2L + 7    7      9      11     13
port load                           at 2L + 8    8      10     12     14
``in_slot`` at the lane             2L + 9       9      11     13     15
``MISMATCH_COUNT[L]`` loaded        at 2L + 9    9      11     13     15
``DROP_COUNT[L]`` loaded            at 2L + 12   12     14     16     18
=================================== ============ ====== ====== ====== ======

Context table
-------------

The table is the single-port 256x32 macro. Its macro cycles alternate
between lookups in the even slot phases and register accesses in the odd
ones, so an access waits at most one cycle for its turn. Lane L looks up word
``32L + C`` of its sample's context ``C`` in phase 2L + 6 modulo 8, which is
phase 6, 0, 2 and 4 for lanes 0 to 3. The address is loaded at the end of the
phase before from the own capture of slice L, which holds the slot's own word
from cycle 3L + 2 to 3L + 9 and so covers cycle 2L + 5 for every lane. The
table therefore takes 6 wires (valid and context) from each slice. Read data
is registered in flops at the macro pins and loaded into ``in_param`` at the
port load. A lookup and a register write of one word in one cycle cannot
occur, and one register write changes every field of a context at once.

The flops at the macro's select, write and read pins take the core reset only
at a clock edge, and the address and data flops have no reset. The last edge
of a stopping ``clk_core`` therefore performs a complete access or none, and
the table keeps its contents across both resets. A table write that is under
way when ``rst_core_n`` is asserted may still complete, at the last edge
before ``clk_core`` stops or at the first edge after it restarts, even when
its transfer ends with ``reg_err``.

Output path
-----------

A lane raises ``out_valid`` for exactly one cycle per output and holds
``out_ctx`` and ``out_data`` until its next output. The four outputs reach the
east edge on one chain with one register stage in each slice, whose 40-bit
word holds valid, lane index, context and data. Slice L inserts its
lane's word in the cycle of that lane's ``out_valid`` and otherwise passes the
word from the west. The output bank at the east end loads
``m_beamL_tvalid``, ``_tdata`` and ``_tid`` from a chain word with lane index
L, with ``m_beamL_tvalid`` high for one cycle.

No two lanes insert into one cycle of the chain. Lane L's ``out_valid`` falls
in slot phase q_L = 2L + 1, 24 cycles after its ``in_slot``. Its word reaches
slice L' in phase q_L + (L' - L) = L + L' + 1, which equals 2L' + 1 modulo 8
only for L' = L. An assertion in each slice checks that an insert never meets a valid
word from the west.

The output of a sample (step 6 of the sample processing) leaves in the cycles
of the following table, counted as in the crossbar's table. A sample that
arrives on beam B in slot t is shown by the alignment buffers in slot
t + 1 + ``ALIGN_DELAY[B]``.

=================================== ============ ====== ====== ====== ======
Event                               Cycle        Lane 0 Lane 1 Lane 2 Lane 3
=================================== ============ ====== ====== ====== ======
``out_valid`` at the lane           2L + 33      33     35     37     39
word in slice 3's chain stage       L + 37       37     38     39     40
``m_beamL_tvalid``                  L + 38       38     39     40     41
=================================== ============ ====== ====== ====== ======

Counted from the pins, a sample on beam L that is valid in slot phase x of
the slot in which it arrives leaves as ``m_beamL_tvalid`` 8(1 + D) - x + L + 38
cycles later, with D its ``ALIGN_DELAY`` and x = -1 for a sample in phase 7
of the slot before. The longest is 106 cycles, for D = 7 on lane 3.

Register crossing
-----------------

Every register except ``ID`` and ``MODE`` lives in ``clk_core`` and is reached
through one crossing. The ``clk_reg`` half holds the address, write flag and
write data in flops that no reset clears, and toggles a request flag. The
``clk_core`` half serves a request whenever its synchronized request flag
differs from its acknowledge flag, performs the access in a register slot, and
then copies the request flag into the acknowledge flag, with the read data
held beside it. The ``clk_reg`` half sees the acknowledge through a
synchronizer and ends the transfer.

A transfer that has no answer by the time-out of the interface document's
handshake subsection ends with ``reg_err``. The ``clk_reg`` half keeps the
payload and answers every later crossing access with ``reg_err`` until the
flags agree again, which discards the late answer.

Only a transfer and the core reset change the request flag. ``rst_reg_n``
leaves it as it is, so the reset makes no flag change that the core half
could take for a request, whichever of the two synchronizers in ``clk_core``
resolves first. The core half enters its register reset after the
``clk_reg`` half has dropped any open transfer. In the first cycle of that
reset it returns to idle and takes the request flag, as its synchronizer
shows it then, for answered, and it serves nothing while the reset lasts. An
access that was open is therefore served at most once, and a request that
reaches the core half later is served after the release. Both halves then
agree, and the next transfer starts from idle.

Lane
====

Fixed-point notation
--------------------

All arithmetic is exact two's complement until a rounding or saturation is
named. ``rnd(x, k)`` is ``(x + 2^(k-1)) >>> k`` for k of 1 or more, an
arithmetic shift that rounds half up, and ``rnd(x, 0) = x``. ``sat_n(x)``
clamps x to the range of an n-bit signed number. ``x >>> k`` alone truncates
toward minus infinity. Complex values have real part I and imaginary part Q.

The formats are listed in the following table, with the least significant bit
as a power of two.

========================= ====== ====== ==========================================
Quantity                  Bits   LSB    Note
========================= ====== ====== ==========================================
own and neighbor sample   10     2^-9   input, range [-1, 1)
tap                       14     2^-12  range [-2, 2)
filter product and sum    exact  2^-21  8 taps per neighbor
cancelled sample y        12     2^-9   ``sat12(rnd(., 12))``
cosine and sine C, S      12     2^-11  table of 256, from the generated package
derotated sample z        12     2^-9   soft output
decision d                10     2^-9   amplitude 0.5 (256)
slicer error e            13     2^-9   zero on non-symbol samples
back-rotated error b      14     2^-9   ``sat14(rnd(., 11))``
gradient g                exact  2^-18
tap step                  exact  2^-12  ``rnd(g, 6 + mu_shift)``
carrier phase theta       16     1/2^16 of a turn, unsigned, wraps
carrier frequency f       16     1/2^16 of a turn per sample, signed, wraps
phase error p             exact  2^-18
timing error T            8      2^-8   ``sat8(rnd(., 10))``
========================= ====== ====== ==========================================

Context state
-------------

Each context C of a lane has the state in the following table. The taps and
delay lines are kept in the macros, the rest in flops.

========================= =============================================================
State                     Content
========================= =============================================================
taps ``W0[k]``, ``W1[k]`` 8 complex taps per neighbor, k = 0..7
neighbor history          the last 7 samples of each neighbor
own history               the last 3 own samples
fill count n              samples since the clear, saturating at 7
symbol phase s            toggles with every sample, 0 after the clear
phase theta, frequency f  carrier state
timing history z1, z2     the last two soft outputs
========================= =============================================================

A clear of context C sets the taps, the neighbor and own history, n, s, theta,
z1 and z2 to zero and f to ``freq_init``. Updates still in flight from samples
before the clear are discarded. The lane's reset clears every context with
``freq_init`` of zero. A cleared context starts from exactly this state, never
from the macros' old contents.

Sample processing
-----------------

A sample of context C in slot s with own value x, neighbors u0 and u1 and
parameters ``mu_shift``, ``kp_shift``, ``ki_shift``, ``psk8`` and ``freeze``
is processed in the following steps. A sample of a disabled context is
dropped with ``sts_drop`` and changes nothing.

#. Carrier lookup. ``theta' = theta``, then ``theta = theta + f``.
#. Neighbor vectors. ``v_e[0] = u_e`` and ``v_e[k]`` for k = 1..7 is the
   neighbor sample k samples earlier, or zero when k > n.
#. Filter. ``p_e = sum over k of Wf_e[k] * v_e[k]`` for each neighbor e, with
   the taps ``Wf`` defined by the update rule below.
#. Cancel. With ``x3`` the own sample 3 samples earlier (zero when n < 3),
   ``y = sat12(rnd(x3 * 2^12 - p_0 - p_1, 12))`` per component.
#. Derotate. ``(C, S)`` is the table entry at ``theta'[15:8]``.
   ``zI = sat12(rnd(yI*C + yQ*S, 11))`` and ``zQ = sat12(rnd(yQ*C - yI*S, 11))``.
#. Output. With n of 3 or more the lane outputs ``(zI, zQ)`` and the timing
   error, which is zero unless the sample is a symbol. The sample is a symbol
   when n is 3 or more and s is 1, both taken before this sample.
#. Slice. For QPSK ``dI = 181`` when ``zI >= 0``, else ``-181``, and ``dQ``
   alike. For 8PSK, with ``a = |zI|`` and ``b = |zQ|``: when ``128*b < 53*a``,
   ``d = (+-256, 0)`` by the sign of zI; else when ``128*a < 53*b``,
   ``d = (0, +-256)`` by the sign of zQ; else ``d = (+-181, +-181)`` by both
   signs. Zero counts as positive.
#. Error. ``e = z - d`` on a symbol, else zero.
#. Carrier correction, on a symbol only. ``p = zQ*dI - zI*dQ``.
   ``theta = theta + (p >>> kp_shift)`` and ``f = f + (p >>> ki_shift)``,
   modulo 2^16.
#. Timing error, on a symbol only. ``g = (zI - z2I)*z1I + (zQ - z2Q)*z1Q`` and
   ``T = sat8(rnd(g, 10))``.
#. Timing history. On every output, ``z2 = z1`` and ``z1 = z``.
#. Back-rotation. ``bI = sat14(rnd(eI*C - eQ*S, 11))`` and
   ``bQ = sat14(rnd(eI*S + eQ*C, 11))``.
#. Tap update. For each neighbor e and tap k, ``gI = bI*vI + bQ*vQ`` and
   ``gQ = bQ*vI - bI*vQ`` with ``v = v_e[k]``, and the step is
   ``rnd(g, 6 + mu_shift)`` per component, or zero when ``freeze`` is set or
   the sample is not a symbol. The write-back is
   ``W_e[k] = sat14(Wn_e[k] + step)``.
#. History. The neighbor and own histories take u0, u1 and x,
   ``n = min(n + 1, 7)`` and ``s = 1 - s``.

Update visibility
-----------------

The decision loop is pipelined over several slots. Its visibility rules, in
slots of the lane, are exact and are part of the function:

* ``Wf`` for a sample in slot s is the value written back by the latest sample
  of the context in slot s-3 or earlier since its clear, else zero.
* ``Wn`` is the value written back by the latest sample of the context in any
  earlier slot since its clear, else zero. Every sample writes back all 16
  taps, with a zero step where no update applies.
* The carrier correction of a sample in slot s is seen by samples of the
  context in slot s+2 and later. The phase advance in step 1 and the histories
  are seen by the next sample.

So one carrier that fills a lane filters with taps that miss the last two
updates, and adapts three samples later. Each write-back adds to the newest
tap value, never to the value that the filter read, so no update is lost.

Decision-loop schedule
----------------------

The loop runs from a sample's first tap read to the write-back of its first
updated tap. The planned schedule is given in the following table, in
``clk_core`` cycles.

============================================== ====== ==========
Step                                           Cycles Cumulative
============================================== ====== ==========
Tap and delay-line read, registered at pins    1      1
Complex multiply, two stages                   2      3
Accumulate 8 taps, the last product at 10      8      11
Combine own sample with both estimates         1      12
Derotate, phase looked up in the tap cycles    2      14
Slice and error                                1      15
Rotate error back to the input frame           2      17
Step scaling and error times conjugate sample  2      19
Add to the newest tap value                    1      20
Write-back registered into port B              1      21
============================================== ====== ==========

A write-back of tap k at cycle L + k meets the visibility rule for every L
from 17 to 23, which the specification's limit of 24 includes. L may never be
16 or 24, where a read and a write-back of one address would meet, so closure
has 2 cycles of room. Sample n's write-back of tap k falls after sample n+2 has
read it at cycle 16 + k and before sample n+3 reads it at 24 + k. Each engine
therefore forwards the two in-flight write-backs of each tap, tagged with
context and epoch, to form ``Wn``.

The neighbor samples that the update needs are carried in a pipeline beside
the engine, because a later sample of the context can overwrite the oldest
delay-line word before the update runs. Tap 0 takes the newest neighbor sample
from the input register. The sample is written through port B in its own
slot, into the word that the previous sample read as its tap 7, never in the
cycle of a read of that word.

Tap engines
-----------

Each tap engine handles one neighbor's 8 taps, one complex tap per cycle, so
16 taps take 8 cycles with two engines. The parameter ``TAP_ENGINES`` has the
range 1 to 3 with cycles per sample of 16 divided by the count, rounded up.
The RTL implements 2, which meets the throughput. It rejects 1 at elaboration
because 16 cycles per sample miss the throughput target, and 3 because it
would need 32 tap accesses in 6 cycles from two two-port macros, which give
24.

Carrier state
-------------

Phase and frequency are read, advanced and written back in one cycle at the
lookup, and the loop's corrections are added when the error is ready, in a
later cycle. Both paths use the same adders, so a lookup and a correction of
one context in one cycle both take effect.

Memories
========

The block has 17 SRAM macros, listed in the following table.

==================== ====================================== ===== ================ ==========
Use                  Macro                                  Count Size (um)        Ports
==================== ====================================== ===== ================ ==========
taps, one per engine ``RM_IHPSG13_2P_256x32_c2_bm_bist``    8     702.83 x 136.97  A read,
                                                                                   B write
delay lines          ``RM_IHPSG13_2P_256x32_c2_bm_bist``    8     702.83 x 136.97  A read,
                                                                                   B write
context table        ``RM_IHPSG13_1P_256x32_c2_bm_bist``    1     416.64 x 118.78  one
==================== ====================================== ===== ================ ==========

The word layouts are given in the following table, with m the number of
samples of the context since its clear, modulo 8. Unused bits are written as
zero.

=============== ======================== =========================================
Macro           Address                  Word
=============== ======================== =========================================
tap e           ``{C, k}``               [13:0] tap I, [27:14] tap Q
delay line e    ``{C, m}``               [9:0] neighbor I, [19:10] neighbor Q,
                                         [29:20] own I (e = 0) or own Q (e = 1)
context table   word address             as in the interface document
=============== ======================== =========================================

Every pin of these macros is on one long edge, on Metal2. Their slow-corner
clock-to-output is about 5.3 ns, which leaves about 0.9 ns of a 6.667 ns
cycle after uncertainty and OCV, so read data is registered in flops at the
pins and the macro clock is balanced to those flops. ``A_DLY`` and ``B_DLY``
are tied high and the BIST pins inactive. Every macro sits behind a wrapper,
which holds an assertion that no address is read and written in one cycle.

Size
====

The plan started from 18,000 cells per lane and 12,000 at the top. The
storage that the lane needs comes to about 6,800 flops: 2,560 for carrier
state and timing history, about 1,100 for tap values carried from read to
update, 840 for forwarded write-backs, 640 for delay-line samples carried to
the update and about 1,700 of pipeline and port registers. The first
synthesis, with ``TAP_ENGINES`` at 2, gave the figures in the following table
at the slow corner, before scan and layout.

============ ======== ======= ======================== ==================
Level        Cells    Flops   Cell area (um2)          Macros
============ ======== ======= ======================== ==================
lane         31,721   7,121   586,700                  4
top          11,844   3,484   245,600                  1
block        138,728  31,968  2,592,400                17
============ ======== ======= ======================== ==================

The lane is 1.76 times the original estimate, because its storage and its 24
real multipliers were underestimated. ``TAP_ENGINES`` of 2 is the only value
that meets the throughput, so the planned size is corrected to 32,000 cells
per lane and 12,000 at the top, 140,000 in all. The tap engines take 17,000
cells of a lane, the carrier loop, shared rotator and timing history 10,800,
and the slicer, context state, combiner and ports the rest. At the top each
alignment buffer takes about 1,070 cells and each crossbar slice with its
output stage about 740 to 790 after the buses were multiplexed over the slot.

Floorplan
=========

The outline is a 2:1 rectangle with the four lanes in a row over a full-width
top strip along the south edge. Lane 0 is at the west and lane 3 at the east.
The channels between lanes are plain and at most 30 um wide. The outline
follows from 52% starting utilization in each lane and 54% in the strip,
counting cells and macros over the core. Synthesized at 6.667 ns, the
lane starts at 52.2%, since at 52.0% its die exceeded the 1.92 mm2 goal
by 0.15%. The strip is sized from its area and
is never lower than the context table with three rows below it and one
above.

The strip follows the data flow from west to east. The clock muxes and reset
synchronizers sit at the SW corner beside the clock pins and the alignment
buffers at the west end beside the beam input pins. The register block sits
at the middle of the strip above the register port pins, so the 128 wires of
``CTX_ENABLE`` run half the strip each way. The beam bus runs east through
the crossbar slices, each under its own lane, and the output chain runs east
to the output bank beside the output pins. The context table sits at the east
end under lane 3, with its pins facing south, and leaves 190 um for the
output bank at the east edge, so only the output chain crosses it. The two
lowest rows run on under the table, one row clear of its pin edge, and hold
its read registers. Behind a full keep-out the middle read pins lay 200 um
from the nearest row, and their nets reached the pins' 64 fF limit. Every lane
pin but ``clk`` therefore lies in the west 38% of the lane's south edge. Beam
input and output pins lie within the strip's height on Metal3 and Metal5. Top
signals are not routed over the lanes.

The strip's first design carried a six-beam bus of 156 bits and the lanes'
own output buses east over a table in the west half. At 54% it overflowed
global routing, with up to 601 wires on 312 free tracks in one column, as
recorded in the strip demand record of the runs. The slot-multiplexed buses
cut the long wires to 69, which made the present strip possible.

The outline is given in the following table, from the layout of commit
``a33b723``. The strip takes the row count nearest its 54% utilization and
is never lower than its floor, the context table with three rows below and
one above. At this layout the two coincide.

============ ==================== ============ ===================
Level        Outline (um)         Area (mm2)   Start utilization
============ ==================== ============ ===================
lane         1010.40 x 1893.78    1.913        51.95%
top          4132.80 x 2067.66    8.545        54.0% (strip)
strip        4102.08 x 136.08     0.558
channel      20.16 wide
============ ==================== ============ ===================

Inside a lane the tap and delay-line macros of one engine face each other
across that engine's logic band, pins inward. The carrier band (combiner,
derotator, slicer, carrier loop, timing error and context state) sits between
the two engine stacks. The input and output registers sit on the south edge,
and lanes route signals on Metal1 to Metal5.

Clock tree and power
====================

One tree serves all three modes from the corner mux. Its budget at the slow
corner is given in the following table, beside the figures of the flat
clock report on the top of ``577a9d9`` and its lanes, the layout of
``95b4487`` (``func_w``, slow, late arrival with the 5% derate, each
level's parasitics as sign-off extracts them).
The first two rows were measured on the layouts of ``5eb13bf`` and not
again; the lane's row is the routed lane's own report.

========================================================= ======== =====================
Segment                                                   Budget   Measured
========================================================= ======== =====================
pin buffer, source gates, OR gate, test mux and root      1.1 ns   0.90 ns to the test mux
trunk along the strip to the farthest lane pin (3.7 mm)   1.3 ns   1.35 to 1.44 ns
inside a lane                                             1.3 ns   1.10 to 1.48 ns
total insertion, limit 5.1 ns                             3.7 ns   3.36 to 3.81 ns
skew target, limit 0.7 ns                                 0.6 ns   0.45 ns (shift 0.67)
output bank, on its own test mux and branch               3.0 ns   2.81 to 2.88 ns
========================================================= ======== =====================

The trunk's figure holds the buffers in front of each lane pin (two to
six), which bring the lanes' registers level with the top's. In
``scan_shift`` the skew misses its target: the output bank's scan branch,
padded for the beam outputs' hold in shift, puts the bank's registers up
to 0.51 ns after the top registers' mean, and the earliest lane registers
lie 0.17 ns before it. The lane
misses its share by 0.18 ns in its north half, whose wires run round the
SRAM rows through the channel beside them. Sign-off's extraction takes
the double-width trunk wires at the minimum width's resistance; the
router's extraction, which halves it, read the same tree at 1.39 ns.

The output bank is judged apart from the balanced sinks. Its insertion must
not exceed 3.0 ns, which leaves the output paths of the timing budgets
subsection their margin at 150 MHz.

Each lane's clock pin is padded until the middle of its registers' span,
from the shortest to the longest clock path of the lane's timing view,
comes within 0.10 ns of the top registers' mean. Both sides are read on a
global route at each corner's capacitance, since a placement estimate
reads the top's leaf nets about 0.3 ns early. In ``scan_shift`` the
register domain's branch and the output bank's branch are each padded on
the scan input of their own test mux, so every flop on ``clk_scan`` lies
in the core window while the functional ``clk_reg`` insertion stays short
and the bank stays early in ``func_w`` and ``func_n``.

Insertion and skew are measured on the routed layout, flat across the top
and the four lanes with each level's extracted parasitics and propagated
clocks. A sink's arrival is the late rising arrival at its clock pin, from
the clock pin of the block through the mux, with the 5% late derate that the
setup checks apply. The sinks are the clock pins of every edge-triggered flop
and every SRAM clock pin (``A_CLK``, ``B_CLK``) on the mux output's clock,
which is ``clk_core`` in ``func_w`` and ``func_n`` and ``clk_scan`` in
``scan_shift``. The register domain's flops and the output bank count with
the core's only in ``scan_shift``. In ``func_w`` and ``func_n`` the register
domain is judged as ``clk_reg``, its own clock, against the same limits,
and the bank against its own limit.

Clock-gate cells are not counted, and neither are the lockup latches, which
sit where a chain crosses tree branches to absorb the skew between them.
Every flop of the clock mux is also left out, because it is clocked straight
from ``clk_wb`` or ``clk_nb`` and not by the tree. These are the enable and
reset synchronizers, the toggles, their watchers, the stop counters, the
claims and their watchers, and the force flops, and the report lists them
apart. In each mode the insertion is
the largest arrival and the skew the largest less the smallest arrival over
the sinks of each judged clock, lanes and top together. Both are judged at
the slow corner, where the tree is slowest, and at the fast corner.

The clock report also prints, beside the judged skew, the latest late arrival
less the earliest early arrival, which carries the 5% early derate. It is not
judged against 0.7 ns, because every setup and hold check already applies the
5% OCV to its own launch and capture clock paths, after the shared part of
the tree is credited back. In ``scan_shift`` this figure is larger than in
``func_w`` and ``func_n``, because the padded branches of the register
domain and the output bank then add their sinks to the core's on
``clk_scan``.

Lanes carry their grid on Metal5 (horizontal) and TopMetal1 (vertical), with
Metal5 straps crossing the macros' Metal4 supply pins, and bring VDD and VSS
out on TopMetal1. The top routes signals up to TopMetal1 and carries the chip
grid on TopMetal2. The static drop limit of 2.5% is shared as 1.5% inside a
lane and 1.0% at the top, because the drops add.

Power is judged at the typical corner in ``func_w``, on the locked benches'
workload at the signed-off periods, with extracted parasitics. Release 1.2
recovers at least 15% of release 1.0's power at both levels, with every other
target as in 1.0. The targets are given in the following table, and the
project's sign-off configurations hold them as goals.

=========== ===================== =========== =====================
Level       Release 1.0           Target      Target at 150 MHz
=========== ===================== =========== =====================
lane        84.2 mW               71.5 mW     80.5 mW
top         372.8 mW              317 mW      357 mW
=========== ===================== =========== =====================

At the 150 MHz grade the workload runs at 6.667 ns, and the targets keep
release 1.2's energy per sample, its targets times 150 / 133.12.

The top's figure counts each lane at its own sign-off figure. Storage that
loads once a slot, once a sample or once in several edges loads through a
clock gate (``xbc_clock_gate``) with the scan enable as its test enable.
Each delay line of a tap engine is held as lead stages, banks of words
behind one gate each, written in turn, and an output register, as given in
the following table. A bank shifts at one edge in as many edges as there are
banks, so its words keep each value for banks times depth edges. In reset
every gate is open and every bank shifts, so no word holds an unknown value
after a reset. The line equals a shift register of its stages from as many
edges after the reset release as it has stages. Before then it holds data
of the reset, which no consumer reads, because the first tap write-back
comes about 22 edges after the release.

=================== ====== ======= ====== ====== ============================
Line                Width  Stages  Lead   Banks  Depth
=================== ====== ======= ====== ====== ============================
vector to update    20     16      0      5      3
tap to update       28     18      1      8      2
written tap, 7      28     7       0      3      2
written tap, 15     28     8       1      3      2
=================== ====== ======= ====== ====== ============================

The second written-tap line takes the first one's output, so the two give
the values written 7 and 15 stages behind the port register.

Timing budgets
==============

Port budgets are timed against the clock edge at the block pin, so clock
insertion counts against them. They are given in the following table.

==================== ============= ============= ==========================
Ports                ``func_w``    ``func_n``    Reference
==================== ============= ============= ==========================
beam inputs, valid   3.4 ns        4.7 ns        after the edge, minimum 0
lane outputs         2.65 ns       3.65 ns       before the next edge
register port        20 ns         20 ns         ``clk_reg``, each way
==================== ============= ============= ==========================

An output path has 6.667 - 0.25 - 2.65 = 3.767 ns from the pin edge, and
after 5% OCV about 3.59 ns for insertion, clock-to-output and the pin wire.
The balanced tree reaches the top's registers at about 3.4 ns, because it
waits for the lanes' own latency, so the output registers sit at the east
edge on an early branch of their own, behind a test mux of their own. At
2.7 ns of insertion the path is 1.05 x (2.7 + 0.44 + 0.16) = 3.47 ns, a
margin of about 0.3 ns. The branch is a trunk of large buffers along the
strip, a head, a middle level and leaves beside the bank, and the bank's
insertion must stay at or below 3.0 ns.

In ``scan_shift`` the ports count from the tree's mean arrival (40% of the
``clk_scan`` period each way). A bank that led the tree there too would
launch its outputs ahead of that reference and miss output hold (-0.34 ns
at the slow corner), and delay cells on the outputs would cost the
functional output paths the same time. The bank's test mux therefore takes
``clk_scan`` through buffers that leave the outputs 0.10 ns of hold at both
corners, while its functional side keeps the early branch. Buffers grow
about 2.2 times from the fast to the slow corner, as the tree does, so the
bank stays in the core window in shift at slow. Delay cells, which grow
3.4 times, put it 0.7 ns after the tree's mean there. The padding follows
the setup repair, which speeds up the output paths and would otherwise
eat the hold margin.

Input hold with a 0 ns minimum needs a data delay longer than the insertion at both
corners, so delay cells stand in front of every input capture flop beside the
pins. Uncertainty is 0.25 ns for setup and 50 ps for hold, with 5% OCV.

Both levels limit slew to 0.80 ns on data nets and 0.50 ns on clock nets at
every corner. A data net at 1.2 to 1.6 ns of slew cost the next cell about
0.5 ns at the slow corner, and 0.80 ns keeps that under a buffer's delay.
The kit's clock gate has one drive strength and reaches 0.43 to 0.49 ns on
its own output at the slow corner, which sets the clock limit. The
registers' clock pins are held to 150 ps at the typical corner by sign-off. The nets of
``scan_en``, which is constant in every mode, are held to the data limit
too.

Speed grades
------------

The limits time ``func_w`` at 6.667 ns. The 133.12 MHz plan runs the same
layout at 7.512 ns. Every setup check and port budget is looser at the
longer period, because the budgets are fixed in nanoseconds, and hold
checks do not depend on the period. The checks that depend on the period
otherwise are covered as follows.

* The only half-cycle paths are those through the lockup latches. They
  are timed in the functional modes too, since the kit's scan flops have
  setup and hold arcs without a condition, and like every setup check they
  are looser at the longer period.
* The minimum ``clk_core`` phase is half the ``clk_wb`` period in force, so
  it is longer at 133.12 MHz. ``make mode-switch`` shows it at both periods.
* The settling of the mux counts cycles of the sources, so it is shown at
  both periods by ``make mode-switch``, within 6 ``clk_nb`` cycles of the
  ``MODE`` write in both.
* The crossing bounds X7 to X9 are one ``clk_wb`` period at 150 MHz, which
  is tighter than one period at 133.12 MHz. X10 and X11 are one
  ``clk_core`` period, so they are tighter at 150 MHz too.

Every path across the lane boundary is registered on both sides. The lane's
own budgets follow from the top: an input arrives at most 40% of the period
after the edge at the lane's clock pin, and an output is required 40% of the
period before the next edge.

Timing exceptions and crossings
===============================

Constraint exceptions
---------------------

Every exception in the constraints of both levels is given in the following
table with its reason and the check or test that covers it. The lane's
constraints hold only the case analysis on ``scan_en``. Neither level has a
multicycle path, a disabled timing arc or a clock group. Where only setup or
only hold is cut, the other check stays.

.. list-table::
   :header-rows: 1
   :widths: 5 25 11 33 26

   * - Id
     - Exception
     - Modes
     - Reason
     - Covered by
   * - X1
     - ``set_case_analysis`` on ``test_mode``, 0 in the functional modes
       and 1 in ``scan_shift``, top
     - all
     - ``test_mode`` is static. High, it selects ``clk_scan`` at both test
       muxes and holds every synchronized reset inactive.
     - testbench runs with it low, scan shift simulation with it high
   * - X2
     - ``set_case_analysis`` on ``scan_en``, 0 in the functional modes and 1
       in ``scan_shift``, top and lane
     - all
     - ``scan_en`` selects the scan data pins and opens the clock gates. It
       is low in operation and high in shift, which is all that
       ``scan_shift`` covers.
     - sign-off ``equiv`` and ``rtl`` with ``scan_en`` at 0, scan shift
       simulation
   * - X3
     - ``set_case_analysis`` 1 on the outputs of the selected source's
       enable synchronizer and 0 on the other's, top
     - ``func_w``, ``func_n``
     - ``MODE`` is static in operation and changes only with every lane
       idle, so each mode holds the settled enables and only its own source
       reaches ``clk_core``.
     - mode-switch simulation, 343 of 343 cases (run record *Release 1.3
       at 150 MHz*, section 19)
   * - X4
     - ``create_generated_clock clk_core`` on the mux's OR gate output, top
     - ``func_w``, ``func_n``
     - The selected source, delayed through its gate, blocking mux and OR
       gate, under one name in both modes. It reaches the core tree and the
       output bank through their test muxes, which ``test_mode`` holds.
     - ``make clock-report``
   * - X5
     - ``set_false_path -setup -from scan_in*``, top
     - ``func_w``, ``func_n``
     - Inside ``clk_core``. The scan inputs reach only scan data pins that
       ``scan_en`` holds off, and the tester drives them only in shift.
     - the scan ports subsection below
   * - X6
     - ``set_false_path -setup -to scan_out*``, top
     - ``func_w``, ``func_n``
     - Inside ``clk_core``. The scan outputs follow the last flop of each
       chain, and the tester reads them only in shift.
     - the scan ports subsection below
   * - X7
     - ``set_max_delay -ignore_clock_latency 6.667`` and
       ``set_false_path -hold`` from ``rst_core_n`` and ``rst_reg_n``, top
     - all
     - Both pins are asynchronous and reach only synchronizers. The bound
       lets every synchronizer see the pin within one ``clk_wb`` period.
     - sign-off ``crossings``, testbench runs ``resets`` and
       ``loaded_resets``, ``make mux-wires`` (routed, 6.0 ns)
   * - X8
     - ``set_max_delay -ignore_clock_latency`` 6.667 ns to ``clk_wb`` and
       10.416 ns to ``clk_nb`` from ``clk_reg`` (``clk_scan`` in
       ``scan_shift``), with ``set_false_path -hold``, top
     - all
     - ``MODE`` into both enable synchronizers of the mux. The bound is the
       faster side's period, and the sides have no fixed phase.
     - sign-off ``crossings``, mode-switch simulation, ``make mux-wires``
       (routed, 3.0 ns)
   * - X9
     - ``set_max_delay -ignore_clock_latency 6.667`` from ``clk_wb`` to
       ``clk_nb`` and back, with ``set_false_path -hold``, top
     - all
     - Cross-coupled enables, held enables, source toggles and claims of
       the mux, each into a two-stage synchronizer. Each side's claim also reads the other
       side's claim, force and enable directly (S19).
     - sign-off ``crossings``, mode-switch simulation, ``make mux-wires``
       (routed, 1.5 ns)
   * - X10
     - ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period
       from ``clk_reg`` to ``clk_core``, with ``set_false_path -hold``, top
     - ``func_w``, ``func_n``
     - Request flag of the register crossing into a synchronizer, and the
       address and write data that it qualifies. The bound lets the held data
       settle before the flag.
     - sign-off ``crossings``, testbench run ``registers``
   * - X11
     - As X10 from ``clk_core`` to ``clk_reg``, top
     - ``func_w``, ``func_n``
     - Answer flag and core reset state into synchronizers, and the read
       data that the answer flag qualifies.
     - sign-off ``crossings``, testbench run ``registers``
   * - X12
     - ``set_max_delay -ignore_clock_latency 1.5`` to the select pins of
       both blocking muxes, top
     - all
     - A source stopped high is cut by its blocking mux, whose select rises
       with the other side's enable and override. Far later than 1.5 ns
       after that edge, ``clk_core`` gets one low phase shorter than half a
       period. A claim moves a select only behind a closed gate or in front
       of a stopped source, inside the same bound. The bound tightens X9 on
       these two pins.
     - ``make timed-sim`` at the slow and fast corners
   * - X13
     - ``set_false_path -hold`` from each side's claim to the select pin of
       that side's blocking mux, top
     - all
     - Inside ``clk_wb`` and inside ``clk_nb``. The mux infers a gating hold
       check of its select against the gated clock, but a side's claim
       moves its own block only while its gate is closed. The functional
       modes hold the enables settled, which leaves the check only in
       ``scan_shift``, where ``clk_scan`` drives the core.
     - assertion in ``make clock-mux`` at every claim

Sign-off listings
-----------------

The entries of the sign-off configurations that name a crossing or take a
structure out of a check are given in the following table. The crossing check
verifies the synchronizer, reset and qualified schemes in the netlist, and
takes the static and other schemes on their reason alone, so those name the
test that covers them. The lane has one clock and no crossing entry.

.. list-table::
   :header-rows: 1
   :widths: 5 17 25 30 23

   * - Id
     - Entry
     - Signals
     - Reason
     - Covered by
   * - S1
     - top, crossing, reset, ``func_w`` and ``func_n``
     - ``rst_core_n``
     - Asserted at the pin and released through synchronizers in
       ``clk_core`` and at both sources of the mux.
     - sign-off ``crossings``, mode-switch simulation
   * - S2
     - top, crossing, synchronizer
     - ``rst_reg_n``
     - Asserted and released through two-stage synchronizers in ``clk_reg``
       and in ``clk_core``.
     - sign-off ``crossings``, testbench run ``loaded_resets``
   * - S3
     - top, crossing, reset
     - the ``clk_reg`` side's synchronized reset
     - Reaches the core half of the register crossing through its own
       two-stage synchronizer in ``clk_core``, so that half enters reset only
       after the ``clk_reg`` side. The reset leaves the request flag as it
       is, and the core half takes it for answered as it enters the reset,
       so the order of the two synchronizers does not matter.
     - sign-off ``crossings``, testbench run ``loaded_resets``
   * - S4
     - top, crossing, synchronizer
     - the mux's source toggles
     - Each source toggles a flop that the other source watches to find a
       stopped clock.
     - sign-off ``crossings``, mode-switch simulation
   * - S5
     - top, crossing, synchronizer gated by both enables
     - ``MODE``
     - ``MODE`` selects the source, and each side's enable synchronizer also
       reads the other side's enable.
     - sign-off ``crossings``, mode-switch simulation
   * - S6
     - top, crossing, synchronizer gated by ``MODE``, ``scan_shift``
     - both enable synchronizers
     - Cross-coupled enables of the mux, which the functional modes hold
       settled (X3).
     - sign-off ``crossings``
   * - S7
     - top, crossing, synchronizer
     - request flag
     - Request flag of the register crossing into ``clk_core``.
     - sign-off ``crossings``
   * - S8
     - top, crossing, other
     - request data to each slice's clear context
     - The clear's context field is loaded in every cycle and used only with
       the clear, which the crossing sets after the synchronized request.
     - testbench run ``clear``
   * - S9
     - top, crossing, other
     - request address and data to the table's address and write data flops
     - These flops load in every register slot and reach the macro only when
       the crossing enables the access, after the synchronized request.
     - testbench run ``registers``
   * - S10
     - top, crossing, other
     - register port flops to ``scan_out``
     - Chains that end on the register port's flops. ``scan_out`` carries
       them only in shift, where both domains run on ``clk_scan``.
     - scan shift simulation
   * - S11
     - top, crossing, qualified
     - request address, write flag and data
     - Held in ``clk_reg`` from before the request flag toggles until the
       answer is seen.
     - sign-off ``crossings``, testbench run ``registers``
   * - S12
     - top, crossing, synchronizer
     - answer flag, core reset state
     - Answer flag of the register crossing and the core's reset state,
       into ``clk_reg``.
     - sign-off ``crossings``
   * - S13
     - top, crossing, qualified
     - answer data
     - Read data held in ``clk_core`` from the answer until the next request.
     - sign-off ``crossings``, testbench run ``registers``
   * - S14
     - top, crossing, static, ``func_w`` and ``func_n``
     - ``scan_in`` to the lanes' ``scan_in``
     - X5 leaves their setup untimed, which makes them asynchronous there.
       ``scan_en`` holds every scan data pin off.
     - the scan ports subsection below
   * - S15
     - top and lane, inserted, ``scan_en`` held at 0
     - ``scan_in``, ``scan_out``
     - Flops are swapped for scan flops after the floorplan and stitched by
       location after global placement, so the RTL has no chains.
     - sign-off ``equiv`` and ``rtl``, scan shift simulation
   * - S16
     - top and lane, allowed latch
     - ``scan_lockup_*``
     - Lockup latches where a chain crosses clock-tree branches, as the
       scan section asks.
     - scan shift simulation
   * - S17
     - lane, allowed unread input
     - ``in_param[31:14]``
     - The context table word carries its per-sample fields in bits 0 to
       13, and the rest are written as zero.
     - the context table layout of the interface document
   * - S18
     - lane, retimed
     - ``u_timing_error.*``, ``u_output.*``, ``u_carrier.do_correct``,
       ``scalar_active*``, ``ring*``
     - Synthesis simplifies their next state with the sequencer's reachable
       slot phases, so they match the RTL only from reachable states.
     - sequential equivalence of the synthesized lane (``make equiv-lane``)
   * - S19
     - top, crossing, other
     - the other side's claim, force and enable into each side's claim
     - A side sets its claim only while it takes the other source as
       stopped, and clears it in its own reset only while neither force is
       in use. The signals it reads then hold still, because the other
       source is stopped or its force on this side's gate is off.
     - clock mux simulation (both sources stopped, and ``clk_nb`` still from
       power-up), mode-switch simulation
   * - S20
     - top, crossing, synchronizer
     - the mux's claims
     - Each side reads the other side's claim through a two-stage
       synchronizer and claims against that view.
     - sign-off ``crossings``, clock mux simulation
   * - S21
     - top, crossing, synchronizer
     - the mux's held enables
     - Each side keeps its enable of the cycle before, which its gate's
       latch can still hold, and the other side reads it through a
       two-stage synchronizer to end its force.
     - sign-off ``crossings``, clock mux simulation

Scan ports in the functional modes
----------------------------------

X5 and X6 are the only exceptions inside ``clk_core``, and X13 is the only
one inside a source clock. In ``func_w`` and
``func_n`` the scan ports are constrained on ``clk_core``, and the case
analysis of X2 holds ``scan_en`` low, as the chip holds it in operation.
``scan_in`` then reaches only the scan data pin of the first flop of each
chain, in the top or in a lane, which ``scan_en`` holds off. ``scan_out``
follows the last flop of each chain, which has no functional load, and the
RTL drives ``scan_out`` low. The tester drives and reads both only in shift,
where ``scan_shift`` times them at 40% of the ``clk_scan`` period.

The sign-off checks ``equiv`` and ``rtl`` prove the final netlists of both
levels equal to the RTL with ``scan_en`` held at 0 (S15), in which
``scan_in`` has no load. So in the functional modes no register's next state
depends on ``scan_in``, and no functional output depends on the chains. Hold
on both ports stays timed. The scan shift simulation covers the shift through
every chain.

Scan
====

Every flop except those of the clock mux, which run on the source pins, is a
scan flop, on chains of at most 1,500 flops, stitched by location within each
level, with a lockup latch wherever a chain crosses clock-tree branches.
``scan_en`` has its own buffer tree. No chain ends on a synchronizer's first
stage. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, enabled in test.
