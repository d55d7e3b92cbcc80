.. ======================================================================
.. integration.rst
.. Notes for integrating Kokanee-XBC into the gateway chip
.. ======================================================================

=====================================
Kokanee-XBC integration notes
=====================================

.. sectnum::

Design
======

Kokanee-XBC is the cross-beam interference canceller of the gateway's
return-link demodulator, built in IHP SG13G2 as the block ``xbc_top``. It
serves four beams. Each of its four lanes subtracts the leakage of two
neighbor beams from its own beam's T/2-spaced samples with an LMS canceller,
then derotates, slices and measures timing error, for up to 32 MF-TDMA
carriers. The lane ``xbc_lane`` is one hardened layout placed four times. The
top holds the beam alignment buffers, the neighbor-select crossbar, the
context table, the register port and a glitch-free clock mux. The chip
carries three of these blocks, twelve beams in all.

Ports and registers are specified in the interface document. The function,
clocking and timing budgets are specified in the specification.

Placement
=========

Outline and pins
----------------

The block is a 2:1 rectangle, 4132.80 x 2067.66 um in the top's final layout
of the sign-off run on the layouts of commit ``1ec8745``. The four lanes stand in a row, lane
0 at the west, over a full-width strip of top logic along the south edge. The
clock pins sit at the SW corner, so the block is placed with that corner
beside the chip's clock pads.

Every pin lies on the south, west or east edge, in the regions given in the
following table, as the layout's pin script sets them. Distances along the
south edge count from the west edge of the core. The LEF gives each pin's
exact place.

.. list-table::
   :header-rows: 1
   :widths: 18 30 36 16

   * - Interface
     - Ports
     - Region
     - Layers
   * - Clocks and resets
     - ``clk_wb``, ``clk_nb``, ``clk_reg``, ``clk_scan``, ``rst_core_n``,
       ``rst_reg_n``
     - south edge, 0 to 60 um (SW corner)
     - Metal2, Metal4
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[27:0]``, ``scan_out[27:0]``
     - south edge, 60 to 300 um
     - Metal2, Metal4
   * - Register port
     - ``reg_*``
     - south edge, 300 to 900 um
     - Metal2, Metal4
   * - Beam inputs
     - ``s_beam0..5_*``
     - west edge, within the strip's height, two rows clear of its bottom
       and top
     - Metal3, Metal5
   * - Lane outputs
     - ``m_beam0..3_*``
     - east edge, within the strip's height, as the inputs
     - Metal3, Metal5

The abstract closes every layer from Metal1 to TopMetal2 outside the pins,
so the chip routes no signal over the block.

Clock connection
----------------

The port budgets of section 5 count from the clock edge at the block's own
clock pin. The block's insertion, from that pin through the mux and its tree
to every flop and SRAM, lies inside them. In the clock report on the top's
final layout (run record *Top: clock tree, routing and sign-off*) it is 2.95
to 3.35 ns in ``func_w`` and 2.93 to 3.33 ns in ``func_n`` at the slow
corner, against the specification's limit of 5.1 ns.

The chip may therefore put any buffering between its clock pads and the
block's clock pins, because that delay moves the block's reference edge as a
whole. What the chip must keep is the relation between that edge and its own
flops on the streams. The flops that launch beam samples into the block and
those that capture its lane outputs are balanced against the block's clock
pin, and their skew to that pin comes out of the budgets. They are never
balanced against the flops inside the block. The timing views carry the
block's insertion in their arcs and in clock-tree-path arcs, and a chip tree
that balanced to those would delay the channelizer by about 3 ns and use up
the input budget.

Clocks and modes
================

The block has four clock pins, given in the following table.

============ ========= ========================== ==================================
Clock        Period    Source                     Use
============ ========= ========================== ==================================
``clk_wb``   7.512 ns  wideband channelizer       core in ``func_w``
``clk_nb``   10.416 ns narrowband channelizer     core in ``func_n``
``clk_reg``  50 ns     register port master       register port, asynchronous to all
``clk_scan`` 40 ns     tester                     core and register domain in shift
============ ========= ========================== ==================================

``clk_wb`` and ``clk_nb`` may run together, and either may stop. The mux
finds a stopped source by watching it from the other source's clock, which
relies on the planned periods. The mode-switch simulation covers periods
within 0.2% of nominal. ``clk_reg`` must run whenever software acts and
during each reset.

The modes are given in the following table. ``test_mode`` and ``scan_en`` are
held low in operation, by ties or by the chip's test controller, because every
functional constraint assumes them low.

============== ========== ============= =========== ==================================
Mode           ``MODE``   ``test_mode`` ``scan_en`` Clock of core and register domain
============== ========== ============= =========== ==================================
``func_w``     0          0             0           ``clk_wb``, ``clk_reg``
``func_n``     1          0             0           ``clk_nb``, ``clk_reg``
``scan_shift`` any        1             1           ``clk_scan`` for both
============== ========== ============= =========== ==================================

Beam inputs
===========

The block takes six valid-only beam streams on its west edge, with no
back-pressure. Beams 0 to 3 are the block's own and feed lanes 0 to 3. Beams
4 and 5 come from the adjacent blocks on the chip and serve only as
neighbors. All six are timed alike, against the selected source clock at this
block's pin, so the chip brings the adjacent blocks' beams to this block
within the same budget as its own.

Each beam carries at most one sample in a slot of 8 ``clk_core`` cycles. A
second sample in one slot is dropped and counted in ``OVERRUN_COUNT``.

The alignment buffers absorb the channelizer's beam-to-beam skew in whole
slots. Each beam's buffer holds 8 entries and delays the beam by
``ALIGN_DELAY[B]`` slots, 0 to 7, so the samples of one time index may arrive
up to 7 slots apart across the six beams. That is 420.7 ns at 133.12 MHz and
583.3 ns at 96 MHz. A sample counts in the slot in which it arrives, so one
cycle of extra delay on a beam, from a chip register on a long route, can
move it into the next slot. Software sets ``ALIGN_DELAY`` from the skew seen
at the pins. A neighbor whose context differs from that of the own sample is
taken as zero and counted in ``MISMATCH_COUNT``.

Port timing
===========

The port budgets are the specification's locked limits. They are given in
the following table as the largest and least delay outside the block, in ns.
Inputs count after the clock edge and outputs before the next edge. "Pin"
means the edge of the named clock at the block's pin, and "mean" the mean
clock arrival at the block's registers on the port's paths.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 36

   * - Ports
     - ``func_w``
     - ``func_n``
     - ``scan_shift``
     - Reference
   * - ``s_beam*`` inputs
     - 3.4 / 0
     - 4.7 / 0
     - 16 / 0
     - source clock at the pin, ``clk_scan`` mean in shift
   * - ``m_beam*`` outputs
     - 2.65 / 0
     - 3.65 / 0
     - 16 / 0
     - source clock at the pin, ``clk_scan`` mean in shift
   * - ``reg_*`` inputs and outputs
     - 20 / 0
     - 20 / 0
     - 16 / 0
     - ``clk_reg`` at the pin, ``clk_scan`` mean in shift
   * - ``scan_in``, ``scan_out``
     - hold only
     - hold only
     - 16 / 0
     - ``clk_core`` mean, ``clk_scan`` mean in shift
   * - ``rst_core_n``, ``rst_reg_n``
     - 7.5 bound
     - 7.5 bound
     - 7.5 bound
     - asynchronous, pin to every synchronizer, no hold
   * - ``test_mode``
     - static
     - static
     - static
     -

In ``scan_shift`` the core and the register domain both run on ``clk_scan``,
and every data port has 40% of its 40 ns period each way. In the functional
modes the setup of the scan ports is not timed, as the specification's
timing exceptions section explains, and their hold is. The budgets assume an
``sg13g2_buf_4`` driving each input and 10 fF on each output.

Resets
======

Both resets are asserted asynchronously at the pins and released inside the
block through a synchronizer in each domain, so the chip may drive them from
any source. Their effects and minimum lengths are given in the following
table. Each length holds with ``clk_reg`` and at least one source running.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_core_n``
     - Core datapath, lanes, core registers and both halves of the register
       crossing. ``clk_core`` stops at a falling edge of its source and
       restarts on release.
     - 200 ns and at least 4 ``clk_reg`` cycles
   * - ``rst_reg_n``
     - The ``clk_reg`` side of the register port and, through a synchronizer,
       the core half of the crossing.
     - 200 ns and at least 4 ``clk_reg`` cycles
   * - both together
     - Also ``MODE``, to 0 (``func_w``).
     - 200 ns and at least 4 ``clk_reg`` cycles with both asserted

The two resets are either asserted together, overlapping by at least
200 ns, or at least 200 ns apart. ``MODE`` resets when both have been seen
asserted in ``clk_reg``, and a closer pair can reset it while ``clk_core``
runs or is restarting. The order of release is free. At power-up both are
asserted together, which also selects ``func_w``. ``clk_wb`` must run through
every release of ``rst_core_n`` in ``func_w``, at power-up and after, because
a core left in reset refuses every ``MODE`` write. A start in ``func_n``
releases both resets and then switches by the procedure of the next section.

After ``rst_core_n`` is released, ``clk_core`` restarts on the selected
source within 40 ns, or within 11 cycles of that source when the other source
stopped with its gate on. The core leaves reset 2 ``clk_core`` cycles later,
and beam samples are taken from the next cycle. Samples that arrive during the
reset are dropped and not counted. A register access can start in the first
``clk_reg`` cycle after ``rst_reg_n`` is released, 2 cycles after the pin. An
access to a core register while the core is in reset ends with ``reg_err``.
The master holds ``reg_req`` low while ``rst_reg_n`` is asserted, because a
request first sampled at the second ``clk_reg`` edge after the assertion is
taken without an answer, and a ``MODE`` write there changes ``MODE`` (design
review finding R28).

When the two follow that rule, neither reset alone moves ``clk_core``, and
``rst_reg_n`` alone leaves the lanes and their outputs as they were. In
``scan_shift`` ``test_mode`` holds every synchronized reset inactive.

Mode switch
===========

Software changes the rate mode by the specification's procedure:

#. Stop beam traffic and wait until every lane has delivered its last output,
   at most 106 ``clk_core`` cycles after the last sample at the pins, which is
   0.80 us at 133.12 MHz and 1.11 us at 96 MHz.
#. Write ``MODE``. The write is acknowledged from the ``clk_reg`` domain. A
   write that ends with ``reg_err`` has changed nothing and is written again.
#. Wait 1 us, then resume traffic on the new source's timing.

The register port's interlock refuses a ``MODE`` write that could meet an
unsettled clock mux (specification, subsection ``MODE`` write interlock), so
software may write ``MODE`` at any time with the lanes idle. After the release
of ``rst_core_n`` a write retried at every edge that the handshake allows is
accepted within 400 ns, if the selected source runs.

The source that ``MODE`` selects must run from the release of ``rst_core_n``
until the core has left reset, because until then every ``MODE`` write is
refused. Both resets select ``func_w``, so with ``MODE`` at 0 a stopped
``clk_wb`` can only be left by restarting it. In ``func_n`` with ``clk_nb``
stopped, both resets return the block to ``func_w``.

The ``clk_reg`` period must be at least 44 ns, so that the hold-off of 3
periods after an accepted ``MODE`` write covers the 131.3 ns of a switch whose
old source stops inside it.

A source that the mux has taken as stopped must stay stopped until
``clk_core`` runs from the other source, which is at most 62.5 ns after the
``MODE`` write, or 115 ns after the release of ``rst_core_n``, in the cases
that the specification's clock mux subsection gives. The mux forces the
stopped source's gate off whatever its level, so a source that resumes before
then can give one short ``clk_core`` phase. The same holds when both sources
have stopped, in either order. Software then switches to the source that
resumes first, and the other one stays stopped until ``clk_core`` runs from
the new source. After that the other source can resume at any time, and it
does not reach ``clk_core``. A ``MODE`` write that leaves a source that has
resumed after it was taken as stopped waits until that source has run for
100 ns. A source that the mux forces off as stopped does not resume within
32 ns before or after the assertion of ``rst_core_n`` (specification, clock
mux subsection). The register port checks none of these rules.

After ``MODE`` has switched away from a source that was taken as stopped,
software switches back to that source only after it has resumed and run for
at least 100 ns. This rule works around an erratum of the mux (design review
finding R29), and the interlock does not check it.

With both sources running the switch takes about 46 ns from W to N and 43 ns
from N to W, against 6 ``clk_nb`` cycles (62.5 ns), and no ``clk_core`` phase
is shorter than 3.756 ns. The mode-switch simulation passed 343 of 343
cases, with a worst settling of 45.3 ns with both sources running and 92.8 ns
with the old source stopping inside the switch (run record *Release 1.3 at
150 MHz*, section 19). Samples that arrive during a switch are dropped or
processed, the order is free, and no context state is lost.

Power
=====

The block has one supply pair, VDD and VSS, at 1.20 V nominal. It carries the
chip's grid on TopMetal2, as horizontal straps 6 um wide across the full
width, VDD and VSS alternating 20 um apart, so each net has a strap every
40 um. These straps are the TopMetal2 supply pins of the LEF and the only
points at which the chip connects the supplies. The block's own grid goes down
from them to the lanes' TopMetal1 pins and to the strip.

The static drop limit of 2.5% per rail counts from the TopMetal2 pins and is
shared between the levels, because their drops add. The shares and results
are given in the following table.

================= ====== ========= ======================================
Level             Share  Drop      Run
================= ====== ========= ======================================
top grid          1.0%   0.302%    top's sign-off run, layouts of ``1ec8745``
lane grid         1.5%   0.059%    lane's sign-off run, layouts of ``1ec8745``
================= ====== ========= ======================================

The top's figure was taken with a feed point on every bump of a 200 um grid,
VDD and VSS in a checkerboard, each on the nearest TopMetal2 strap of its net.
A sparser feed gives a larger drop.

At the sustained workload (the testbench's workload run in ``func_w`` at
133.12 MHz, typical corner) the block takes 305.6 mW, from the top's sign-off
run on the layouts of commit ``1ec8745`` (release 1.0: 372.8 mW). Of that,
269.6 mW is in the macros: the four lanes at 67.25 mW each, from the lane's
sign-off run on the same layouts, and the context table. The figure is an
estimate, for the reasons in section 11.

Test
====

The test ports are given in the following table.

==================== ============================================================
Port                 Use
==================== ============================================================
``test_mode``        static, 1 selects ``clk_scan`` for the core and the register
                     domain and holds every synchronized reset inactive
``scan_en``          shift enable, with its own buffer tree inside the block
``scan_in[27:0]``    chain inputs
``scan_out[27:0]``   chain outputs
``clk_scan``         shift clock, 25 MHz
==================== ============================================================

The chains are given in the following table. Every flop except the clock
mux's own synchronizers and toggle flops is on a chain, stitched by location
within its level, with a lockup latch wherever a chain crosses clock-tree
branches.

=========== ============================================ ==================
Chains      Through                                      Length
=========== ============================================ ==================
0 to 23     lane L, chains 6L to 6L+5                    at most 1,500 flops
24 to 27    the top's own logic                          at most 1,500 flops
=========== ============================================ ==================

The exact lengths are in the stitching report of each level's placement. The
scan shift simulation (``make scan-shift``) shifts a pattern through every
chain of the lane alone and of the top. The constraints time shift only, and
capture with ``scan_en`` low has no mode of its own.

Hand-off views
==============

``make views`` writes the views of the following table into
``build/views``, from the final databases of both levels. It starts no stage
of the flow, so both levels are built first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``xbc_top.gds``
     - Layout of the top with the four lanes merged.
   * - ``xbc_lane.gds``
     - Layout of the lane alone.
   * - ``xbc_top.lef``
     - Abstract of ``xbc_top``: outline, signal pins with their antenna data,
       obstructions on Metal1 to TopMetal2, and the TopMetal2 supply pins.
   * - ``xbc_top_MODE_CORNER.lib``
     - Liberty of the top for each mode (``func_w``, ``func_n``,
       ``scan_shift``) and corner, 9 files, each written in a session of its
       own from the constraints without their driving cells.
   * - ``xbc_lane_MODE_CORNER.lib``
     - Liberty of the lane for each mode and corner, 9 files.
   * - ``xbc_top.v``
     - Hierarchical netlist with scan stitched: the lane module, then the top,
       which instantiates it four times.
   * - ``xbc_top_CORNER.spef``, ``xbc_lane_CORNER.spef``
     - Parasitics of each level for each corner. The lane's are read into
       each lane instance by its path.
   * - ``xbc_top_MODE.sdc``
     - Each mode's constraints standalone, with numbers resolved and every
       exception with its reason, read back alone in a fresh session. Port
       budgets that count from the mean clock arrival name a reference
       register, so they are read with propagated clocks.

The corners are given in the following table.

========= ========= ============= =====================
Corner    Supply    Cells         SRAMs
========= ========= ============= =====================
slow      1.08 V    125 C         125 C
typ       1.20 V    25 C          25 C
fast      1.32 V    -40 C         -55 C
========= ========= ============= =====================

``make port-check`` holds the top's Liberty to flat timing of the layout. It
reads both final netlists with the views' parasitics, times every port in each
mode at the slow and fast corners, and requires each figure of the view to
lie within 50 ps or 5% of the flat one, whichever is larger. No run of it is
recorded yet.

Estimates and limits of the views
=================================

The figures and views above rest on the models in the following list:

* The kit characterizes both SRAM macros at the slow, typical and fast
  corners, so no timing figure rests on a typical-only SRAM model. Their fast
  view is characterized at -55 C while the cells' is at -40 C, so every
  fast-corner figure that involves a macro pin, the fast Liberty views
  included, pairs two temperatures and is an estimate.
* The 305.6 mW is taken at the typical corner alone, with the SRAMs' power from
  the kit's Liberty tables and their activity from the kit's behavioral model,
  so it is an estimate.
* The extraction rules are nominal only. The slow and fast SPEF are the
  nominal extraction with its capacitance scaled by 1.12 and 0.88 and its
  resistance unchanged, as sign-off reads the corners. Slow and fast figures
  rest on that scaling.
* The clock-to-output arcs of the top's Liberty carry no OCV derate, while its
  setup and hold arcs include the 5%. The chip applies its 0.95 early and 1.05
  late derates to the views' delay arcs as to any cell, and the port check
  compares on that basis.
* The timing-model writer keeps the exceptions that start at a port and drops
  those that end at one. In the functional views ``scan_in`` has a hold arc
  only, but ``scan_out`` has plain clock-to-output arcs, so the chip times
  its setup in the functional modes unless it repeats the setup false path
  to ``scan_out`` that the specification's timing exceptions section gives.
