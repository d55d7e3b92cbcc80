.. ======================================================================
.. antenna_fix.rst
.. Antenna values in the abstracts and the top's antenna item
.. ======================================================================

=====================================
Antenna values in the abstracts
=====================================

The top's whole sign-off run on commit ``98b11eb`` failed its antenna item
on one net, ``net1544`` into ``u_lane0/in_param[3]``. This record gives the
cause, the change to the abstract stage and the runs before and after it.

1. Cause
========

The router writes a level's LEF with antenna values, but gives each input's
gate area at the layer at which the level's own wire joins its gates. For
``in_param[3]`` that is Metal4, as the abstract of ``98b11eb`` shows.

::

  PIN in_param[3]
    ANTENNAPARTIALMETALAREA 1.147900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.254900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 4.510000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal4 ;

The top's routing and ECO stages therefore saw no gate behind the pin on
Metal2 and Metal3 and left the top's long Metal3 wire into it alone.
Sign-off's antenna check reads the same gate area at the pin, on every
layer. The two checks, run on the final DEF of ``98b11eb`` with that
abstract, disagreed on this one net.

.. list-table::
   :header-rows: 1

   * - Check on the final DEF of ``98b11eb``
     - Nets over the ratio
   * - the flow's check (routing and ECO stages)
     - 0
   * - sign-off's check (its ``antenna`` item)
     - 1, ``net1544``

Sign-off's report of that run, its Metal3 lines:

::

  Net: net1544
    Pin:   u_lane0/in_param[3] (xbc_lane)
      Layer: Metal3
        Partial area ratio:  331.57
        Cumulative area ratio:  337.25
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

Only 18 lane inputs, ``in_param[14]`` to ``in_param[31]``, have no values at
all, because the lane leaves them unconnected. They reach no gate.

2. Change
=========

The abstract stage (``flow/abstract.tcl`` for the lane,
``flow/views_abstract.tcl`` for the top's hand-off LEF) now rewrites each
signal pin's antenna values from the level's own database, by
``annotate_pin_antennas`` in ``flow/common.tcl``.

.. list-table::
   :header-rows: 1

   * - Value
     - Source
     - Written
   * - ``ANTENNAGATEAREA``
     - sum over the input pins on the pin's net inside the level, from the
       cells' and macros' LEF
     - without a layer, so that it counts on every layer from the pin up
   * - ``ANTENNADIFFAREA``
     - sum over the output pins on the net, the pin's driver, from the
       cells' LEF. Antenna cells inside the level are not credited, since
       the level above cannot see the layer at which they join.
     - without a layer
   * - ``ANTENNAPARTIALMETALAREA``, side and cut areas
     - the router's figures for the level's own wire on the net
     - from the layer at which the wire joins the level's gates up. Below it
       the level's wire reaches no gate inside the level.
   * - ``ANTENNAMAXAREACAR`` and the other ratios
     - the router's figures
     - as written

The first trial gave the gate area without a layer and kept the partial
areas on every layer. On the layout of that build the flow's check then
failed ``net7044`` into ``u_lane3/in_own[14]`` at a Metal3 ratio of 446.65,
of which 428 came from the lane's own 91.39 um2 of Metal3 on that net. That
wire joins the lane's gate only on Metal5, so it holds no charge against
the gate when Metal3 is etched, and sign-off's check passed the net. No
antenna cell at the top could mend it, and the second trial gave the
partial areas only from the joining layer up, as in the table.

The ECO stage no longer adds an antenna cell at each lane input that has
none on its net. It keeps the count as a figure.

3. Runs
=======

The lane's layout came out the same as in ``98b11eb`` (the DEFs of its
routing, ECO and final stages are equal), and its abstract of commit
``d7c60d7`` gives 207 signal pins: 144 with a gate area, 45 with a
diffusion area and the 18 unconnected inputs without either
(``abstract/antenna.metrics``).

The top was routed again with the new abstract. Its routing stage's
antenna rounds before and after the change, from the build logs of
``98b11eb`` (clean checkout) and ``d7c60d7``:

.. list-table::
   :header-rows: 1

   * - Round
     - ``98b11eb``
     - ``d7c60d7``
   * - detailed route, first round: nets over the ratio
     - 97 (86 jumpers, 11 diodes)
     - 98 (87 jumpers, 11 diodes)
   * - detailed route, second round
     - 6 (8 jumpers, 2 diodes)
     - 6 (8 jumpers, 2 diodes)
   * - after routing, the flow's check
     - 0
     - 0
   * - ECO stage, antenna rounds
     - 0
     - 0 (one net given a jumper while the tie buffers were removed)
   * - ECO stage, lane inputs without an antenna cell on the net
     - 3, given a cell each
     - 3, a figure only. The antenna check passes all three.
   * - sign-off's ``antenna`` item
     - FAIL, 1 net (``net1544``, 337.25 against 200)
     - PASS, 1 of 1 items, in the whole run of ``871c488`` and the
       check of ``f3796ba``

The repaired nets of the first round are one more than before. The lane
input that ``net1544`` fed is among the pins the router now judges. The
layouts of ``871c488`` and ``f3796ba``, routed again for the clock mux and
the setup margin, also end with no antenna net in the flow's check, and
sign-off's ``antenna`` item passes on both (``runs/release_1_0.rst``).
