.. ======================================================================
.. first_synthesis.rst
.. First synthesis of both levels and the lane size
.. ======================================================================

==========================
First synthesis and sizes
==========================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
lane once and the top with the lane as a black box, on the RTL of commit
``e6724af``, by ``make synth-lane synth-top``. The figures are the
synthesis estimate, before scan, clock tree and repair.

The cells and flops per unit are given in the following table.

=================== ====== ====== =================== ====== ======
Lane unit           Cells  Flops  Top unit            Cells  Flops
=================== ====== ====== =================== ====== ======
tap engine 0        8,528  1,746  alignment, each     1,071  261
tap engine 1        8,508  1,746  crossbar, each      645    318
carrier loop        3,498  1,133  registers           1,964  394
rotator             3,833  164    register port       298    89
timing history      3,448  1,634  crossing, core      278    54
slicer              1,212  70     context table       133    75
context state       1,169  250    clock mux           29     22
combiner            667    44     resets, slots       26     12
ports, sequencer    858    306    glue                98     0
**total**           31,721 7,121  **total**           11,844 3,484
=================== ====== ====== =================== ====== ======

The lane is 1.76 times the planned 18,000 cells, which confirms review
finding R9: the storage alone is 7,121 flops against the plan's estimate of
about 6,800, and the 24 real multipliers take most of the engines' logic.
``TAP_ENGINES`` is 2, the only value that meets 8 cycles per sample (1 would
need 16, and 3 is rejected because two two-port macros cannot feed it). The
planned size in the specification was corrected to 32,000 cells per lane.

The worst lane path at the estimate runs from the sequencer's token to a
tap-engine product register, slack +0.149 ns of 7.512 ns. The top meets
with +0.449 ns on the bounded register crossing.
