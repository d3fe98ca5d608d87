Integration notes
=================

Four ``rct_slice`` blocks sit on each trigger ASIC, stacked north to south.
Each slice's ``north_out`` and ``north_in`` connect to the ``south_in`` and
``south_out`` of the slice above it. The outermost border ports of the
stack connect to the neighboring ASICs. This document lists what the chip
must provide around the block.

Clocking
--------

``clk_core`` comes from the chip PLL at 1.0625 GHz. The block makes
``clk_half`` and ``clk_quarter`` itself, as gated branches of its core
tree, and they rise on every crossing boundary. The logic that drives the
links and the border rows and the global sort that takes the results must
use divided clocks of the same phase, so the chip's own dividers are
aligned by the same strobe.

.. list-table:: Slots of crossing n, in core cycles after its boundary B
   :header-rows: 1

   * - Event
     - Edge
     - Clock
   * - ``crossing_strobe`` sampled high (launch it at ``B - 1``)
     - ``B``
     - clk_core
   * - link word ``w`` of a link with skew ``s`` sampled
     - ``B + 2(w + s)``
     - clk_half
   * - ``south_out`` (own row 0) launched
     - ``B + 40``
     - clk_half
   * - ``north_out`` (own row 7) launched, ``north_in`` sampled
     - ``B + 42``
     - clk_half
   * - ``south_in`` sampled
     - ``B + 44``
     - clk_half
   * - result words 0, 1, 2 launched (N = 8)
     - ``B + 64``, ``B + 68``, ``B + 72``
     - clk_quarter

The block's tree starts at the ``clk_core`` pin, passes the test-mode
multiplexer and reaches the table clock pins, the divided-clock gates and
every register. On the routed block with extracted parasitics (run
``route_3``), its mean insertion delay is 488, 478 and 462 ps at SS and
290, 289 and 274 ps at FF for clk_core, clk_half and clk_quarter, with
registers from 451 to 587 ps at SS, against targets of 350 ps for
clk_core and 420 ps for the divided clocks. The chip's tree must allow
for these figures.

The strobe must stay at the same phase. A lone strobe at another phase is
counted and ignored. Two successive strobes 28 cycles apart at a new phase
realign the block, as the Interface of rct_slice describes, and every crossing in
flight then carries the error bit.

Port timing
-----------

Port delays are budgets against the mean clock arrival at the block's
port registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.
Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``link_data``, ``link_marker``
     - clk_half
     - input 750 ps
   * - ``north_in``, ``south_in``
     - clk_half
     - input 850 ps
   * - ``north_out``, ``south_out``
     - clk_half
     - output 850 ps
   * - ``result_data``, ``result_valid``, ``result_first``
     - clk_quarter
     - output 2,070 ps
   * - ``crossing_strobe``
     - clk_core
     - input 375 ps

Reset and test
--------------

``rst_n`` is asynchronous. After it rises, the block waits for the first
strobe, accepts traffic from the crossing after it, and sends nothing
before that crossing's results. ``test_mode`` selects ``clk_scan`` at the
clock root and must be static in functional operation. The 16 scan chains
run from ``scan_in[i]`` to ``scan_out[i]`` on ``clk_scan``.
