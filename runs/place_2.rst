Run place_2: one-hot crossbar and the scan enable tree, at N = 8
=================================================================

The RTL with the one-hot crossbar (registered source number and one-hot
selects at ``t = 36 + k``) was taken through the same stages as
``place_1``, on a fresh checkout, by ``make ci`` and ``make reports`` at 8
threads. This run gives the figures of the README.

Figures
-------

::

   synthesized cells      65114 (16,400 um2 with macros)
   instances              66921
   standard cells         60886  (9418 um2), taps 6013 (175 um2) not included
   flops                  10235  (10229 scan, 6 without scan)
   buffers                 5180  inverters 5395, clock gates 291
   macros                    22  (7725 um2)
   die                    269.514 x 132.840 um, core 260.874 x 124.200 um, aspect 2.029
   utilization            53.5% (cells, taps and macros over the core)
   SLVT share              9.1% of standard cells, 6.5% of their area (limit 35%)
   setup at SS            worst slack 1.9 ps, WNS 0, TNS 0 (placement parasitics, ideal clocks)
   hold at SS             worst slack 21.4 ps (ideal clocks)
   hold, slow and fast    worst slack -9.1 ps with both corners loaded (ideal clocks, not repaired)

   run times: synth 369 s, floorplan 76 s, scan_replace 7 s, global_place 814 s,
              scan_stitch 4 s, detail_place 95 s, place 230 s

Worst setup paths by class at the SS corner after repair:

::

   input to register       65.6 ps  crossing_strobe -> u_border_exchange.north_launch/D
   clk_core to clk_core     1.9 ps  u_config_decoder.commit_link[1]/QN -> u_lut_bank.gen_table[15].address_q[3]/D
   clk_core to clk_half   494.8 ps  u_border_exchange.north_launch/QN -> u_border_exchange.north_port[64]/D
   clk_core to clk_quarter 538.3 ps u_result_output.launch_open/QN -> u_result_output.port_data[46]/D
   clk_half to clk_core   624.5 ps  marker_error_any/QN -> u_clock_control.marker_sample/D
   register to output     210.4 ps  u_tower_grid.gen_row[0].towers[9]/QN -> scan_out[10]
   register to macro      328.7 ps  ...gen_table[0].u_table.write_data[13]/QN -> ...u_nonisolated_table.u_macro/wd_in[13]
   macro to register      301.3 ps  ...gen_table[0].u_table.u_macro/rd_out[4] -> readback_word[4]/D

Cause and fix
-------------

The crossbar rewrite took the synthesized netlist from 94,027 to 65,114
cells and the placed block from 96,161 to 66,921 instances, with timing
still closed at placement.

Timing-driven global placement first spent most of an hour in the
resizer's repair of the scan enable net, which reaches all 10,229 scan
flops and the 291 clock gates. That net is now held out of placement
repair and gets a two-level tree after global placement: one
``BUFx12f_ASAP7_75t_L`` leaf for each 20 um bin of its sinks (67 leaves),
driven from the port buffer. Global placement then took 814 s.

The worst core path runs from the record bank's link select through the
table address multiplexer; it met by 1.9 ps after repair.

Sizing parameter
----------------

Synthesized alike (area script, RVT), N = 4 gives 67,166 cells and N = 8
gives 68,571, so N = 4 is nearer the planned 50,000 instances by about
1,400 cells (2%). N = 4 costs 8 cycles of latency (56 against 48). The
block stays at N = 8 in this run, and the change is open.

Not checked
-----------

No clock tree, routing or extraction was run, so hold, skew, insertion
delay, IR drop, DRC and LVS are not measured. The N = 4 and N = 16
netlists were not placed.
