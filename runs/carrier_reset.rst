.. ======================================================================
.. carrier_reset.rst
.. Testbench mismatches from a random start
.. ======================================================================

=====================================
Carrier banks not reset from a random start
=====================================

The first top-level bench runs on the full RTL (commit ``5148153`` lane,
``3db68f3`` top) matched the model from a zero start in all seven tests,
but from a random start six tests failed on the first output of some
contexts:

.. code-block:: text

   MISMATCH run test=workload,seed=1 lane 0: output 1: expected ctx 1
     I 120 Q -215 T 0 (slot 495, sample 3), got ctx 1 I -130 Q 209 T 0

Expected and seen outputs had equal magnitude and a phase half a turn apart,
and only the contexts that the bench had not cleared by ``CTX_CLEAR``
failed. The carrier phase and frequency of each context sit behind a clock
gate. From a random start the lane's reset can begin low with no falling
edge, and the gated banks then got no clock edge in reset and kept random
phase. The gates are now open while the reset is asserted, so the restart
edges clear the banks.

After the change all seven tests passed from random starts and from zero.
The bench's register monitor still reports an answer flag at time 0, before
reset has acted, from a random start.
