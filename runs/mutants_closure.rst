.. ======================================================================
.. mutants_closure.rst
.. Surviving mutants of both levels and their closure
.. ======================================================================

=====================================
Mutant closure
=====================================

.. sectnum::

Lane
====

The lane's sign-off mutant check ran the top-level bench with the mutants
in every lane copy, so it judged only the top's ports. Two of its six
survivors are faults that only the lane's own ports show. Its bench is
therefore now a lane-level bench, ``tests/lane/xbc_lane_tb.sv``, which
drives the lane ports slot by slot and checks every output bit-exact
against the reference model. Its eight runs are listed in the following
table and take 0.43 s of simulation together.

============== ============== =====================================================
Test           Seeds          Content
============== ============== =====================================================
``workload``   1              one carrier filling the lane, then five at random;
                              throughput and convergence
``contexts``   2, 12          all 32 contexts in turn and at random, bursts of one
                              context, enables changed in traffic, clears
``clear``      3, 13          clears in the slot of a sample of the same context,
                              one and two slots after it, of idle contexts, alone
``saturation`` 4              full-scale samples and extreme shifts and initial
                              frequencies; counts both limits of the cancelled
                              sample
``resets``     5, 15          12 resets in mid-traffic, with the clock running or
                              stopped, then a burst from the first slot and every
                              context uncleared
============== ============== =====================================================

Every run also checks that ``out_ctx`` and ``out_data`` hold between outputs,
that no control output is unknown, and that each dropped sample gives one
``sts_drop`` cycle. The saturation run fails when the cancelled sample never
reaches its negative limit in I and Q and its positive limit in Q; with small
samples and slow steps it was seen to fail so. The record of the run is:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 186 s
   all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   figures: bench_lane_cycles_per_sample=8 bench_cancelled_negative_limit_imag=189

Coverage of the lane by the new bench is 333 of 333 lines and 158 of 158
branches, and every run passes on the synthesized and the final netlist from
three random starts and from all ones (``--only coverage,gatesim``).

The survivors of the earlier run are given in the following table.

====== ===================================================== ===============================
Number Mutant                                                Outcome
====== ===================================================== ===============================
19     carrier ``g_context[7].frequency_q`` never reset      caught by ``test=resets,seed=5``
91     ``out_ctx`` loaded in every cycle                     caught by ``test=clear,seed=3``
5      ``tokens`` stage 9 tap field never reset              equivalent, 2.1
9      bit 17 of ``difference_imag`` stuck at 0 in the      equivalent, 2.2
       negative limit comparison
20     ``imag_imag`` bit 8 stuck at 1 while held             equivalent, 2.3
107    ``imag_real`` loaded in every cycle                   equivalent, 2.3
====== ===================================================== ===============================

Mutant 19 survived because the top stops ``clk_core`` during a core reset but
still gives the lane two edges before the release. The carrier banks' gates
are open in reset, so those edges copy context 0's cleared frequency into
every context. The resets run now also resets the lane with its clock
stopped, so only the asynchronous reset clears the banks, and context 7 then
keeps its old frequency. Mutant 91 changes ``out_ctx`` between outputs,
which the top never passed to its ports.

Equivalent mutants
==================

Stale tap field
---------------

Mutant 5 removes the reset of the tap field of token stage 9 alone. That
field reaches only the tap write address at stage 19, and it travels there
with its own stage's active bit, which is reset, so the write port stays
idle.

Negative limit comparison
-------------------------

Mutant 9 clears bit 5 of the rounded sum only inside the comparison with
-2048. A value from -2048 to -1 has that bit set only when it is -2016 or
more, and clearing it leaves it at -2048 or more, while a value below -2048
stays below. The comparison is therefore unchanged for all of its 2^18
inputs, which was also checked exhaustively. The saturation run still
reaches this limit 189 times (seed 4).

Rotator products
----------------

Mutants 20 and 107 change a product register only in cycles where it would
hold. The sums are read in phases 6, 1 and 4, each straight after a load in
phases 5, 0 and 3, so a held value is never read while ``in_slot`` keeps its
8-cycle grid, which the interface requires. A side run with one slot cut to 4
cycles in mid-traffic (outside the interface) changed 381 and 723 of 2080
outputs, and none without the mutants' change.

Top
===

The top's bench is unchanged. Its last run on the current RTL gave the
figures in the following table, against the earlier record.

============ ============ ============
Draw         Before       After
============ ============ ============
all          29 of 30     29 of 30
control      18 of 20     18 of 20
============ ============ ============

Its three survivors are equivalent under the interface, as given in the
following table.

====== =========================================== ===================================
Number Mutant                                      Reason
====== =========================================== ===================================
12     ``u_context_table.select_q`` stuck at 1     3.1
106    ``u_lane2.u_timing_error.last_real`` loaded 3.2
       in every cycle
110    ``u_lane3.u_sequencer.token_address`` never 3.3
       reset
====== =========================================== ===================================

Context table select
--------------------

Mutant 12 selects the table in every cycle. In a register cycle with no
access neither read nor write is set, so the macro does nothing. In a lookup
cycle with no sample it reads a word that reaches the lane with ``in_valid``
low, and the lane keeps a descriptor without a sample out of every write-back,
forward and output.

Timing history
--------------

Mutant 106 loads ``last_real`` in every cycle instead of phase 7. Its source
changes only at the end of phase 6, so every load after phase 7 repeats the
same value before the rotator reads it in phase 3. A lane copy with this
change passes all eight runs of the lane bench, and even a cut slot changes
none of 2080 outputs.

Stale token after a reset
-------------------------

Mutant 110 lets the address-stage token keep its value through a core reset.
The resets run of the lane bench checks for a stale token. It stops the
clock during the reset and starts a burst of one context in the first slot
after the release. A lane copy without that reset passes it and the
other seven runs, and the cut-slot run shows no difference either. The stale
token runs ahead of the first sample's own tokens, so a tap that it writes is
written again by that sample's write-back. Its reads are masked, because the
first three samples after a reset neither read taps nor output, and the
forwarding reads only the slots of samples after the reset. At the top no
sample reaches a lane before ``CTX_ENABLE``, cleared by the reset, is written
again.

Not run
=======

The top's coverage and gate-level runs were not repeated, since its bench
did not change. The mutant counts of the top come from RTL that is still
being reworked (slot-multiplexed buses), so its draw will move when that
work lands.
