Specification of rct_slice
==========================

``rct_slice`` is one slice of the regional calorimeter trigger in ASAP7, a
flat block with 22 ``fakeram7_256x32`` macros, timed at 1.0625 GHz at the
SS corner (0.63 V, 100 C). Four slices sit on each trigger ASIC, stacked
north to south, and exchange their border rows. What is seen at the ports
is specified in ``interface.rst``. This document gives the internal
organization, the crossing schedule, the clocking and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - link receiver (x10)
     - ``link_receiver``
     - half
     - marker search, deskew, frame decode, Hamming check, packet decoder
   * - configuration decoder
     - ``config_decoder``
     - half, core
     - record bank, commit of writes to tables, map and registers
   * - tower staging
     - ``tower_staging``
     - half
     - 160 towers of 9 bits
   * - core bank and crossbar
     - ``ring_crossbar``
     - core
     - copy of the staging, two-stage 160-to-1 select per table
   * - linearization
     - ``lut_bank``
     - core
     - 20 tables, read and write slots, capture, hadronic veto
   * - border exchange
     - ``border_exchange``
     - core, half
     - border row ports
   * - tower grid
     - ``tower_grid``
     - core
     - 10 x 10 ``{em, hv}`` with halo, single buffer
   * - isolation evaluator (x N)
     - ``isolation_cell``
     - core
     - local maximum, pair sum, vetoes, quiet corners
   * - region sums
     - ``region_sum``
     - core
     - four sums with tower and arithmetic overflow
   * - candidate selection
     - ``candidate_select``
     - core
     - best two per region and class
   * - rank tables
     - ``rank_lookup``
     - core
     - two rank tables, eight reads each
   * - sort
     - ``candidate_sort``
     - core
     - eight to four per class
   * - result output
     - ``result_output``
     - core, quarter
     - three words per crossing
   * - clocks, resets, status
     - ``clock_control``, ``reset_sync``, ``status_block``
     - all
     - phase counter, divided-clock gates, realignment, counters

Wrappers: ``sram_256x32`` (the macro), ``clock_gate`` (kit ICG),
``clock_mux`` (root test multiplexer), ``reset_sync``.

Crossing schedule
-----------------

Times are core cycles after the boundary ``B(n)``, at N = 8. An entry at
``t`` is a register loaded at edge ``t``.

.. list-table::
   :header-rows: 1

   * - t
     - Step
   * - 0 to 8
     - markers sampled (skew 0 to 4)
   * - ``2(w + 4)``
     - word ``w`` released from every deskew buffer
   * - 14, 16, 20, 22, 26, 28, 32, 34
     - frames 0 to 7 decoded and written to the staging
   * - 35
     - core bank loaded from the staging
   * - 36 + k
     - crossbar first stage, read slot ``k`` (0 to 7)
   * - 37 + k
     - table address registers, slot ``k``
   * - 38 + k
     - table read (macro clock edge)
   * - 39 + k
     - read capture with hadronic veto and overflow
   * - 40 + k
     - grid row written (rows 0, 7, 1 to 6)
   * - 40
     - ``south_out`` launched from the row 0 capture
   * - 42
     - ``north_out`` launched from grid row 8; ``north_in`` sampled
   * - 43
     - grid row 9 loaded from ``north_in``
   * - 44
     - ``south_in`` sampled
   * - 45
     - grid row 0 loaded from ``south_in``
   * - 44
     - keepers cleared
   * - 44 to 51
     - sweep first stage, rows 1, 2, 3, 0, 4, 5, 6, 7
   * - 49
     - southern keepers final; record bank loaded from the link records
   * - 50 to 53
     - southern rank reads (address registers)
   * - 50 to 59
     - link ``l`` loads the table address and data registers for its record
       at ``50 + l`` (tables 0 to 19, written at ``51 + l``); map, threshold
       and status shadows are written at ``51 + l``
   * - 53
     - northern keepers final
   * - 54 to 57
     - northern rank reads
   * - 59
     - last rank capture
   * - 60
     - read-back address register
   * - 60 to 62
     - sort
   * - 62
     - thresholds copied from their shadow
   * - 63
     - word 0 staged
   * - 64, 68, 72
     - words 0, 1, 2 launched on ``clk_quarter``
   * - 64
     - status registers copied from their shadow
   * - 64 to 73
     - rank table writes, link ``l`` at ``64 + l``
   * - 29
     - phase error counter sampled for crossing ``n`` (strobes up to
       ``t = 27``)
   * - 41
     - link error counters sampled for crossing ``n`` (each event reaches
       its counter two half cycles after its frame)

At N = 4 the sweep takes 16 cycles (44 to 59) and everything from the
southern keepers on moves by 4 cycles (southern) and 8 cycles (northern),
so the words leave at 72, 76 and 80. The rank table writes then move to
``66 + l``, after the northern rank reads, and the status and region
fields are held from 63. At N = 16 the sweep takes 4 cycles
from 46 and the words leave as at N = 8. Each sweep group is evaluated
only once the three rows it reads are in the grid.

Every unit finishes a crossing within 28 cycles of starting it, so a
crossing is accepted every 28 core cycles. The tables of crossing
``n + 1`` are read at 66 to 73, after crossing ``n``'s writes (51 to 60),
and crossing ``n + 1`` writes the grid from 68, after crossing ``n``'s
last grid read (51 at N = 8, 59 at N = 4).

Paths between clocks
--------------------

Half-to-core paths (staging to core bank, link records to the record bank,
border inputs to the grid, counters to the status sample) carry at most a
2:1 select. Core-to-half and core-to-quarter paths (border outputs, result
words) are register to register, with only the zeroing gate of the port.
All of them are timed as synchronous paths; none is cut or relaxed.
