Run cts_1: first clock trees on the placed block
================================================

The placed database of ``place_2`` (rebuilt this session from a clean
checkout, same figures) was given to ``clock_tree_synthesis`` with the
functional SDC loaded, the 22 table clock pins lifted off ``clk_root``
before the tree and hung on the nearest register leaf afterwards. Timing
was read at SS with placement parasitics and propagated clocks.

What the tool said
------------------

::

   [WARNING CTS-0179] No paths found for pin staging\[254\]/CLK.
   ... (1,000 such lines, every register behind a divided clock)
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 176 delay buffers

   after the tree
   worst slack max -402.73
   worst slack min -872.50

The worst hold path ended at ``u_lut_bank.gen_table[15].u_table.u_macro``,
whose clock pin was reached through 30 delay buffers in a row
(``delaybuf_69`` to ``delaybuf_98``, 964 ps), and clk_half registers sat at
900 to 1,150 ps against 400 to 640 ps for clk_core.

Diagnosis
---------

The tree builder balances each gated branch by the timer's latency to its
registers. Behind a generated clock the timer has no clk_core path, so the
builder saw the three clk_half gates as empty branches and padded them to
the latest clk_core sink with chains of buffers. The table clock pins then
landed on those chains, because the leaf search counted an ICG clock pin
as a register. A table hung on a shared leaf also took the leaf's slew to
135 ps and its own pin's to 220 ps.

Fix
---

- The tree is built with a copy of the SDC that holds ``create_clock``
  alone, so the timer carries clk_core through every gate and the builder
  sees all 10,257 sinks (``CTS-0179`` gone, 107 delay buffers).
- The root multiplexer (``AO22x1``, 87 to 106 ps) becomes ``AO22x2`` in
  LVT, the four divided-clock gates ``ICGx4`` and every other gate
  ``ICGx1`` in LVT, before the tree.
- Each table gets its own ``BUFx8`` beside its clock pin, fed from the
  net above the nearest register leaf.
- After the tree, each branch of the root gets delay buffers up to the
  mean latency of the latest branch (3 buffers on the gate branch).

Figures before and after (SS, placement parasitics, ``clock_report.sh
--estimate`` and the timer)
-----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_1
     - cts_2
   * - clk_core latency (ps)
     - 397 to 636
     - 489 to 592
   * - clk_half latency (ps)
     - 905 to 1,153
     - 483 to 581
   * - clk_quarter latency (ps)
     - 898 to 927
     - 499 to 510
   * - clk_core / clk_half skew at exchanging pairs (ps)
     - 736
     - 76.8
   * - setup worst slack before repair (ps)
     - -402.7
     - -74.8
   * - delay buffers from the tree builder
     - 177
     - 107

The clock report on the ``cts_2`` tree still failed 11 figures, among them
insertion (522 ps mean for clk_core at SS against 350) and skew within
clk_core (102.7 ps against 80, set by the table clock pins, which come
about 70 ps after the registers). Those figures are taken again on the
routed block (``route_1``).

Repair after the tree
---------------------

With both corners loaded, hold before repair read -237 ps with a total of
-325,919 ps, while the fast corner alone read -30.9 ps and the slow one
-85.7 ps. With two corners the divided clocks take the slow latency up to
their gates at the fast corner too. The repair now runs one corner a
session: at SS setup and hold (5 gates resized, 2,840 hold buffers, setup
+1.6 ps, hold +0.6 ps), then at FF hold alone (-30.9 to -4.3 ps).
