.. ======================================================================
.. interface.rst
.. Kokanee-XBC ports, registers and access rules
.. ======================================================================

=====================================
Kokanee-XBC interface
=====================================

.. sectnum::

Top-level ports
===============

The block ``xbc_top`` has the ports in the following table. Every input is
sampled and every output launched on the rising edge of the clock named.
``clk_core`` is the mux output (``clk_wb`` in ``func_w``, ``clk_nb`` in
``func_n``), and the stream ports are timed against the source clock at the
block pin.

============================ ===== ======= ========== =====================================
Port                         Dir   Width   Clock      Function
============================ ===== ======= ========== =====================================
``clk_wb``                   in    1                  wideband source, 133.12 MHz
``clk_nb``                   in    1                  narrowband source, 96 MHz
``clk_reg``                  in    1                  register port clock, 20 MHz
``clk_scan``                 in    1                  scan shift clock, 25 MHz
``rst_core_n``               in    1       async      core reset, active low
``rst_reg_n``                in    1       async      register-domain reset, active low
``s_beamB_tvalid``           in    1       clk_core   beam B sample valid, B = 0..5
``s_beamB_tdata``            in    20      clk_core   [9:0] I, [19:10] Q, two's complement
``s_beamB_tid``              in    5       clk_core   context of the sample
``m_beamL_tvalid``           out   1       clk_core   lane L output valid, L = 0..3
``m_beamL_tdata``            out   32      clk_core   [11:0] soft I, [23:12] soft Q,
                                                      [31:24] timing error
``m_beamL_tid``              out   5       clk_core   context of the output
``reg_req``                  in    1       clk_reg    transfer request
``reg_write``                in    1       clk_reg    1 write, 0 read
``reg_addr``                 in    16      clk_reg    word address
``reg_wdata``                in    32      clk_reg    write data
``reg_ack``                  out   1       clk_reg    transfer done
``reg_err``                  out   1       clk_reg    transfer failed
``reg_rdata``                out   32      clk_reg    read data, valid with ``reg_ack``
``test_mode``                in    1       static     1 selects ``clk_scan`` and holds
                                                      resets inactive
``scan_en``                  in    1       clk_scan   shift enable
``scan_in``                  in    28      clk_scan   chain inputs
``scan_out``                 out   28      clk_scan   chain outputs
============================ ===== ======= ========== =====================================

Beams 0 to 3 are the block's own and feed lanes 0 to 3. Beams 4 and 5 come
from the adjacent blocks and can only be neighbors. The streams have no
back-pressure. Scan chains 0 to 23 run through the lanes (chains 6L to 6L+5
through lane L) and chains 24 to 27 through the top's own logic. The RTL
declares the scan ports and drives ``scan_out`` low; the chains are stitched
in the layout.

Stream timing
=============

A beam input may carry at most one sample in each slot of 8 ``clk_core``
cycles. The slot grid is the top's free-running slot counter, which starts at
the release of the core reset. The inputs are registered at the end of every
cycle, so a sample valid at the pins in slot phase 7 belongs to the next slot,
and slot t takes the samples from phase 7 of slot t-1 to phase 6 of slot t. A
second sample of one beam in one slot is an overrun: the first is kept, and
the second is dropped and counted in ``OVERRUN_COUNT``. Samples in phase 7
and in the phase 0 that follows are therefore an overrun, and samples in
phases 0 and 7 of one slot are not. A sample that arrives while
``rst_core_n`` is asserted, or during the synchronized release that follows
it, is dropped and not counted, because ``clk_core`` is stopped or its
counters are held in reset. ``m_beamL_tvalid`` is low from the assertion of
``rst_core_n`` until the lane's first output after the core leaves reset.

A source that presents samples on an 8-cycle grid in phase with the slot
counter never overruns. A source on an 8-cycle grid out of phase with it also
never overruns, because each 8-cycle window then contains exactly one sample.

Every lane output is a valid-only stream with at most one sample in 8 cycles.
The latency from a beam sample to the output that carries it depends on the
alignment delay and is given in the specification.

Register port
=============

Handshake
---------

A transfer starts in the first ``clk_reg`` cycle in which ``reg_req`` is high
while the port is idle. Counts of a transfer run from its request edge, the
``clk_reg`` edge that first samples ``reg_req`` with the port idle, to the
edge that samples the answer, so an answer in the second cycle is sampled at
the first edge. The master holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and ``reg_req`` high, until it samples ``reg_ack`` or
``reg_err`` high. The port raises exactly one of them for one cycle, with
``reg_rdata`` valid in that cycle for a read (zero for a write or an error).
The port then ignores ``reg_req`` for one cycle, so the master can lower it,
or change the address and keep it high to start the next transfer in the
following cycle.

Registers in the ``clk_reg`` domain (ID and MODE) answer in the second cycle
of the transfer. Every other address crosses into ``clk_core``. With
``clk_core`` running, a crossing transfer is answered by the 12th edge under
full traffic on all four lanes (the bound covers the two synchronizers, at
most 8 ``clk_core`` cycles of wait for a table slot, and the return).

A crossing transfer with no answer from the core by the 31st edge ends with
``reg_err``, sampled at the 32nd edge. The crossing then stays busy until the late answer has
arrived and been discarded, and every crossing transfer in the meantime ends
with ``reg_err`` in its second cycle. An abandoned write can still take effect
in the core when ``clk_core`` restarts. Accesses to ID and MODE are served
normally throughout, a ``MODE`` write subject to the interlock (subsection
``MODE`` writes).

A transfer ends with ``reg_err`` in its second cycle, without entering the
crossing, when the address is not mapped, when a read-only register is
written, when a core register is accessed while the core is in reset
(``rst_core_n`` asserted or its release not yet complete, as seen through a
synchronizer in ``clk_reg``), or when the interlock refuses a ``MODE`` write.

Register map
------------

Addresses are word addresses. The map is given in the following table. Fields
not named read as zero and ignore writes, except the context table, whose words
read back as written.

=========== ========================= ====== ====== ===========================================
Address     Name                      Access Domain Fields
=========== ========================= ====== ====== ===========================================
0x0000      ``ID``                    RO     reg    0x58424331
0x0001      ``MODE``                  RW     reg    [0] rate: 0 wideband (``clk_wb``),
                                                    1 narrowband (``clk_nb``)
0x0010+B    ``ALIGN_DELAY[B]``        RW     core   [2:0] delay of beam B in slots, B = 0..5
0x0020+L    ``LANE_SELECT[L]``        RW     core   [2:0] neighbor 0 beam, [6:4] neighbor 1
                                                    beam; 6 and 7 select no beam
0x0024+L    ``CTX_ENABLE[L]``         RW     core   [C] context C of lane L enabled
0x0028      ``CTX_CLEAR``             WO     core   [4:0] context, [9:8] lane;
                                                    reads as zero
0x0030+B    ``OVERRUN_COUNT[B]``      RC     core   [15:0] overruns on beam B, saturating
0x0038+L    ``DROP_COUNT[L]``         RC     core   [15:0] samples of disabled contexts
0x003C+L    ``MISMATCH_COUNT[L]``     RC     core   [15:0] neighbor context mismatches,
                                                    one per mismatching neighbor
0x0100+W    ``CONTEXT[W]``            RW     core   context table word W = 0..255
=========== ========================= ====== ====== ===========================================

RC registers are read-only 16-bit counters that saturate, that a read leaves
unchanged and that any write clears (the write returns ``reg_ack``). A
mismatch is counted once for each neighbor whose head is valid with another
context than a valid own head, so two neighbors on one beam count twice, and
nothing is counted in a slot whose own head is invalid. All core registers, the counters and ``CTX_ENABLE`` are cleared
by the core reset. ``LANE_SELECT`` resets to 7 in both fields (no neighbor)
and ``ALIGN_DELAY`` to 0. ``MODE`` resets to 0 only while both resets are
asserted, when the two follow the specification's rule on their spacing.
The context table is never reset. It is undefined at power-up and keeps its
contents across both resets.

Context table
-------------

Word ``32L + C`` (words 0 to 127) holds the per-sample parameters of context
C of lane L, read once for every sample of that context. Word ``128 + 32L + C``
holds its set-up fields, read only by ``CTX_CLEAR``. The fields are listed in
the following table.

=========== ====== =====================================================
Word        Bits   Field
=========== ====== =====================================================
0..127      [3:0]  ``mu_shift``, tap step size as a right shift
0..127      [7:4]  ``kp_shift``, carrier phase gain as a right shift
0..127      [11:8] ``ki_shift``, carrier frequency gain as a right shift
0..127      [12]   ``psk8``: 0 QPSK, 1 8PSK
0..127      [13]   ``freeze``: 1 holds the taps (no tap update)
128..255    [15:0] ``freq_init``, initial carrier frequency
=========== ====== =====================================================

Register access rules
---------------------

``CTX_CLEAR`` reads the set-up word of the context and then clears the
context in the lane at the next slot boundary. The write is acknowledged after
the clear has been applied, so a sample of that context in any later slot
starts from the cleared state.

A register write, ``CTX_ENABLE`` change or ``CTX_CLEAR`` takes effect in a
slot between the cycle of the request and the cycle of ``reg_ack``.

A ``MODE`` write that the interlock accepts changes ``clk_core`` as described
in the specification, and a refused one changes nothing. Software writes
``MODE`` only while every lane is idle (no beam input valid and no output
pending), and waits 1 us after an accepted write before the next crossing
access.

``MODE`` writes
---------------

A ``MODE`` write is answered in its second cycle, with ``reg_ack`` when the
port accepts it and with ``reg_err`` when the interlock refuses it. An
accepted write changes ``MODE`` at its request edge, the ``clk_reg`` edge that
samples the request. A refused write changes neither ``MODE`` nor
``clk_core``, returns ``reg_rdata`` zero, and is written again. A ``MODE`` read
is answered with ``reg_ack`` in its second cycle whenever ``rst_reg_n`` is not
seen, also during the core reset. The specification gives the rule and its
reasons (``MODE`` write interlock subsection).

The outcome of a ``MODE`` write is given in the following table by its request
edge, counted in ``clk_reg`` rising edges after the event at the pin. The
counts in ``rst_reg_n`` move one edge later when the first stage of its
synchronizer resolves to the old value (design review finding R31).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Request edge
     - Outcome
   * - Both resets seen released, and no ``MODE`` write accepted at the
       second edge before
     - Accepted. ``clk_core`` switches as the specification gives. This
       holds also with ``clk_core`` stopped by a stopped source, so software
       can switch away from that source.
   * - Second edge after an accepted ``MODE`` write, also one that wrote the
       value that ``MODE`` held
     - Refused. ``MODE`` keeps the value of the accepted write, and that
       switch completes. The first edge after an accepted write belongs to
       its handshake, a write at the third edge is accepted, and a retry
       after a refusal at the second edge is accepted at the fourth.
   * - First or second edge after the assertion of ``rst_core_n``, or the
       third when the reset reaches the synchronizer after the first edge or
       its first stage resolves to the old value
     - Accepted. No gate opens during the reset, and ``clk_core`` restarts at
       the release on the source that ``MODE`` then selects. Under both
       resets ``MODE`` then returns to 0. A write that selects a source that
       is stopped at the release leaves the core in reset, as in the row of
       the stopped selected source.
   * - Later in ``rst_core_n``, and after its release until the core is seen
       out of reset
     - Refused, at least at the first 2 edges after the release. With the
       selected source running a write is accepted at the 7th edge at the
       latest (350 ns), also with the other source stopped with its gate on.
       A write retried after each ``reg_err`` takes every second edge and is
       accepted by the 8th edge, 400 ns after the release.
   * - Selected source stopped through the release of ``rst_core_n``
     - Refused until that source runs and the core leaves reset. In
       ``func_n`` both resets return ``MODE`` to 0, and ``clk_core`` restarts
       on ``clk_wb`` if it runs. In ``func_w`` with ``clk_wb`` stopped no
       write is taken until ``clk_wb`` runs again.
   * - First edge after the assertion of ``rst_reg_n``
     - Served as in the rows above.
   * - Second edge after the assertion of ``rst_reg_n``, the port idle at the
       first
     - Taken without an answer. ``MODE`` changes and ``clk_core`` switches,
       and neither ``reg_ack`` nor ``reg_err`` follows (design review finding
       R28). Not allowed. When the first edge took a transfer, the second
       belongs to its handshake and nothing is taken.
   * - Third edge after the assertion of ``rst_reg_n`` to the second edge
       after its release
     - Not taken and not answered. ``MODE`` and ``clk_core`` do not change,
       other than by the reset of both. A request still present after the
       release is taken at the third edge after the release. Under both
       resets a ``MODE`` write at that edge ends with ``reg_err`` while the
       core is still seen in reset.
   * - An edge accepted above, with a write that selects a source taken as
       stopped before that source has resumed and run for 100 ns
     - Accepted. Not allowed, because a source that resumes within one
       ``clk_core`` phase of the other source's last pulse cuts that phase
       short (design review finding R29).

Where requests meet
===================

The following table lists each case in which two requests meet on one address
or resource, with its outcome.

========================================= =====================================================
Case                                      Outcome
========================================= =====================================================
Table lookup and register access in the   Cannot happen: lookups use slot cycles 0, 2, 4 and 6,
same cycle                                register accesses use cycles 1, 3, 5 and 7.
Table lookup of a word and a register     The write lands in the register cycle. A lookup in
write of the same word                    an earlier cycle gets the old word, a lookup in a
                                          later cycle the new one. One write changes every field
                                          of a context at once, so no sample sees a mix.
Tap or delay-line read and write-back of  Never the same cycle: the write-back of a sample's
one macro address                         tap k falls between the reads of the samples two and
                                          three slots later. Outcome per the specification's
                                          update rule.
Delay-line write of the newest sample     Written in the sample's own slot to the word that
and the read of the oldest                the previous sample read as its tap 7 one cycle
                                          earlier, never in the same cycle.
``CTX_CLEAR`` and a sample of the same    The clear applies at a slot boundary: a sample in a
context                                   slot before it uses the old state, a sample in that
                                          slot or later the cleared state. Updates in flight
                                          from earlier samples are discarded.
``CTX_CLEAR`` and a sample of another     Independent.
context
``CTX_ENABLE`` write and traffic          A sample uses the enables held in the ``in_slot``
                                          cycle of its lane, cycle 2L + 9 of the
                                          specification's crossbar table. A sample of a
                                          disabled context is dropped and counted.
Counter write (clear) and an increment    The clear wins; the increment in that cycle is lost.
in the same cycle
``ALIGN_DELAY`` or ``LANE_SELECT`` write  Applies from the next slot; the order against traffic
and traffic                               is free, and outputs in the switching window are not
                                          specified. Software changes them with the lanes idle.
``MODE`` write and traffic                Not allowed; software makes the lanes idle first.
                                          Samples during the switch are dropped or processed,
                                          the order is free.
Core register access while ``rst_core_n`` Ends with ``reg_err`` in its second cycle. ID and
is asserted or its release is pending     ``MODE`` reads are answered with ``reg_ack``, and a
                                          ``MODE`` write ends as subsection ``MODE`` writes
                                          gives (design review finding R30).
Register access while ``clk_core`` is     Ends with ``reg_err`` at the time-out of subsection
stopped (old source stopped, no reset)    Handshake; the crossing then answers ``reg_err``
                                          until the late answer is discarded.
``rst_reg_n`` during an open transfer     The transfer is dropped, no ``reg_ack`` or ``reg_err``
                                          is given for it after the 2 cycles in which the
                                          reset is synchronized, and both halves of the crossing
                                          return to idle. A write in the core takes effect at
                                          most once. ``MODE`` and ``clk_core`` do not change.
``MODE`` write requested while            Served at the first edge after the assertion, taken
``rst_reg_n`` is asserted                 without an answer at the second, and neither taken nor
                                          answered later (subsection ``MODE`` writes). Not
                                          allowed: the master holds ``reg_req`` low while
                                          ``rst_reg_n`` is asserted.
``rst_core_n`` during an open transfer    The transfer ends with ``reg_err`` by the time-out of
                                          subsection Handshake, or with ``reg_ack`` if its
                                          answer had already crossed. The crossing returns to idle.
                                          A context table write may still take effect, at the
                                          latest at the first ``clk_core`` edge after the
                                          restart.
``MODE`` write and ``rst_core_n``         Accepted at the first edges of the reset, refused later
                                          in it and after its release until the core is seen out
                                          of reset (subsection ``MODE`` writes).
``MODE`` write at the second ``clk_reg``  Refused with ``reg_err``, and the accepted switch
edge after an accepted ``MODE`` write     completes (subsection ``MODE`` writes).
Beam input during core reset              Dropped, not counted.
Two samples of one beam in one slot       The second is dropped and counted as an overrun.
Own sample and a neighbor of another      The neighbor is counted as a mismatch and taken as
context in one slot                       absent (zero).
========================================= =====================================================

Lane partition ports
====================

The lane ``xbc_lane`` has the ports in the following table, all on its south
edge except ``clk``, which sits at the middle of that edge as well. Every port
is synchronous to ``clk`` and is registered on both sides of the boundary.

======================= ===== ===== ==================================================
Port                    Dir   Width Function
======================= ===== ===== ==================================================
``clk``                 in    1     lane clock (``clk_core`` or ``clk_scan``)
``rst_n``               in    1     reset, asserted asynchronously, released
                                    synchronously by the top
``in_slot``             in    1     first cycle of a lane slot, every 8 cycles
``in_valid``            in    1     a sample in this slot, only with ``in_slot``
``in_ctx``              in    5     context of the sample
``in_own``              in    20    own beam sample, [9:0] I, [19:10] Q
``in_nb0``              in    20    neighbor 0 sample, zero when absent
``in_nb1``              in    20    neighbor 1 sample, zero when absent
``in_param``            in    32    context table word of the sample
``in_clear``            in    1     clear a context, only with ``in_slot``
``in_clear_ctx``        in    5     context to clear
``in_clear_freq``       in    16    initial carrier frequency after the clear
``cfg_ctx_enable``      in    32    context enables
``out_valid``           out   1     output sample valid, one cycle per output
``out_ctx``             out   5     context of the output
``out_data``            out   32    [11:0] soft I, [23:12] soft Q, [31:24] timing error
``sts_drop``            out   1     one cycle per sample dropped for a disabled context
``scan_en``             in    1     shift enable, also the clock gates' test enable
``scan_in``             in    6     chain inputs
``scan_out``            out   6     chain outputs
======================= ===== ===== ==================================================

A clear presented with ``in_slot`` applies before the sample of that slot. The
top presents ``in_valid``, ``in_clear`` and the sample fields only in cycles
with ``in_slot`` high, and ``in_slot`` exactly every 8 cycles after the
lane's reset is released.
