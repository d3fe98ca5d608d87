# the tree is built in a later stage; these are its settings

# core tree: every clk_core flop, the divided-clock gates and, once the
# register tree is built, the 22 table clock pins
set clock_root_buffer BUFx12f_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt $clock_root_buffer]
set clock_wire_layer M5
# leaf clusters of at most 10 flops within 20 um, toward the 60 ps clock-pin
# slew at TT
set clock_sink_clustering 10
set clock_cluster_diameter 20

# divided-clock gates on a buffer of their own beside the root multiplexer,
# the shallow domains behind a chain of at most this many more stages
set clock_divided_buffer BUFx16f_ASAP7_75t_$primary_vt
set clock_divided_stages 8

# leaves wider than this (width plus height of their registers, in um) are
# split into clusters within it; leaves up to 50 um stay near half the 60 ps
# clock-pin slew at TT on placement parasitics
set clock_leaf_buffer BUFx8_ASAP7_75t_$primary_vt
set clock_leaf_span 40

# a wide feed buffer is replaced by copies in its place, each driving at most
# this many loads within this span (width plus height, in um)
set clock_feed_span 60
set clock_feed_loads 4
# copies of a buffer that is the only load of its net sit this fraction of the
# way from it to their group
set clock_feed_share 0.25
# a gate whose only load is replaced by copies drives them at this size
set clock_copy_gate ICGx4_ASAP7_75t_$primary_vt

# table clock pins, each behind a buffer at its feed and one beside the table;
# the stage is the delay at SS of the two with the run between them, in ps
set clock_macro_buffer BUFx16f_ASAP7_75t_$primary_vt
set clock_macro_stage 80

# targets
set clock_insertion_limit {clk_core 350 clk_half 420 clk_quarter 420}
set clock_skew_limit 80
set macro_clock_pin clk

# repair after the tree, both corners loaded
set hold_margin 10
# hold repair may use the delay cells that the dont-use list bars with every
# other *xp* cell, since HB4xp67 gives about three times a BUFx2's delay
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# clock path cells fixed in the RTL, resized ahead of the tree: the root
# multiplexer and the divided-clock gates drive whole subtrees, the frame
# gates drive the copies of their feed buffer, and every other gate moves to
# the clock buffers' flavour
set clock_cell_sizes {
  *u_root_mux.u_cell         AO22x2_ASAP7_75t_L
  *u_half_*_gate.u_icg       ICGx4_ASAP7_75t_L
  *u_quarter_gate.u_icg      ICGx4_ASAP7_75t_L
  *gen_frame*.u_gate.u_icg   ICGx4_ASAP7_75t_L
  *                          ICGx1_ASAP7_75t_L
}

# one delay buffer of the tree builder's chains, driving the next one, in ps
set clock_delay_step 16.8
# a leaf whose registers arrive this many ps after their domain's mean, and
# whose feed driver is this many um away, is fed from a clock net near it
set clock_far_leaf_late 60
set clock_far_leaf_distance 50
# a repeater whose registers arrive this many ps after their domain's mean is
# fed the same way at any distance, below the core port registers' window of
# 47 ps
set clock_far_branch_late 30
# delay buffers are trimmed down to this much inside the skew limit, in ps
set clock_trim_margin 10
