.. ======================================================================
.. power_1_2.rst
.. Release 1.2 power recovery runs
.. ======================================================================

=====================================
Release 1.2 power recovery
=====================================

Release 1.2 takes at least 15% of release 1.0's power out of both levels,
on a new base that carries release 1.1's interlock in its RTL. Power is
sign-off's figure, at the typical corner in ``func_w``, on the locked
benches' workload at the signed-off periods. The tables by group, unit and
register come from sign-off's ``power/instances.tsv``, grouped by
``scripts/power_groups.py``. Release 1.0's figures come from the clean
release run of ``d01f656`` (``release_1_0.rst``).

1. Result
=========

The figures of the two releases are given in the following table.

=========== ============ ============ ========== ==========================
Level       Release 1.0  Release 1.2  Change     Target
=========== ============ ============ ========== ==========================
lane        84.20 mW     67.25 mW     -20.1%     71.5 mW
top         372.8 mW     305.55 mW    -18.0%     317 mW (15%: 316.9 mW)
=========== ============ ============ ========== ==========================

The release 1.2 figures come from the whole sign-off runs with ``--record``
on the layouts of commit ``1ec8745`` (section 5). The top counts each lane
at the lane's own figure.

2. Changes and what each saved
==============================

**Banked delay lines.** Each tap engine carried three shift registers that
clocked every word at every edge: 1,241 flops at 8.7 uW each, 21.7 mW of a
lane for both engines. Each line is now a few lead stages, banks of words
behind one clock gate each, written in turn, and an output register that
takes the last word of the bank that shifts (specification, power section).
A word now clocks at one edge in 3 to 8.

**Gated per-sample registers.** The engines' history write registers, the
rotator's products and results, the context state and the timing error's
read registers load once a slot or a sample. They now load through a clock
gate in place of a feedback mux, which also saves the mux.

**Tree stage.** The lane's own tree builder gave each gate its own heads and
roots. With 38 more gates that needed 9 roots at the clock pin, against the
fanout limit of 8. The gates now join the nodes that the heads drive
(review finding R32). A gate whose registers spread beyond 400 um, or
number more than 64, gets a copy beside each further group, and a gate with
4 leaves or fewer drives them through a ``buf_8``. An earlier step fed a
gate of more than 8 leaves through a buffer beside it and joined it to the
heads; with the copies no gate has more than 8 leaves, so that path was
taken out (the routed lane is unchanged). The gated branches still arrive
later than the free ones (section 4).

**Synthesis effort.** The banked lines and their muxes added about 8,700 um2
to the lane at the default effort, which would have put its outline, at 52%
starting utilization, over the die-area goal of 1,920,000 um2. Synthesis at
high effort, which keeps the better of two builds, took 7,000 um2 off.

The lane's power by group is given in the following table, with release
1.0's cells and power first and release 1.2's second.

============================= ======== ======== ======== ======== ========
Group                            Cells       mW    Cells       mW   Change
============================= ======== ======== ======== ======== ========
flops and latches                7,268    38.02    7,356    23.78   -14.24
SRAMs                                4    21.45        4    21.45    +0.01
clock tree buffers               1,294    14.82    1,637    10.03    -4.80
logic                           21,662     5.97   21,686     6.80    +0.82
other buffers and inverters      8,351     3.81    8,508     4.68    +0.87
clock gates                         64     0.13      174     0.52    +0.39
============================= ======== ======== ======== ======== ========

By unit, the two engines and the tree hold the saving:

====================== ======== ======== ======== ======== ========
Unit                      Cells       mW    Cells       mW   Change
====================== ======== ======== ======== ======== ========
tap engine 1              8,677    28.65    8,720    23.02    -5.63
tap engine 0              8,709    28.28    8,753    22.53    -5.76
clock tree                1,294    14.82    1,701    10.18    -4.64
top level and repair     68,428     3.11   68,350     4.19    +1.08
u_rotator                 3,643     2.19    3,332     1.57    -0.62
u_carrier                 3,317     1.56    3,183     1.55    -0.01
u_context_state           1,083     1.41    1,103     0.27    -1.15
u_timing_error            3,092     1.12    2,988     0.94    -0.18
u_sequencer                 178     1.11      173     1.10    -0.01
u_input                     137     0.85      137     0.83    -0.02
u_slicer                  1,165     0.46    1,091     0.45    -0.01
u_combiner                  649     0.41      625     0.39    -0.02
u_output                    116     0.22      113     0.24    +0.02
====================== ======== ======== ======== ======== ========

Inside the two engines the old lines' 21.72 mW became 9.94 mW:

==================== ======== ======== ======== ======== ========
Register or unit        Cells       mW    Cells       mW   Change
==================== ======== ======== ======== ======== ========
u_taps                    574    16.65      573    16.61    -0.04
tap_delay               1,008     8.89        0     0.00    -8.89
forward                   840     7.32        0     0.00    -7.32
u_history                 574     5.99      574     6.01    +0.02
logic                  12,862     5.07   12,000     5.60    +0.53
vector_delay              640     5.51        0     0.00    -5.51
u_tap_delay                 0     0.00    1,362     3.27    +3.27
u_forward_second            0     0.00      644     2.56    +2.56
u_vector_delay              0     0.00      846     2.07    +2.07
u_forward_previous          0     0.00      584     2.04    +2.04
product_real               50     0.60       50     0.65    +0.04
tap_write_data_q           56     0.63       56     0.59    -0.05
==================== ======== ======== ======== ======== ========

The saving is smaller than the share of clocked words suggests. The banks'
output muxes and select logic toggle every edge (logic +0.82 mW), the
lead stage and the output register still clock every edge, and the first
word of each bank sees every input change. The tree has 343 more cells,
mostly under the 174 gates and their copies, but switches 4.80 mW less.
Other buffers and inverters grew by 157 cells and 0.87 mW, in part hold
buffers on the paths between the free flops and the gated banks (R33).

The top's own cells are given in the following table. Its RTL changed only
in the register port, and its own figure moved from 35.98 to 36.55 mW, mostly in repair
buffers.

============================= ======== ======== ======== ======== ========
Group                            Cells       mW    Cells       mW   Change
============================= ======== ======== ======== ======== ========
flops and latches                3,543    19.62    3,544    19.64    +0.02
clock tree buffers                 547     9.91      544     9.88    -0.03
other buffers and inverters      7,703     5.16    7,735     5.84    +0.68
logic                            8,266     0.66    8,278     0.56    -0.10
SRAMs                                1     0.62        1     0.62    +0.00
clock gates                          2     0.01        2     0.01    +0.00
============================= ======== ======== ======== ======== ========

3. Attempts
===========

The attempts that decided the design are given in the following table. Each
was judged at the floorplan's outline or at sign-off's power figure on the
routed lane, at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Design
     - Lane outline
     - Lane power
     - Outcome
   * - Circular buffers, one gate per word, one word written an edge,
       read through a full-width mux
     - 1,993,576 um2
     - not measured
     - Rejected: the read muxes added 39,300 um2, 4% over the die-area
       goal.
   * - Banks (vector 5 x 3, tap 4 x 4, written taps 3 x 2), default
       synthesis effort
     - about 1,932,600 um2, from 980,510 um2 of cells and macros
     - not measured
     - Rejected: over the goal by 8,700 um2 of cells.
   * - Same at high synthesis effort, vector 3 x 5
     - 1,914,384 um2
     - 71.615 mW
     - Missed the 71.5 mW target; the lines still took 11.0 mW.
   * - Tap line 8 x 2 and the gated per-sample registers
     - 1,907,842 um2
     - 67.563 mW
     - Met, but the vector banks of 100 flops left the tree stage's gate
       loop at its widest span, and skew at the tree stage was 1.348 ns.
   * - Vector 5 x 3 and the tree stage's wide-gate path
     - 1,913,475 um2
     - 67.131 mW
     - Met. Routed lane latency 1.028 to 1.566 ns, flat skew 0.675 ns.
   * - Gate copies beside spread registers (release 1.2)
     - 1,913,475 um2
     - 67.25 mW
     - Met. Routed lane latency 1.021 to 1.420 ns, flat skew 0.653 ns.

The tree stage was judged on the routed lane (``flow/timing_report.tcl``,
slow corner, ``func_w``) and the flat clock report. Three more structures
were tried on the same placement and dropped. Copies at the second level's
span of 200 um made 204 copies and took the routed skew to 0.972 ns. Every
gate, or every gate of more than 4 leaves, joining the heads a level up
needed 9 to 11 roots at the clock pin, and with far branches paired under
one root the near root drove 9 relays, both over the fanout limit of 8.

4. Left open
============

The lane's routed latency of 1.021 to 1.420 ns exceeds the specification's
1.3 ns share inside a lane (release 1.0: 1.038 to 1.229 ns), and the flat
skew of 0.653 ns exceeds the 0.6 ns target, though not the 0.7 ns limit
(release 1.0: 0.374 ns). The latest registers are the engines' history
write registers and the last banks of the delay lines, behind the kit's
single-drive gate, which takes about 0.25 ns to switch its driver.

Two of the suggested starting points were not taken in this release:

* The flow still times its routed stages on the nominal extraction, with the
  0.70 ns routed setup margin standing in for sign-off's corner
  capacitance, so repair still upsizes for a gap that it cannot read. No
  table compares the flow's and sign-off's slack on the worst paths.
* The clock mux's enable logic still sits by the register port, and the
  top's worst ``func_n`` path still runs from the clock corner to the
  register port and back.

Datapath registers kept their resets: on this kit every flop has a reset
pin, and one without a reset takes a tie cell, so removing resets saves
neither area nor power here.

5. Sign-off and own scripts
===========================

The layouts of commit ``1ec8745`` were built at 8 threads in the main
build. Their whole sign-off runs with ``--record`` gave, in 20 and 28
minutes::

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS xbc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The main figures are given in the following table, at the slow corner for
setup and the fast corner for hold.

======================== ============================ ============================
Figure                   Release 1.0 (``d01f656``)    Release 1.2
======================== ============================ ============================
lane power               84.20 mW                     67.25 mW
top power                372.8 mW                     305.55 mW
lane setup, ``func_w``   +0.484 ns                    +0.724 ns
lane hold                +0.076 ns                    +0.011 ns
top setup, W / N / shift +0.394 / +0.097 / +0.097 ns  +0.268 / +0.660 / +0.420 ns
top hold                 +0.068 ns                    +0.067 ns
lane static drop         0.072%                       0.059%
top static drop          0.192%                       0.302%
lane outline             1010.88 x 1893.78 um         1010.40 x 1893.78 um
top outline              4134.72 x 2067.66 um         4132.80 x 2067.66 um
mutants, lane            90% / 95%                    96.7% / 100%
mutants, top             100% / 90%                   100% / 95%
======================== ============================ ============================

The own scripts ran on the same layouts, and each passed: flat timing
(setup +0.527 / +0.685 / +0.446 ns, hold +0.068 ns), the clock report
(insertion 2.722 to 3.374 ns, skew 0.653 ns in ``func_w``), scan shift (6
of 6 lane and 28 of 28 top chains), four-state (1,310 checks), the timed
simulation (418 of 418 inside cases at each corner), the port check of the
hand-off views, the loop length, the mode switch (320 of 320 cases), the
review cases, the floorplan checks, the delay-line proofs and the gating
mutants (28 of 30 and 18 of 20 caught, against bars of 85% and 70%; the
clean run below drew 29 of 30 and 18 of 20 after a rename in the delay
line). The survivors of the gating draw are the mutants that remove the
gates' ``!rst_n`` term (R35) and two on the lane's scalar phase decode,
outside the gated storage, which a proof could not settle in its minute.

The lane's own equivalence proof (``make equiv-lane``, synthesis netlist
against the RTL) found no relation between the registers with the banked
lines and gave no verdict after 30 minutes, also with the reset named. The
banks' read select, which a reset keeps under the bank count, reads out of
range in the RTL (x) only from unreachable values. With the job's
``golden_x`` at ``dont_care`` the proof closes in 10 s, and a copy of the
netlist with a ``nand3`` of a bank mux swapped for a ``nor3`` is still
found not equivalent.

6. Release run
==============

A clean checkout of ``1616581`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` into an empty ``build/``, with an empty
environment but ``PATH``, ``HOME`` and ``TMPDIR``, in 36 minutes, and every
step passed::

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its record checks matched ``runs/signoff.csv``, its final DEFs have the
same SHA-256 as the main build's, and its figures equal those above (lane
67.25 mW, top 305.55 mW). The own scripts passed as in section 5. The lock
is not applicable in a checkout beside no locked files; ``signoff lock``
passes in the project's own checkout.
