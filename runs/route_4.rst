Run route_4: registers ahead of the table wall, a capped clock tree, one set of global routes
==========================================================================================

Run ``route_3`` ended with SS setup at -193.0 ps on 106 endpoints, all
on paths from the crossbar's one-hot select registers through the 160-way
and-or select and across the table wall to the table address registers.
Placement had left those paths +1.9 ps, so any change of routes broke
them. This run changes the RTL for that cause, and changes the clock
tree, the scan chains, global routing and the ECO for the causes that
``route_3`` and its trials showed.

RTL changes
-----------

Each change was judged at placement with the new report line for paths
across the table wall (start and end on opposite sides of a wall edge),
which must keep a tenth of the period (94.1 ps) at SS on placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Worst setup after placement repair (SS, ideal clocks)
     - Worst path across the wall
     - Endpoints across the wall under 94.1 ps
   * - ``route_3`` (one-hot select registered, and-or after it)
     - +1.9 ps
     - crossbar ``tower_hot`` to the table address registers
     - not counted
   * - selected word registered at 36 + k
     - +1.3 ps, ``read_row`` through the map row select, decode and
       and-or to the selected word (17 cells)
     - +25.6 ps, the same path
     - not counted
   * - map entry registered at 35 + k
     - +1.1 ps, ``commit_link`` to a threshold shadow (12 cells)
     - +1.1 ps, the same path
     - 188 of 207 under 94.1 ps, 129 of them ``commit_link`` to the table
       address registers
   * - commit record registered at 49 + l
     - +78.4 ps, a map entry to a selected word (12 cells)
     - +78.4 ps, the same path
     - 3: one map entry to a selected word, two from ``crossing_strobe``

The schedule at the ports and the latency (48 core cycles) are unchanged,
and the testbench passes on each netlist. The changed schedule was read
again against the requirements (the design review's cases S1 to S9).
One path across the wall still keeps less than a tenth of the period at
placement: a map entry of table 2 to its selected word (78.4 ps), whose
register placement pulled toward the table. The two from
``crossing_strobe`` are port paths, timed from the port's input budget.

The last of these netlists went on through the tree and into global
routing, and stopped there (below). The RTL was then changed once more,
and run ``route_5`` carries it.

Clock tree
----------

The tree stage now caps each leaf cluster at 10 sinks and 20 um (the tool
had stretched a 50 um limit to 100 um and made leaves up to 153 um wide),
feeds each table clock pin from the net whose arrival plus its BUFx16f's
80 ps comes nearest to its registers', and takes delay buffers off the
head of a late branch instead of adding trim chains to early ones. On
route_3's placement at the tree stage (placement parasitics) these
settings took the clock report from 11 failed figures to 8. On this run's
netlist the report at the tree stage read:

.. code-block:: text

   SS  insertion clk_core   6116   478.7   529.3   657.0    350  FAIL  latest u_lut_bank.gen_table[2].address_q[0]/CLK
   SS  skew clk_core        6116                   178.2     80  FAIL
   SS  insertion clk_half   3915   465.0   504.3   601.7    420  FAIL
   SS  skew clk_half        3915                   136.7     80  FAIL
   SS  skew clk_core / clk_half   2298             94.8     80  FAIL
   clock_report: FAIL, 14 figures

The latest clk_core register hangs on the ungated register branch behind
13 delay buffers of 14.8 ps each (195 ps at SS), which the tree builder
inserted to match that branch to the gated ones, where the data-path and
divided-clock gates sit under four levels of the gate tree. The Clocking
section of the plan gives the stage budget. Insertion and skew cannot
reach 350 ps and 80 ps while the gates sit that deep, so the next change
to the tree is to give the gates their own branch from the root
multiplexer or to clone them beside their registers.

Scan restitching
----------------

The new stage after the tree ordered each domain's scan flops leaf by
leaf. Of 10,055 links between chain neighbours, 7,785 joined flops on
different clock leaves before and 1,279 after, and the scan wiring
(half-perimeter of the links) fell from 32,726 to 30,603 um. Hold repair
after the tree then inserted 2,012 delay cells at SS and 1,895 at FF
(3,907), where ``route_3`` had 6,323 after all passes.

Global routing
--------------

The first session of global routing was still removing overflow after 20
of its 50 extra passes (``route_3`` needed 10), each pass taking longer.
A separate global routing of the same database with three passes and
congestion allowed gave the reason:

.. code-block:: text

   Total      4017374   1875772   46.69%   26 / 28 / 93191
   [INFO GRT-0018] Total wirelength: 1283047 um

against 919,152 um at the same point of ``route_3``. The half-perimeter
wirelength at the tree stage, by driver:

.. list-table::
   :header-rows: 1

   * - Nets
     - route_3 (um)
     - route_4 (um)
   * - all signal and clock nets
     - 557,409
     - 767,521
   * - core bank registers
     - 27,197
     - 87,726
   * - unnamed combinational nets
     - 121,190
     - 201,871
   * - one-hot select registers
     - 41,426
     - none (decoded from the map entry)

Decoded from a binary map entry register, the one-hot select and the
and-or were mapped by synthesis as a 160:1 multiplexer tree for each bit
of each table. Each bank bit then reaches twenty trees spread along the
wall instead of twenty AND gates beside the bank, and the select lines
fan out across every tree. The run was stopped in global routing, as was
a trial of the same session with less capacity reserved (M2 55%, M3 40%,
10% above), which was at its 12th extra pass when stopped.

Fix: the one-hot link and tower selects are registered again, one cycle
earlier than in ``route_3`` (t = 35 + k), and the selected word at
36 + k, so the and-or stays one-hot and the wire across the wall keeps its
own cycle. Run ``route_5``.

Other trials
------------

- A new session reads the global routes back from the database: on
  ``route_3``'s global route database the router reported its routes
  present and the timer read -122.3 ps at SS, the figure that stage had
  ended with, and a hold repair at FF followed by incremental routing ran
  in that session (worst hold +10.0 ps). Global routing now routes once
  and the FF and second SS sessions repair on those routes.
- The ECO in a new session, with the guides of the 69,020 nets it had not
  touched cleared, read 58,182 guides but still reached 1,652,999
  violations at 30% of the router's first pass, as without the clearing.
  The ECO now runs in the detailed router's own session.
- With SS and FF loaded together, the timer takes SS delays for a
  generated clock's capture path up to its gate at FF
  (``tests/cases/corner_mix``: -32.87 ps with both corners against
  +0.54 ps with FF alone; one mode per corner keeps them apart). The
  repairs stay one corner a session.

Not run: detailed routing, the ECO in the router's session, sign-off.
