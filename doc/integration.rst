Integration notes
=================

Four ``rct_slice`` blocks sit on each trigger ASIC, stacked north to south.
Each slice's ``north_out`` and ``north_in`` connect to the ``south_in`` and
``south_out`` of the slice above it. The outermost border ports of the
stack connect to the neighboring ASICs. This document lists what the chip
must provide around the block. Its layout figures come from run
``route_20``, the latest routed block, of the current RTL and SDC, a
``make signoff`` from an empty build folder whose stages up to the
routing of every net equal those of ``route_18``. ``route_20``'s sign-off
run passed, but the block misses the clk_core targets given below and is
not signed off, so its views serve the chip's planning, not its
sign-off.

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
every register. On the routed block of the current RTL with extracted
parasitics (run ``route_20``), its mean insertion delay is 371.1, 370.4
and 349.7 ps at SS and 218.9, 216.7 and 212.3 ps at FF for clk_core,
clk_half and clk_quarter, with clock pins from 338.9 to 438.7 ps at SS (clk_half at most 417.7),
against targets of 350 ps for clk_core and 420 ps for the divided
clocks. The chip's tree
must allow for these figures until the block's tree meets its targets.

The strobe must stay at the same phase. A lone strobe at another phase is
counted and ignored. Two disagreeing strobes exactly 28 cycles apart, with
no other disagreeing strobe between them, realign the block, whatever
agreeing strobes fall between them. Every crossing inside the block then
carries the error bit, as the Phase tracking section of the Interface of
rct_slice describes.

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
strobe and accepts traffic from the crossing after it. It sends no border
row or result word of the first strobe's crossing. ``test_mode`` selects
``clk_scan`` at the clock root and must be static in functional operation.
The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` on
``clk_scan``.

Supply
------

VDD and VSS reach the block as 24 vertical straps each on M7, which the
abstract gives as the supply pins. The block's grid below them is derived
in the Power grid section of the Specification of rct_slice. The chip's
grid must connect to every M7 strap, at least every 58 um along its
length, to keep the drop inside the block within its share.

The specification allows a static drop of 3% (21 mV at 0.7 V) on each
supply net, with each table macro drawing 2 mW. The whole sign-off run of
``route_20`` measured a worst static drop of 6.75 mV (0.96%) on VDD and
7.46 mV (1.07%) on VSS and a total power of 127.4 mW on the workload at
TT. Both figures rest on the SRAM's typical-only view and are estimates.

The clock pins' spread matters to the chip as well. Port budgets are
taken against the mean arrival at each clock's port registers. In
``route_20`` they lie within 23.0 ps of their mean for ``clk_core``
(the specification allows 5% of the period, 47.1 ps), 31.5 ps for
``clk_half`` (94.1 ps) and 14.0 ps for ``clk_quarter`` at SS, and the
chip's timing at those ports must allow for that spread.

Views
-----

The chip receives the views of the routed block that ``make views`` writes
into ``build/views/``. They are made from the database, GDS and netlist
that ``make final`` leaves in ``build/rct_slice/final/``, so ``make views``
follows ``make final``. The abstract, the three timing models and the pin
order table are also committed in ``views/``. ``make update-views`` copies
them there from ``build/views/``, and the sign-off run compares the
committed copies with the rebuilt ones. The copies now in ``views/`` come
from run ``route_20``.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``rct_slice.gds``
     - layout, a copy of the GDS that the sign-off run reads
   * - ``rct_slice.lef``
     - abstract
   * - ``rct_slice_SS.lib``, ``rct_slice_TT.lib``, ``rct_slice_FF.lib``
     - timing models in func mode
   * - ``rct_slice.v``
     - netlist without physical cells
   * - ``rct_slice_physical.v``
     - netlist with filler and tap cells and the VDD and VSS connections
   * - ``rct_slice_SS.spef``, ``rct_slice_TT.spef``, ``rct_slice_FF.spef``
     - parasitics extracted from the routing
   * - ``rct_slice_func.sdc``, ``rct_slice_shift.sdc``
     - constraints of the two modes, as signed off
   * - ``rct_slice_pins.txt``
     - pin order table
   * - ``clock_report.txt``
     - insertion delay and skew at SS and FF

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The GDS holds the standard cells from the kit's GDS, filler cells in every
free site and the 22 tables as empty abstracts, which the chip replaces
with its SRAM layout. The flow draws no metal fill.

The abstract gives the outline of 269.514 x 132.840 um, the signal pins
and the supply pins. The signal pins sit on M4 at the west and east edges
and on M5 at the north and south edges. VDD and VSS are each 24 vertical
M7 straps, 0.544 um wide at a pitch of 10.8 um, from y = 4.311 to
128.529 um. Every layer from M1 to M7 is obstructed over the whole outline,
together with the threshold-voltage implant layers. The chip therefore
routes over the block on M8 and M9 only, and connects its grid to the M7
straps through V7.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in an OpenROAD
session of its own, with that corner's Liberty alone loaded and the
parasitics extracted by OpenRCX. With several corners loaded, the fast
model would take the slow corner's clock-to-output. The models are in func
mode, with ``test_mode`` and ``scan_en`` low. They contain setup and hold
at the inputs, clock-to-output at the outputs, and the minimum and maximum
insertion delay of ``clk_core``. VDD and VSS are power and ground pins on
the corner's supply voltage, as in the kit's Liberty.

Every arc is related to the rising edge of ``clk_core``. OpenSTA writes no
arc against a clock that is generated inside the block, so the models time
``clk_half`` and ``clk_quarter`` as ``clk_core`` through their gates, with
the insertion delay of those branches. A port on ``clk_half`` is captured
or launched at every second core edge and a port on ``clk_quarter`` at
every fourth, which the chip must state as multicycle paths:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
   * - ``link_data``, ``link_marker``, ``north_in``, ``south_in``
     - 2, ``-end``
     - 1, ``-end``
   * - ``north_out``, ``south_out``
     - 2, ``-start``
     - 1, ``-start``
   * - ``result_data``, ``result_valid``, ``result_first``
     - 4, ``-start``
     - 3, ``-start``

The models leave out the SDC's drivers, since the model would add the
clock port's driver to every arc. ``write_timing_model`` also ignores the
SDC's derates and clock uncertainty, so the models carry the kit's delays,
with the tables at their typical view, and the chip applies its own
derates and uncertainty. ``rst_n`` appears with setup and hold arcs at the
reset synchronizers, and the chip treats it as an asynchronous input all
the same.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``rct_slice.v`` holds the logic cells and the 22 tables, for simulation
and logic checks at the chip. ``rct_slice_physical.v`` adds the filler
and tap cells and the supply connections, for LVS at the chip. The kit has one set of extraction rules,
so the three SPEF files carry the same RC and differ only in their
header. For flat timing, the chip reads the netlist under the block's
instance, the SPEF of each corner with ``read_spef -path``, and the kit's
Liberty of that corner.

Constraints
~~~~~~~~~~~

``rct_slice_func.sdc`` and ``rct_slice_shift.sdc`` are the block's
sign-off constraints, and source ``sdc.tcl`` of the sign-off tool for
``at_mean_arrival``. They derate cells and nets by 5%, and the table
macros by 10% on their delay arcs and on their setup and hold checks,
because the kit has a typical view of the macro only. They are not read into the chip's own constraints.
The chip applies them as follows:

* Timed alone with the netlist, the SPEF and the kit's Liberty, the SDC
  gives the block's sign-off timing. On ``route_20``, the sign-off run
  read +5.7 ps of setup slack at SS and +6.9 ps of hold slack at FF in
  both modes, with no data pin over the slew limit. Every slack at a
  table pin rests on the typical-only table timing view and is an
  estimate; the worst hold path at FF ends on a table's write data pin.
* The port delays are the budgets outside the block of the port timing
  table above. The chip's paths to and from the block must meet them
  when timed with the models and the multicycle paths above.
* In func mode the chip holds ``test_mode`` and ``scan_en`` low and
  drives ``clk_core`` at a period of 941.176 ps. In shift mode it holds both high and
  drives ``clk_scan`` at 10 ns, and the tester takes 3 ns on each side.
* For flat timing, the chip creates the block's generated clocks on the
  gate outputs that the func SDC names, under the block's instance name.

Pin order and skew report
~~~~~~~~~~~~~~~~~~~~~~~~~

``views/rct_slice_pins.txt`` lists every port with its direction, the
clock and edge of the registers that capture or launch it in func mode,
its layer, its edge of the outline and the centre of its pin shape. The
rows follow the west, north, east and south edges in turn, from south to
north along the west and east edges and from west to east along the
others, with the supply pins last. ``scripts/pin_order.tcl`` writes it
from the database.

``clock_report.txt`` is the clock report of ``scripts/clock_report.sh`` on
the routed block at SS and FF, each corner in its own session. It keeps
the report's own verdict. On ``route_20`` the insertion and skew targets
of clk_core at SS are missed as the clocking section gives, and the skew between
clk_core and clk_half at exchanging pairs is met (50.5 ps at SS, 36.4
ps at FF); ``make views`` still writes
the report, since those misses are open items.
