.. ======================================================================
.. mutants_first.rst
.. First mutant run of the top-level testbench
.. ======================================================================

=====================================
First mutant run
=====================================

The sign-off mutant check was run on the testbench of commit ``5cdce8a``
(``signoff run signoff/xbc_top.toml --only lock,design,bench,mutants``,
510 s). The bench passed all 8 runs (51 s with the build), but the
mutants missed both bars:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   fail control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent, 1 set aside)

Most survivors sit in per-context logic of contexts that no run uses (the
runs use at most 6 of the 32 contexts of a lane): carrier phase bits and
clock-gate enables of contexts 9, 14, 19, 23, 27, 29 and 30. Others need a
clear-on-write counter that counts again with no transfer in between, and a
mode switch with the old source stopped, which only the mode-switch
simulation makes. A second bench of the same top covers these cases.

Second bench
============

The second bench (``tb/xbc_tb_extra.sv``, four runs, 6.7 s) was added as an
extra bench of the same top. Its run of the mutant check on commit
``d3338d8`` passed both bars:

============ =============== ===============
Draw         Main bench only Both benches
============ =============== ===============
all          24 of 30        29 of 30
control      12 of 20        18 of 20
============ =============== ===============

Three survivors remain. ``u_context_table.select_q`` stuck at 1 only adds
table reads in lookup cycles that carry no sample, whose data reaches a lane
port with ``in_valid`` low. ``last_real`` loaded in every cycle changes the
timing history only in the first slot after a reset, where nothing reads it.
Lane 3's ``token_address`` without a reset lets a stale token run for about
20 cycles after a core reset, while re-enabling a context takes about 50.
No port shows the last one; a lane-level bench could.

Merged bench
============

At a release only the main bench counts, so the second bench's four tests
were merged into it (commit ``3e0cf4f``). Two duplicate-seed runs that
reached nothing the others missed were dropped, and the resets test now
loops every reset kind over all 7 transfer phases in both modes, which the
two seeds had reached only in part. The figures are given in the following
table.

============ ================= =================
Draw         ``xbc_top``       ``xbc_lane``
============ ================= =================
all          29 of 30          26 of 30
control      18 of 20          18 of 20
============ ================= =================

The lane's survivors are a never-reset token and carrier frequency of an
unused context, a combiner bit seen only in negative saturation of the
cancelled imaginary sample, two rotator bits and one output-stage enable.
Coverage of the top reached 99.4% of lines and 99.3% of branches. The two
uncovered lines are the counters' saturation at 0xFFFF, about 4 ms of
overruns, and the default item of the crossing's state machine.
