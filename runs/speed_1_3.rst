.. ======================================================================
.. speed_1_3.rst
.. Release 1.3 runs at the 150 MHz grade
.. ======================================================================

=====================================
Release 1.3 at 150 MHz
=====================================

Release 1.3 times ``func_w`` at 6.667 ns (150 MHz) at both levels, from
RTL as a new base layout. The limits changed only in that period. Each
figure below names the build that made it. Builds ran on the main build
folder at 8 threads, each from the committed scripts of the commit named.

1. Where the time went
======================

Release 1.2's flow, run unchanged at 6.667 ns (constraints of ``02e7bbc``),
closed the lane in its own timing (+0.100 ns at slow, nominal extraction)
but not the top, whose worst endpoints were all beam outputs (-0.309 ns).
The classes of path that release 1.2's sign-off showed are given in the
following table with their cause and fix.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Path
     - Cause in the reports
     - Fix
     - Result
   * - register port request address to the crossing's answer data, under
       X10
     - an ``inv_1`` driving 237 fF at 1.21 ns of slew
     - slew limits in the SDC (0.80 ns data, 0.50 ns clock), repaired
       like any other path
     - no longer among the worst 20 endpoints of any mode
   * - slot counter through seven buffers into lane 0's slice
     - an ``a22oi_1`` driving 113 fF at 1.48 ns of slew
     - the same slew limits; no RTL change (section 5)
     - see section 4
   * - beam outputs
     - the output registers took their clock at 3.48 ns, 12 buffer levels
       below the mux, behind the lanes' own latency
     - an early branch from the mux output to the output bank
     - bank insertion 2.64 ns mean at cts
   * - lane, sequencer tokens into engine 1
     - fanout across both engines
     - resynthesis at 6.667 ns; no RTL change (section 5)
     - lane setup positive in every run since
   * - flow against sign-off
     - routed stages timed on the nominal extraction with the platform's
       via resistances, ten times below the technology LEF's
     - corner capacitance (1.12 slow, 0.88 fast) and the LEF's cut
       resistances in every routed extraction
     - section 3

2. Attempts that decided something
==================================

**First run with the early branch** (``660c293`` less its last edits).
Routed stages read the corner capacitance, the output bank hung on its own
branch (mean 2.66 ns), and both SDCs set slew limits. The beam outputs
were still timed from the tree's mean arrival in ``scan_shift``, where the
bank now launched 0.7 ns early. Hold repair put a 0.37 ns delay cell on
every output to meet shift hold, and the functional outputs lost setup:
the top's ECO ended at -0.429 ns on ``m_beam2_tdata[10]``, with shift hold
at -0.210 ns. The beam outputs are now timed from the pin in
``scan_shift`` too, as in the functional modes.

**Second run** (``660c293``). The flow closed the top at 0.000 ns and
+0.050 ns hold. Sign-off's timing groups on that layout found three
things. Setup missed by 0.104 ns from the core reset synchronizer into
lane 0's ``rst_n``. Slew broke the new data limit on 88 pins of the
``scan_en`` tree (up to 3.17 ns, single-drive buffers), which no mode
times because ``scan_en`` is constant in each. The lane broke the data
limit on 105 reset pins (1.48 ns). The correlation table showed the flow
0.09 to 0.10 ns optimistic on the outputs and the reset path. Comparing
the reset path stage by stage, every long clock net read 0.03 to 0.08 ns
more in sign-off: sign-off extracts with the technology LEF's cut
resistances (20 ohm a via), while the flow kept the platform RC script's
2 ohm. With the LEF's values the flow's launch clock on that path read
within 0.08 ns of sign-off's, now on the pessimistic side.

**Third run** (``7f59534``). Every extraction sets the cut resistances,
the top's limit repairs run with ``scan_en`` free, and each lane clock gate
drives the smaller buffer. Results in section 4.

3. Correlation
==============

``scripts/correlation.py`` compares the flow's slack with sign-off's on the
20 worst endpoints of sign-off's setup checks (slow) and hold checks (fast)
in each mode, from the flow's ECO-stage timing sessions
(``endpoints_MODE_CORNER.tsv``) and sign-off's ``sta.tsv`` of the same
layout. It fails where a difference exceeds 50 ps, and stops with an error
where an endpoint or a table is missing (seen on a missing table, and on
the clock mux's blocking-mux select pins before the flow's tables held the
ends of each group's worst paths).

The flow's figures of the top's routed layout of ``abf5d14`` and sign-off's
timing groups on the same layout agree within 41 ps on all 120 endpoints
(20 setup and 20 hold in each mode), so the ECO stage's setup margin is
0.05 ns and the routed repair's 0.20 ns (which covers its nominal
extraction between rounds). The whole table is the output of
``scripts/correlation.py`` on that run. The two worst endpoints of each mode and check are given in the following
table (ns).

.. list-table::
   :header-rows: 1
   :widths: 14 8 48 10 10 10

   * - Mode
     - Check
     - Endpoint
     - Sign-off
     - Flow
     - Flow less sign-off
   * - ``func_w``
     - setup
     - ``u_lane0/rst_n``
     - 0.181
     - 0.140
     - -0.041
   * - ``func_w``
     - setup
     - ``g_beam[4].u_capture.sample_data[1]$_DFF_P_/D``
     - 0.194
     - 0.210
     - +0.016
   * - ``func_w``
     - hold
     - ``u_clock_mux.u_enable_nb_sync.q$_DFF_P_/D``
     - 0.073
     - 0.073
     - +0.000
   * - ``func_w``
     - hold
     - ``u_clock_mux.u_toggle_nb_sync.q$_DFF_PP0_/D``
     - 0.079
     - 0.080
     - +0.001
   * - ``func_n``
     - setup
     - ``u_clock_mux.u_block_wb.u_mux/S``
     - 0.905
     - 0.896
     - -0.009
   * - ``func_n``
     - setup
     - ``u_clock_mux.quiet_nb_in_wb[0]$_DFFE_PP1P_/D``
     - 0.956
     - 0.955
     - -0.001
   * - ``func_n``
     - hold
     - ``u_clock_mux.u_enable_nb_sync.q$_DFF_P_/D``
     - 0.073
     - 0.073
     - +0.000
   * - ``func_n``
     - hold
     - ``u_clock_mux.u_toggle_nb_sync.q$_DFF_PP0_/D``
     - 0.079
     - 0.080
     - +0.001
   * - ``scan_shift``
     - setup
     - ``u_clock_mux.u_block_wb.u_mux/S``
     - 0.523
     - 0.512
     - -0.011
   * - ``scan_shift``
     - setup
     - ``u_clock_mux.u_block_nb.u_mux/S``
     - 0.563
     - 0.557
     - -0.006
   * - ``scan_shift``
     - hold
     - ``u_clock_mux.u_enable_nb_sync.q$_DFF_P_/D``
     - 0.073
     - 0.073
     - +0.000
   * - ``scan_shift``
     - hold
     - ``u_clock_mux.u_toggle_nb_sync.q$_DFF_PP0_/D``
     - 0.079
     - 0.080
     - +0.001

On the lane's layout of the same commit the flow read setup up to
0.112 ns worse than sign-off on 37 of 120 endpoints. On the lane of
``5eb13bf``, which ``eb6a9c1`` keeps unchanged, ``scripts/correlation.py``
fails with 31 of 120 endpoints over 50 ps, at most 0.153 ns. The flow is
pessimistic on ``func_w`` setup (the rotator and the engines' tap
arithmetic) and optimistic by up to 0.082 ns on the clock gates' enables
in ``func_n`` and by 0.064 ns on two hold ends (``history_write_data_q``)
in every mode. Before the cut resistances were set (``660c293``), 39 of
the top's 120 endpoints differed by more than 50 ps, the outputs and the
core reset path by 0.09 to 0.10 ns on the optimistic side.

**Cause.** The flow's timing sessions take their parasitics from the
router's own extraction, and sign-off takes its own from OpenROAD's
``extract_parasitics`` with the same rules file. OpenROAD's extraction of
the final DEF with default options is identical, name map and nets, to
sign-off's nominal file, and both sides scale it by 1.12 and 0.88 for the
corners. Each experiment below is a session like
``flow/timing_report.tcl`` on the lane's ECO database, with one thing
changed. The session as built reproduces the ECO stage's endpoint tables
exactly.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Session
     - Endpoints over 50 ps (of 120)
   * - as built
     - 31, largest 0.153 ns
   * - sign-off's SPEF of the corner in place of the flow's extraction
     - 0, largest 0.016 ns
   * - sign-off's SPEF on the clock nets only
     - ``func_w`` setup 11 (0.108 ns), the others 0
   * - sign-off's SPEF on the other nets only
     - ``func_w`` setup 1, hold 2 (0.065 ns), ``func_n`` setup 18
   * - the router's older extraction engine
     - 27, largest 0.122 ns

The router's extraction reads 4% more capacitance in all (401.6 against
385.8 pF nominal), 12% more on clock nets and 17% more on the wide clock
trunks, where it also reads up to a third less resistance
(``clock_root13814``: 182.0 fF and 717 ohms against 163.1 fF and 998
ohms). On ``u_rotator.imag_imag[23]`` the trunk wire to ``clock_relay231``
is 0.103 ns in the flow against 0.145 ns with sign-off's SPEF, so both
clocks arrive 0.04 to 0.05 ns early, and the added load slows the data
path by 0.109 ns: 0.186 ns of slack against sign-off's 0.310 ns. Liberty,
uncertainty, derates, drivers, loads, clock propagation and reconvergence
credit agree within 1 ps once the SPEF is the same. A second, smaller
cause lies in the port budgets: ``flow/timing_report.tcl`` reads the
constraints before the parasitics, so the reference register of the
lane's budgets is picked on an unloaded tree (``u_tap_delay.data_out[20]``
where sign-off picks ``u_vector_delay.g_bank[1].word[2][13]``), which
moves the port hold ends by up to 0.16 ns, none among the 20 worst.

**Fix, not applied.** Taking the routed parasitics from OpenROAD's
extraction in ``read_corner_parasitics`` and reading the constraints after
them gave, in the ECO stage's report sessions on the same layout, 0 of 120
endpoints over 50 ps (largest 0.010 ns), ``func_w`` setup +0.084 ns
(sign-off +0.092) and hold +0.090 ns (sign-off +0.090). Each session then
takes 16 s more for the extraction. The change also alters every routed
repair, whose margins were set against the router's extraction, and no
build was run with it in this release, so the lane's check stays failing
and the flow keeps its margins. The lane's output ports read 0.09 to
0.12 ns below sign-off even with its SPEF, from the reference register's
arrival (late in sign-off, early with reconvergence credit in the flow, as
inferred from the slack), and the hand-off SPEF also comes from the
router's extraction.

4. Results
==========

Sign-off's timing groups (corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions) ran on each level's layout of ``abf5d14``
(``signoff run --only``), with the figures in the following table. Release
1.2's figures at 7.512 ns come from its release run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2, 7.512 ns
     - ``abf5d14``, 6.667 ns
     - Note
   * - top setup, slow, worst of every mode
     - +0.268 ns
     - +0.181 ns
     - core reset into lane 0
   * - top hold, fast
     - +0.067 ns
     - +0.073 ns
     -
   * - lane setup, slow
     - +0.724 ns
     - +0.181 ns
     -
   * - lane hold, fast
     - +0.011 ns
     - +0.100 ns
     -
   * - output bank insertion, mean, at cts
     - 3.48 ns (on the tree)
     - 2.68 ns
     - early branch
   * - lane insertion, routed, slow
     - 1.021 to 1.420 ns
     - 1.151 to 1.776 ns
     - cut resistances now read
   * - electrical
     - pass
     - 38 top and 30 lane ``scan_en`` pins over 0.80 ns
     - repaired in ``f98007d``

Slack, clocks (the output bank listed as an offset), sdc, constrained and
exceptions passed at both levels. The electrical misses were the
``scan_en`` nets, which the next commit repairs; its layouts are in
section 6.

5. Not done
===========

* No whole sign-off run and no release run at 6.667 ns. Power, the
  function, logic, layout and decks groups, flat timing, the clock report,
  the port check and the timed simulation were not run on 1.3's layouts.
* The sequencer's tokens and the slot counter were not replicated. The lane
  met 6.667 ns after synthesis at that period, and the slot counter's path
  into lane 0's slice is no longer among the worst endpoints, so no report
  asked for the change.
* The lane's gated branches are not balanced by delay. With the LEF's cut
  resistances the lane's latency reads 1.151 to 1.776 ns, over its 1.3 ns
  share, and the tree's budget table was not derived again.
* The mux's settling table and its worst case were not derived again, and
  the architecture changes had no fresh review.
* The lane's correlation fails (flow pessimistic by up to 0.112 ns).

6. Layouts of ``f98007d``
=========================

The lane of ``f98007d`` (build folder of that commit, 8 threads) ran
sign-off's timing groups with power and goals (``signoff run --only``):
every timing group passed, with setup +0.169 ns at slow, hold +0.099 ns at
fast, clock latency 1.275 ns and skew 0.547 ns as sign-off reads them, and
power 76.24 mW against the 80.5 mW goal (release 1.2: 67.25 mW at
7.512 ns). The goals check itself stops on the die-area goal, whose figure
only the placement check measures, which that run left out.

The top of ``f98007d`` passed slack (setup +0.181 ns at slow), clocks,
sdc, constrained and exceptions, and still missed electrical on 28
``scan_en`` pins at 1.16 ns, behind single-drive buffers that the routed
repairs had left. ``0569b12`` makes the ECO stage count and repair slew on
``scan_en``'s nets; its top is section 7.

7. Layouts of ``0569b12``
=========================

The ECO stage of ``0569b12``'s top found 29 ``scan_en`` pins over the slew
limit and 15 buffers behind tie cells, and repaired both (29 to 0). Its
rerouting lengthened the context table's read-data nets: its own timing
then read setup -0.051 ns at slow from the SRAM's ``A_DOUT`` to
``u_context_table.read_data[14]`` and one capacitance miss at
``A_DOUT[7]`` (0.07 pF against 0.06 pF). The stage repairs only the kinds
that failed before it, so it left them. The SRAM's read path has about
0.9 ns after its clock-to-output at 6.667 ns, and its read-data registers
must stay at its pins.

Sign-off's timing groups on these layouts (``signoff run --only``) passed
every group at the lane (setup +0.169 ns, hold +0.099 ns). At the top the
``scan_en`` pins passed, and two misses remain, both rows in
``signoff/pending``::

    fail setup/func_w/slow_1p08V_125C: -0.026859 ns (at least 0), u_context_table.u_sram.u_macro/A_DOUT[14] to u_context_table.read_data[14]$_DFF_P_/D; 2 of 7635 endpoints miss
    fail capacitance/func_w/slow_1p08V_125C: 1 pins over; worst u_context_table.u_sram.u_macro/A_DOUT[7] 64.66 fF (at most 64)

Hold was +0.055 ns at fast; clocks, sdc, constrained and exceptions
passed.

Lines from the ECO stage's metrics::

    scan_enable_slews_before     29
    scan_enable_slews_after      0
    scene_func_w_slow_repaired   setup -0.051 tns -0.086 hold 0.240 tns 0.000
    Warning: eco: setup violation left, func_w_slow alone -0.051
    Warning: eco: limits violation left, func_w_slow alone 0/1/0

8. Shift outputs, the table's read rows and the lane's tree
===========================================================

**Sign-off refused the shift budget at the pin.** Sign-off now fails its
``lock`` check where a file that is not locked sets ``timing.port.against``,
which the top's configuration did for the beam outputs in ``scan_shift``.
Timed from the tree's mean arrival instead, the layouts of ``0569b12``
missed output hold in shift (timing groups, ``signoff run --only``)::

    fail output_hold/scan_shift/slow_1p08V_125C: -0.33605 ns (at least 0), g_lane[1].u_output.m_tvalid$_DFF_PN0_/Q to m_beam1_tvalid; 152 of 214 endpoints miss
    fail output_hold/scan_shift/fast_1p32V_m40C: -0.19361 ns (at least 0), g_lane[1].u_output.m_tvalid$_DFF_PN0_/Q to m_beam1_tvalid

Delay on the outputs cannot serve: hold in shift wants the data at the
port after the tree's mean arrival (3.3 to 3.5 ns at slow), and setup in
``func_w`` wants it before 3.767 ns, so clock-to-output and the port
buffer (0.65 ns) leave no window. The bank's clock therefore differs by
mode: ``u_test_bank``, a test mux of its own, takes the OR of the gated
sources in the functional modes (the early branch) and ``clk_scan``
through delay cells in shift, which the clock-tree stage adds until the
bank reaches the core's mean at both corners.

**First build of the bank mux** (``f8d2a19`` less its last edits). The
bank's mean insertion rose from 2.61 to 3.98 ns: a lockup latch stood on
the bank mux's net, outside the tree, and the mux drove 0.70 pF to it and
to the trunk (1.16 ns). The stage now moves every load of that net onto
the branch, and stops if a load other than a bank register lies more than
100 um from the bank.

**Second build.** The bank was padded to the core's mean at the slow
corner only, which left it early at the fast one; hold repair put a
0.35 ns delay cell on the outputs and ``func_w`` output setup fell to
-0.053 ns. Padding to the mean at both corners (4 to 6 cells) removed the
hold cells from the outputs: the ECO stage ended at +0.069 ns setup and
+0.228 ns hold, and shift output hold at +0.197 ns.

**The context table's read nets.** Behind the full keep-out the nearest
row lay 200 um from the table's middle read pins, so ``A_DOUT`` nets ran
270 to 360 um and reached the pins' 64 fF limit (the two pending rows of
``0569b12``). The table now has three rows below and one above, and the
two lowest rows run under it one row clear of its pin edge. The longest
read net fell from 357 um to 107 um, and sign-off's timing groups on that
build passed both former pending items (setup +0.113 ns, hold +0.065 ns).

**A detour on** ``clk_scan``. The same run failed port skew in shift,
1.241 ns against 1.2 ns, with the register domain's registers at 6.70 ns
against a mean of 5.46 ns. Placement had buffered ``clk_scan`` toward the
bank mux while that mux sat by its loads in the east, so the net ran
2.6 mm east and back to the corner after the clock-tree stage moved the
mux home, 2.7 ns before the core's test mux. The stage now removes the
buffers on the clock ports' nets when it moves the muxes. The register
domain's scan branch then needed 7 delay cells instead of 20.

**The lane's tree balanced by delay** (``428e733``). Relays and heads are
inverter pairs, gate copies split at SRAM rows, long clock nets take a
double-width rule, and after the tree the stage moves relays and steps
early branches down by arrivals estimated on a global route with the
extraction rules, the LEF's cut resistances and each corner's
capacitance. A placement estimate read the routed lane's latest sink
0.3 ns early. The routed lane reads 1.085 to 1.455 ns at slow (0.370 ns
spread; ``f98007d``: 1.151 to 1.776 ns) and 0.483 to 0.705 ns at fast.
The 1.3 ns share is still missed by 0.155 ns, in the north-west trunk,
which detours around the SRAM rows.

**The lane's die area.** The lane's whole sign-off run on those layouts
failed its die-area goal: synthesized at 6.667 ns, its cells filled
1.9228 mm2 at 52.0%, 0.15% over the locked 1.92 mm2. The lane now starts
at 52.2% (52.18%, within the floorplan check's 1% of 52%) and its die is
1.9153 mm2. On that placement the routed lane reads 1.178 to 1.609 ns
of clock insertion at slow, and its timing groups, placement, size and
goals pass (setup +0.069, hold +0.052 ns, power 72.48 mW).

**Hold cells on the outputs again.** With the new lane the clock-tree
stage's hold repair put a 0.39 ns delay cell on ``m_beam1_tvalid``
(``func_w`` setup -0.064 ns after the ECO): the constraints' reference in
shift is the register nearest the mean of every register, which the
lanes' registers dominate, and it lay later at the fast corner than the
top registers' mean that the padding aimed at. The stage now reads the
modes again on the built tree and pads until the beam outputs also keep
a hold margin in both shift scenes. No hold cell stands on an output
since.

**Skew in shift.** The flat clock report (``make clock-report``) then
failed in ``scan_shift`` at slow, where the bank is the latest sink and a
lane's the earliest. Three attempts were made, each a full build of the
top from the clock-tree stage, with the figures of the flat report:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Bank's scan padding
     - Skew, shift, slow
     - Bank, latest
     - Other result
   * - delay cells to the top registers' mean at both corners
       (``2a03f4f``)
     - 0.769 ns
     - 3.234 ns
     - a hold cell on an output once the lane changed (``func_w`` setup
       -0.064 ns)
   * - delay cells until the outputs keep 0.10 ns of hold in shift
       (``09319ce``)
     - 0.979 ns
     - 3.438 ns
     - every sign-off timing group passes
   * - buffers until the outputs keep 0.06 ns of hold (not committed)
     - 0.758 ns
     - 3.246 ns
     - slew on ``test_mode``'s net 0.98 ns against 0.80 ns in sign-off

The limit is 0.7 ns. The delay cells grow 3.4 times from fast to slow and
buffers about 2.2 times, against about 1.7 times for the bank's
wire-dominated trunk, so padding the bank to the reference at the fast
corner leaves it late at slow. The lanes' own spread (0.43 ns at slow)
and their arrival 0.27 ns before the tree's mean take up the rest. The
second layout is the release candidate, and the skew in shift stays an
open item with its best figure of 0.758 ns. In ``func_w`` and ``func_n``
the flat skew is 0.643 ns, within the 0.7 ns limit and over the 0.6 ns
target.

**The timed simulation.** On ``2a03f4f``'s layouts it failed 3 of 401
inside cases at slow (shortest referred phase 3.322 ns of 3.333) and, at
7.512 ns, 2 of 418 at fast. A trace of one case showed the core test
mux's output falling 11 ps early::

    DBG 806773.5010 ... or=0 core=1     (A0 falls, output falls 0.274 ns later)
    DBG 806780.1680 ... or=0 core=1     (A0 falls, output falls 0.263 ns later)

The bench ran ``clk_scan`` at 25 MHz in every case, and the simulator
takes the arc of the input that changed last, so a ``clk_scan`` edge lent
the mux's A1 arc (0.262 ns) to an edge that A0 caused (0.273 ns). On
``0569b12`` the A1 arc was the slower one, which only lengthened phases.
``clk_scan`` runs in shift only and every case is functional, so the
bench now holds it low; on the same layout and SDF every inside case
passes at both corners.

9. The lane's tree, one level shorter
=====================================

On the layouts of ``09319ce`` the routed lane read 1.178 to 1.609 ns of
clock insertion at slow, over its 1.3 ns share. Its latest sink, an SRAM
clock pin in the north-west, sat behind six stages (root, relay, head and
three levels) of 0.19 to 0.28 ns each. With 7,149 sinks and a fanout of 8
the tree needs fewer levels. The stage now builds free branches with one
level between leaves and heads, each clock gate drives at most two leaves
itself (with copies of the gate for further groups) in place of the
buffer that stood after it, relays of branches behind an SRAM row stand
on the path through the channel beside the rows, and early branches are
held back by smaller cells and then by delay buffers. Three builds of the
lane from its clock-tree stage gave the following figures (routed, slow,
``func_w``; setup and hold in the flow's own timing).

.. list-table::
   :header-rows: 1
   :widths: 40 22 12 13 13

   * - Build
     - Insertion
     - Spread
     - Setup
     - Hold, fast
   * - ``09319ce``
     - 1.178 to 1.609 ns
     - 0.431 ns
     - +0.070 ns
     - +0.041 ns
   * - one level fewer, gates drive their leaves, relays and roots
       rearranged
     - 0.887 to 1.500 ns
     - 0.613 ns
     - +0.083 ns
     - +0.092 ns
   * - and delay buffers ahead of early branches, relays on the channel
       path
     - 1.109 to 1.410 ns
     - 0.301 ns
     - +0.130 ns
     - +0.047 ns
   * - and a 0.10 ns margin under the latest sink (kept)
     - 1.108 to 1.393 ns
     - 0.286 ns
     - +0.055 ns
     - +0.099 ns

The 1.3 ns share is still missed by 0.093 ns, over the whole north half
of the lane (about 1,200 sinks above 1.30 ns). The SRAM rows span x = 8
to 710 um and block Metal1 to Metal4, and the clock pin sits at x = 505
um, so every wire to a region behind a row runs up the east channel: the
north-west registers lie about 2.3 mm of wire from the pin. The routed
trunk reaches its northern relays 0.03 to 0.14 ns after the global-route
estimate, its nets jogging through the channel with about 20 single-cut
vias each. The clock gate has one drive strength, and gate and leaf
alone take about 0.48 ns. This is the third recorded attempt at the
share (release 1.2's tree, the balance by delay of section 8, and this
one); the share stays an open item with 1.393 ns, limited by the macro
rows' blockage and the gate's drive. The tree now has 2,489 cells and
gates (1,809 before), 307 of them delay buffers.

10. Clock balance of lanes, top and bank
========================================

**Cause.** On the layouts of ``09319ce`` the flat skew in ``scan_shift``
was 0.979 ns, between a lane's earliest register (2.459 ns) and the output
bank (3.438 ns). Two things put it there. First, the top's clock-tree stage
compared each lane pin, plus the latency of the lane's view, with the top
registers' mean on a placement estimate, which read that mean at 3.208 ns
where the routed top gave 3.545 ns, so no lane was padded and every lane
shifted about 0.3 ns ahead of the top. Second, the bank's scan input was
padded with delay cells to the top registers' mean at both corners, and
those cells grow 3.4 times from the fast to the slow corner.

**Estimate.** A global route of the built tree, extracted with the rules
and the cut resistances and read at each corner's capacitance, was
compared with the placement estimate and the routed top of ``09319ce``
(``func_w``, slow):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Estimate
     - Top registers, mean
     - Lane clock pins
   * - placement
     - 3.208 ns
     - 1.803 to 1.882 ns
   * - global route, nominal capacitance
     - 3.366 ns
     - 1.808 to 1.837 ns
   * - global route, corner capacitance
     - 3.486 ns
     - 1.866 to 1.897 ns
   * - routed and extracted
     - 3.545 ns
     - 1.892 to 1.948 ns

The last estimate gives the gap between the top's registers and each lane
pin within 0.01 ns of the routed one. The clock-tree stage now reads both
sides on it, in a session of its own (``flow/top_balance.tcl``), and pads
each lane pin until the middle of the lane's view latency span comes within
0.10 ns of the top registers' mean. The same global route in the stage's
own session left placement's buffers on the bank's output nets in the
repair that followed (``func_w`` -0.80 ns against +0.10 ns without it),
which is why it runs apart.

**Bank.** The bank's scan padding now aims only at the beam outputs' hold
(0.10 ns in both shift scenes), with buffers, whose delay grows about 2.2
times from fast to slow, and it runs after the setup repair. Padded ahead
of that repair, 144 of the 152 outputs lost their margin to the repair's
faster output paths and took delay cells in the hold repair.

**test_mode.** A run with buffer padding failed sign-off's slew check on
the test muxes' selects (0.94 ns against 0.80 ns). Placement had buffered
``test_mode`` toward the muxes while they sat by the reset logic, so the
selects hung at the end of 15 buffers that ran 2 mm east and back to the
corner. The corner cells' ``test_mode`` loads now take a buffer of their
own at the corner.

**The last setup miss.** With the clocks balanced, one endpoint missed
setup (sign-off -0.024 ns, slot counter into lane 0's slice, through an
``inv_1`` driving 75 fF at 0.48 ns of slew). The ECO stage's repair, which
times every mode and corner in one session, read the input captures
0.5 ns short there (the forwarded core clock mixes the corners' latencies)
and took back every step. The top's ECO now also sizes up each driver
above 0.25 ns of slew on the worst path of every end that misses setup in
its own slow session: seven cells took that path from -0.132 ns to
+0.012 ns in the flow's timing.

The attempts, each a build of the top from its clock-tree stage, the
first seven on the lane of ``09319ce`` and the last two on the lane of
section 9 (figures of the flat clock report, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 46 13 13 28

   * - Change
     - Skew, W
     - Skew, shift
     - Other result
   * - lanes on an in-session global route (nominal capacitance, two of
       four padded), bank by hold 0.06 ns with delay cells (7 threads)
     - 0.610 ns
     - 0.740 ns
     - placement at 7 threads differs; output setup -0.69 ns
   * - the same with buffers on the bank (7 threads)
     - 0.609 ns
     - 0.609 ns
     - select slew 0.94 ns in sign-off
   * - corner capacitance, lanes padded to the top's latest register
     - 0.509 ns
     - 0.509 ns
     - repair left output paths at -0.80 ns
   * - estimate in its own session, ``test_mode`` at the corner
     - 0.521 ns
     - 0.558 ns
     - 145 outputs took delay cells
   * - lanes padded to the top's mean, bank target 0.10 ns
     - not run
     - not run
     - 148 outputs took delay cells
   * - bank padded after the setup repair
     - 0.476 ns
     - 0.517 ns
     - sign-off timing: one miss, -0.024 ns
   * - ECO sizing of weak drivers
     - as above
     - as above
     - flow +0.012 ns
   * - the lane of section 9 (``5eb13bf``, kept)
     - 0.381 ns
     - 0.620 ns
     - sign-off timing passes, +0.122 ns
   * - and lanes padded to within 0.05 ns of the top's mean
     - 0.360 ns
     - 0.533 ns
     - sign-off setup -0.130 ns at an input capture
   * - and a second ECO pass (``eb6a9c1``, kept, section 12)
     - 0.360 ns
     - 0.531 ns
     - sign-off timing passes, +0.030 ns

On the last layout the ECO stage's repair of ``scan_en`` slews and tie
buffers moved cells on the input captures' delay chains, and the path
from ``s_beam1_tdata[16]`` ended 0.130 ns short in sign-off, after the
stage had judged which kinds to repair, so the layout of ``5eb13bf`` stood
at first (section 12 takes the attempt up again). Its flat skew in ``scan_shift``, 0.620 ns, is within the 0.7 ns limit and
0.020 ns over the 0.6 ns target: the bank's scan branch, padded until the
outputs keep their hold, is the latest sink (3.346 ns) and lane 1's
earliest register (2.725 ns) the earliest, two buffers of about 0.1 ns
in front of that lane's pin leaving its middle 0.10 ns before the top's mean.

11. Release run of ``69d4f99``
==============================

A clean checkout of ``69d4f99``, placed beside the lock, ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` into an empty build folder in 49
minutes. Both levels passed sign-off under the release bars, every own step
passed, and both final DEFs equal the main build's::

    SIGNOFF PASS xbc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 31 passed; not applicable: frozen, rebuilt, faults
    clock report: PASS
    scan: top PASS
    timed slow: PASS at clk_wb 6.667 ns, 401 of 401 inside cases, 9 of 19 outside cases with a fault
    timed fast: PASS at clk_wb 6.667 ns, 401 of 401 inside cases, 9 of 19 outside cases with a fault
    port check: PASS

Two targets stay missed after three recorded attempts each: the lane's
1.3 ns clock share (1.393 ns, section 9) and the 0.6 ns skew target in
``scan_shift`` (0.620 ns, section 10). Release 1.3 is therefore not signed
off.

On the main build of the same layouts the timed simulation at 133.12 MHz
(``TIMING_PERIOD=7.512 make timed-sim``, not part of ``make signoff``) passed
418 of 418 inside cases at both corners, shortest referred phase 3.756 ns of
3.756.

12. Lanes within 0.05 ns and a second ECO pass
==============================================

**Cause.** The attempt at the end of section 10 padded the lanes to within
0.05 ns of the top registers' mean and met the 0.6 ns target in
``scan_shift`` (0.533 ns), but the ECO stage decides which kinds to repair
once, from the routed layout. Its first pass repaired 16 ``scan_en`` pins
over the slew limit and 13 buffers behind tie cells, and the rerouting
cost an input capture 0.130 ns of setup. The stage saw the miss in its
closing sessions and only warned.

**Fix.** The ECO now makes further passes where the level allows
(``eco_passes``, 2 at the top, 1 in the lane). A later pass takes the kinds
that the sessions of each mode and corner still show after the one
before, prints them, and repairs, routes and times again. The lanes are
padded to within 0.05 ns (``lane_pad_tolerance``), which gave lanes 1 and
3 a third ``buf_8`` (pads 6, 3, 3 and 3 against 6, 2, 3 and 2). The lane's
layout is unchanged, its final DEF byte for byte. The review of the change
(findings R58 to R67) found that the ECO's session also times every scene
without parasitics, and that most of the second pass's 97 resizes worked
on ends that met in the sessions of each mode and corner (R58), so which
repair took the input capture back is not shown. A rebuild with the
per-pass log of ``039a1bd`` (byte-identical layouts) shows that the second
pass started from ``func_w`` at slow at -0.068 ns in its own session.
Sign-off passes on the result.

The figures of the two layouts are given in the following table (slow
corner, sign-off's whole runs and the flat clock report unless named).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``5eb13bf``
     - ``eb6a9c1``
   * - top sign-off
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (30)
   * - top setup / hold (fast)
     - +0.122 / +0.068 ns
     - +0.030 / +0.067 ns
   * - top power
     - 355.66 mW
     - 355.60 mW
   * - flat skew, ``func_w`` and ``func_n``
     - 0.381 ns
     - 0.360 ns
   * - flat skew, ``scan_shift``
     - 0.620 ns
     - 0.531 ns
   * - flat skew at fast, every mode
     - 0.261 ns
     - 0.306 ns
   * - insertion, ``func_w``
     - 3.24 to 3.62 ns
     - 3.32 to 3.68 ns
   * - output bank insertion
     - 2.76 to 2.83 ns
     - 2.74 to 2.80 ns
   * - ``clk_reg`` insertion
     - 1.347 to 1.361 ns
     - 1.423 to 1.439 ns
   * - flat timing, ``func_w`` setup / hold (fast, worst mode)
     - +0.065 / +0.040 ns
     - +0.065 / +0.052 ns
   * - beam outputs with a delay cell
     - 58
     - 2
   * - ECO cells added, resized, moved, removed
     - 27, 0, 0, 17
     - 93, 151, 81, 16
   * - ECO passes
     - 1
     - 2

In ``scan_shift`` the bank's scan branch stays the latest sink (3.339 ns)
and the earliest register now arrives at 2.808 ns. With the lanes later
against the bank, only 2 beam outputs kept a delay cell for shift hold
(finding R52). The price is setup: the worst end in sign-off is
``s_beam1_tid[0]`` into ``g_beam[1].u_capture.sample_context[0]`` at
+0.030 ns, where the flow reads +0.096 ns. With sign-off's SPEF the flow
reads +0.032 ns on that path, so the gap lies in the extraction, as in the
lane's correlation (section 3, finding R61). The ``clk_reg`` rise of
0.07 ns and the fast skew were not traced (R65); both are far inside their
limits.

The fourth attempt at the 0.6 ns skew target meets it on a layout that
signs off, and the target is closed. The shift hold and the sign-off
excerpts of this layout::

    SIGNOFF PASS xbc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=355.6 period_ns=6.667 setup_slack_ns=0.029934 hold_slack_ns=0.067151
    scan_shift  slow   clk_scan   32111   2.808   3.339   2.987   0.531   0.798  PASS
    func_w      slow   clk_core   31867   3.323   3.683   3.501   0.360   0.676  PASS

Every own script passed on this layout: flat timing, the clock report,
scan shift (28 of 28 top chains, 6 of 6 lane), four-state, and the timed
simulation at 6.667 ns (401 of 401 at both corners) and at 7.512 ns (418
of 418), with the probe of section 14.

13. Settling of the clock mux at 150 MHz
========================================

The specification's table of settling times held the figures of the
133.12 MHz plan, and its worst figures had not been derived again. They
were derived again from the RTL of the mux, checked against the old
figures, and taken a second time with the routed wires of the layouts of
``5eb13bf`` under tighter bounds that a new check holds.

A synchronizer counts 3 cycles of its own clock from the arrival of its
input in the worst case (one of waiting, one for a metastable first stage,
one for the second stage) and 2 at zero delay. The terms of each row are
given in the following table, with the old source o, the new source n and
the selected source s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Worst figure
   * - ``MODE`` write, old source running
     - X8 into o + 3 o + X9 enable o to n + 4 n
   * - ``MODE`` write, old source stopping inside the switch
     - X8 into o + 3 o + X9 toggle o to n + 10 n (3 for the toggle
       synchronizer, 4 until the quiet count reaches 3, 2 for the enable,
       1 to the pulse)
   * - Release of ``rst_core_n``, other source running
     - X7 + 4 s
   * - Release of ``rst_core_n``, other source stopped with its gate on
     - X7 + 12 s (3 for the source's reset synchronizer, 6 for the quiet
       count from -3, 2 for the enable, 1 to the pulse)

With the wires at the 133.12 MHz plan's bounds (7.512 ns, and 10.416 ns
for X8 into the ``clk_nb`` synchronizer) these terms give every old worst
figure. The old table's first-row figures ran to the new enable (71.7 and
68.8 ns) and to the first pulse (79.2 ns), its second row to the new
enable, and its third and fourth rows to the first pulse. The fourth
row's ``func_w`` figure is 97.656 ns, which the old table cut to 97.6 ns.
The old simulated figures gave the worst of both directions in both
columns, and the old 81.5 ns of the fourth row came from a retry case,
where a core reset inside a switch from a stopped ``clk_nb`` restarts at
82.095 ns.

``make mode-switch`` gave the zero-delay figures at both periods (320 of
320 cases each, worst write settling 42.648 ns at 6.667 ns and 45.295 ns
at 7.512 ns). The new check ``make mux-wires`` (``scripts/mux_wires.tcl``)
times the routed wires of the mux on sign-off's slow extraction, in
``func_w`` with the settled enables of X3 lifted, and fails on a wire over
its checked bound, on a group without paths, on a path that no max delay
exception covers and on a missing database or extraction. On ``5eb13bf``::

    X7  rst_core_n to mux resets          6   5.037   5.262   6.00  PASS
    X8  MODE to wb enable                 1   2.407   2.653   3.00  PASS
    X8  MODE to nb enable                 1   2.511   2.730   3.00  PASS
    X9  wb enable to nb enable            1   0.757   0.956   1.50  PASS
    X9  nb enable to wb enable            1   0.853   1.099   1.50  PASS
    X9  wb toggle to nb stop detector     1   0.337   0.559   1.50  PASS
    X9  nb toggle to wb stop detector     1   0.530   0.862   1.50  PASS
    X9  wb enable to nb override          1   0.356   0.590   1.50  PASS
    X9  nb enable to wb override          1   0.568   0.920   1.50  PASS
    mux wires: PASS

It was seen to fail with ``MUX_WIRES_BOUNDS="X8 2.5"`` (two FAIL lines), in
``scan_shift`` (``X7 ... FAIL, no paths``), on a missing SPEF or database
and on an unknown bound, each with exit status 1. The branch for a path
under no exception was not seen to fail. ``rst_core_n`` passes 30 buffers
and the ``test_mode`` gate on its way to the mux and uses 5.3 ns of its
6.667 ns. On the layouts of ``eb6a9c1`` the check passes with X7 at
4.045 ns, X8 at 2.643 and 2.732 ns and X9 at 1.051 ns at most, and the
specification gives those figures.

The worst figures before and after, in ns at 150 MHz with the 133.12 MHz
figures in parentheses, are given in the following table.

=================================== ===== =============== ============= ============== ==========
Row and target                      Limit Old table       Exception     Checked bounds Verdict
=================================== ===== =============== ============= ============== ==========
Write, running, ``func_w``          62.5  (79.2)          75.0 (79.2)   62.4 (65.8)    met at 150
Write, running, ``func_n``          62.5  (79.2)          75.0 (79.2)   66.2 (68.7)    listed
Write, stopping, ``func_w``         150   (116.8 enable)  115.0 (124.3) 102.4 (110.9)  met
Write, stopping, ``func_n``         150   (131.3 enable)  137.5 (141.7) 128.7 (131.2)  met
Release, running, ``func_w``        40    (37.6)          33.3 (37.6)   32.7 (36.0)    met
Release, running, ``func_n``        40    (49.2)          48.3 (49.2)   47.7 (47.7)    listed
Release, stopped, ``func_w``        73.3  (97.6)          86.7 (97.7)   86.0 (96.1)    listed
Release, stopped, ``func_n``        114.6 (132.5)         131.7 (132.5) 131.0 (131.0)  listed
=================================== ===== =============== ============= ============== ==========

Only the switch to ``func_w`` at 150 MHz closes, 0.08 ns inside 62.5 ns.
A switch to ``func_n`` would need its ``MODE`` and enable wires within
0.84 ns together (3.61 ns routed), and cannot meet 62.5 ns at 133.12 MHz
at any delay. The restarts exceed 40 ns in ``func_n`` and 11 cycles behind
a stopped source by their cycles alone. These figures stay listed in the
specification. The figures count a full cycle for each metastable first
stage on top of the cycle of waiting, as the old table did; without it
every row but the restart behind a stopped source would meet its limit
with the checked bounds. The check reads the slow corner only, and X10 to
X12 do not enter the table and were not bounded again.

14. Timed probe of the output bank's clock
==========================================

The timed simulation now holds ``clk_bank`` to the same phase rule as
``clk_core`` (no phase under half the ``clk_wb`` period in force, less the
probe's own steady shrink), at the bank's test mux output and at one
register on each of the branch's 20 leaf nets. A case also fails when the
core mux shows both phases and a bank probe does not. The ``clk_core``
probes, rule and case lines are unchanged. ``make signoff`` now runs the
bench at both periods (``timed-sim``, ``timed-sim-plan``). On the layouts
of ``eb6a9c1`` (phases in ns, raw shortest high and low, then referred):

====== ====== ========= ============= ========== ============= ========== ========
Period Corner Inside    ``clk_core``  Referred   ``clk_bank``  Referred   Settle
====== ====== ========= ============= ========== ============= ========== ========
6.667  slow   401 / 401 3.462 / 3.205 3.333      3.464 / 3.151 3.334      47.868
6.667  fast   401 / 401 3.388 / 3.279 3.333      3.389 / 3.244 3.334      43.448
7.512  slow   418 / 418 3.885 / 3.627 3.756      3.887 / 3.573 3.756      49.696
7.512  fast   418 / 418 3.811 / 3.701 3.756      3.812 / 3.666 3.756      46.916
====== ====== ========= ============= ========== ============= ========== ========

The check was seen to fail on the layouts of ``5eb13bf`` with its limit
raised to 3.340 ns by ``+bank_phase_ns`` (281 of 401 inside cases failed
at both corners, each on the bank's low phase alone, with the
``clk_core`` figures unchanged), and with the bank mux probe on
``clk_scan``, which the bench holds low (0 of 401 passed). The registers
are picked from this layout's leaf groups, so a tree with other groups may
leave a leaf unwatched until the pick is renewed. Phases are referred to
each probe's steady shrink, so the tree's own duty distortion is not
judged (the bank registers' steady low phase is 3.148 ns at slow on
``5eb13bf``). The bank's scan side and its lockup latch are not exercised,
since the bench is functional only.

15. Release run of ``587e1ea``
==============================

A clean checkout of ``587e1ea``, placed beside the lock, ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` into an empty build folder in 46
minutes. Both levels passed sign-off under the release bars, every own
step passed, and the final DEFs of both levels and the top's netlist equal
those of the main build of ``eb6a9c1``::

    SIGNOFF PASS xbc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing: PASS
    clock report: PASS
    mux wires: PASS
    scan: top PASS
    mode switch: PASS at 6.667 7.512 ns
    timed slow: PASS at clk_wb 6.667 ns, 401 of 401 inside cases, 9 of 19 outside cases with a fault
    timed fast: PASS at clk_wb 7.512 ns, 418 of 418 inside cases, 9 of 19 outside cases with a fault
    port check: PASS

The flat skew in ``scan_shift`` is 0.531 ns there as well, so the 0.6 ns
target is met. The lane's 1.3 ns clock share stays missed (1.393 ns, three
attempts, section 9), and ``signoff/pending`` lists it, so release 1.3 is
not signed off. CI passed 18 of 18 on the same commit at 6 threads from a
clean clone with an empty HOME.

16. Antennas behind the lane pins
=================================

At the top of ``eb6a9c1`` 9 lane inputs have no antenna cell of their own,
since a later repair rebuffered their nets, and rest on the lane
abstract's antenna values. Sign-off's deck counts a diode that only a
higher metal joins to the gate. A copy of the kit's antenna deck, changed
so that a net with such a diode still counts its full ratio, ran on the
top's final GDS with the lanes merged (482,815 instances in ``xbc_lane``)
in 17 minutes::

    klayout -b -r strict.drc -rd input=xbc_top.gds -rd topcell=xbc_top -rd report=antenna.lyrdb

It reported no item in any of its 31 rules (Ant.a to Ant.i, each metal
and via). The run is a probe: it was not seen to fail on a bad input, and
the copy of the deck is not part of the repository.
