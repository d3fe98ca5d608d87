# the tree is built in a later stage; these are its settings

# core tree: every clk_core flop, the divided-clock gates and, once the
# register tree is built, the 22 table clock pins
set clock_root_buffer BUFx12f_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt $clock_root_buffer]
set clock_wire_layer M5
set clock_sink_clustering 20

# targets
set clock_insertion_limit {clk_core 350 clk_half 420 clk_quarter 420}
set clock_skew_limit 80
