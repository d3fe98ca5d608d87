Run route_19: route_18 with clock-pin slew held by the cell ECO
===============================================================

This run is ``make signoff`` with ``--record`` in a clean clone of
``65a3475``, whose build folder held a copy of ``route_18``'s stages up
to the routing of every net (``eco_route``). Every input of those stages
is equal by content between ``fd5fcdd`` and ``65a3475``, so each was
skipped as unchanged; the cell ECO stage, whose script changed, and
every stage after it ran again at 8 threads and the router at 14. They
ran in a ``make final route-reports`` in that clone while it was still
at ``fd5fcdd`` with the two changed flow files copied in, equal by
content to those of ``65a3475``; the clone was then reset to
``65a3475`` and ``make signoff`` started, and its flow step skipped
every stage as unchanged. It is
not a run from an empty build folder. A ``make signoff`` from an empty
build folder at ``65a3475`` would build the same databases up to
``eco_route`` if the flow repeats exactly at these thread counts, as
``route_17`` and ``route_18`` did up to placement, but that was not run.

Change against route_18
-----------------------

``route_18``'s sign-off failed only on clock-pin slew at TT: the two
loads ``u_ring_crossbar.bank[1073]`` and ``bank[1145]`` of the leaf net
``clknet_4_4_0_u_ring_crossbar.gen_bank[7].bank_clock`` at 72.4 and
71.7 ps against 60 ps. The cell ECO stage now reads every register and
macro clock pin in its SS session against the 60 ps limit less its 5%
margin, and moves those over it behind a BUFx8 leaf buffer at their
centre, fed from the same net (``65a3475``).

The cell ECO
------------

The first round found the same hold and slew work as in ``route_18``
(no endpoint under 5 ps at FF; ``net7736``'s buffer copied) and the two
clock pins::

   clock pin u_ring_crossbar.bank[1073]/CLK: 78.4 ps at SS on clknet_4_4_0_u_ring_crossbar.gen_bank\[7\].bank_clock
   clock pin u_ring_crossbar.bank[1145]/CLK: 77.8 ps at SS on clknet_4_4_0_u_ring_crossbar.gen_bank\[7\].bank_clock
   1 clock nets with a pin within 5% of the clock-pin slew limit at SS

It added ``eco_repair_1_clock_buffer_1`` (the stage's log line calls
its net a slew net) and routed 5 nets in 4 passes (221, 23, 15 and 0
violations). The second round found nothing to repair. The FF swap
stage made no swap (hold at FF +6.9 ps), and the SS swap stage took
setup at SS from -8.5 to +6.3 ps with the same 2 swaps as in
``route_18``.

The checkout was at ``65a3475`` when the run started. While the driver
was paused at the views step (below), it was moved to ``5f40ede``,
which changes only the README and takes the pending row for clock-pin
slew out, so the sign-off step read the pending list of ``5f40ede``.
As in ``route_18``, the driver of ``make signoff`` was paused while
``make views`` ran, and the built abstract, timing models and pin table
were copied into ``views/`` before the sign-off step, so ``rebuilt``
compared this block's views; the abstract and the pin table came out
equal to ``route_18``'s, the three timing models differ.

The sign-off step
-----------------

The sign-off step (``--record``, which wrote ``runs/signoff.csv``)
ended in **SIGNOFF PASS**, 29 checks passed, ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` not applicable, in 1,142 s::

   PASS  clocks       16 of 16 items passed, 974 s
   SIGNOFF PASS rct_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The two bank registers are at 11.0 ps of clock-pin slew at TT, and the
worst clock pin of the block at 40.1 ps
(``u_lut_bank.gen_table[6].address_q[3]/CLK``). Their clock at TT comes
20.2 ps later than in ``route_18`` (308.1 against 287.9 ps). Setup at
SS (+6.3 ps), hold at FF (+6.9 ps), power (127.4 mW) and IR drop equal
``route_18``'s; the router's wire count is 817,989 um in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_18
     - route_19
   * - sign-off step
     - SIGNOFF FAIL, 28 passed, ``clocks`` failed
     - SIGNOFF PASS, 29 passed
   * - clock-pin slew at TT
     - 72.4 ps on 2 pins (limit 60)
     - 40.1 ps at worst
   * - setup at SS / hold at FF
     - +6.3 / +6.9 ps
     - +6.3 / +6.9 ps
   * - instances after routing
     - 83,054
     - 83,055
   * - clock report misses
     - 5 of 26
     - 5 of 26, every figure equal

Project scripts and the clock report
------------------------------------

The run started at 02:09 and the step script ended ``signoff: 12 passed,
1 failed`` at 03:04 (the flow step 7 s, the views 648 s).
Scan shift through all 16 chains, its broken and swapped chains, the
four-state simulation, the decode window proof and its two bad inputs,
the realignment runs at N = 4, 8 and 16 (30 of 30), and the clock
report's late-register and the 1% SLVT bad inputs passed. The clock
report failed.

The clock report gives the same figures as ``route_18``'s to the tenth
of a ps (5 of 26 missed, all at SS: clk_core 438.7 ps and skew 95.9 ps,
clk_half 436.2 ps and skew 97.4 ps, clk_core pairs 87.6 ps; clk_core
and clk_half at exchanging pairs 50.5 ps at SS and 36.4 ps at FF). The
block is therefore not signed off: the sign-off command passed, and the
clock report, a project script, fails on the insertion and skew targets,
whose row in ``signoff/pending`` gives the causes traced in
``route_18.rst``.
