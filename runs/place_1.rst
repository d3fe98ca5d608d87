Run place_1: first synthesis and placement at N = 8
===================================================

The first full-size netlist of ``rct_slice`` was synthesized (Yosys with
``abc_speed``, LVT flops, LVT, RVT and SLVT logic) and taken through the
floorplan, scan replacement, timing-driven global placement, scan
stitching, detailed placement and placement repair, at 8 threads.

Figures
-------

::

   synthesized cells      94027 (18,500 um2 with macros)
   instances              96161
   standard cells         89737  (11597 um2), taps 6402 (187 um2) not included
   flops                  11390  (11384 scan, 6 without scan)
   buffers                 7085  inverters 7831, clock gates 291
   macros                    22  (7725 um2)
   die                    282.690 x 141.480 um, core 274.050 x 132.840 um
   utilization            53.6% (cells, taps and macros over the core)
   SLVT share              9.3% of standard cells (limit 35%)
   setup at SS            worst slack 2.1 ps, TNS 0 (placement parasitics, ideal clocks)
   hold at SS             worst slack 21.4 ps (ideal clocks)

Worst setup paths by class at the SS corner after repair:

::

   input to register      9.9 ps  crossing_strobe -> u_status_block.phase_errors[2]/D
   clk_core to clk_core   2.1 ps  u_ring_crossbar.read_row[0]/QN -> ...gen_table[18].group_pick[14]/D
   clk_half to clk_core 702.3 ps  staging[122]/QN -> u_ring_crossbar.bank[122]/D
   clk_core to clk_half 526.6 ps  u_border_exchange.south_launch/QN -> u_border_exchange.south_port[75]/D
   register to macro    284.6 ps  ...gen_table[0].u_table.write_data[10]/QN -> ...u_isolated_table.u_macro/wd_in[10]
   macro to register    214.4 ps  ...gen_table[0].u_table.u_macro/rd_out[8] -> readback_word[8]/D

Diagnosis
---------

Timing closed at placement, but the block came to 96,161 instances against
the planned 50,000. The crossbar alone was 47,911 of 82,209 generic cells
in a hierarchical synthesis. Its first stage selected each of the 10 link
groups by a binary 16:1 multiplexer per bit, which ABC mapped to chains of
AO21, OA21 and AO211 cells (50,726 mapped cells for the crossbar on its
own).

Global placement took 6,470 s. Most of that time the machine was out of
memory, because unrelated simulator builds ran at the same time, so the
figure does not measure the flow.

Fix
---

The crossbar was rewritten as a registered 8-bit source number per table
followed by a one-hot select: a 10-line link decode and a 16-line tower
decode, shared by every bit of the table, and an AND-OR over the 160
sources. The function and the schedule are unchanged (the address register
still loads at ``t = 37 + k``), and the twelve testbench runs passed on the
new module. Mapped on its own, the crossbar fell from 50,726 to 33,779
cells, and the whole netlist from 94,027 to 63,898 cells. See
``place_2.rst``.
