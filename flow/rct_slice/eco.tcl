# cell ECO on the routed database, after the routing of every net
# Hold at FF is repaired to a few ps above the sign-off limit, for the
# difference between this extraction and the sign-off run's. Each delay
# cell's delay at FF, in ps, driving a flop's D pin from a 20 ps edge.
set eco_hold_target 5.0
set eco_hold_cell_delay {HB1xp67_ASAP7_75t_R 20 HB2xp67_ASAP7_75t_R 28 HB3xp67_ASAP7_75t_R 36 HB4xp67_ASAP7_75t_R 45}

# slew is repaired on every net with a pin within 5% of the limit (320 ps)
set eco_slew_limit 320
set eco_slew_margin 5

# a driver with no larger size hands the farther half of its loads to this
set eco_slew_buffer BUFx6f_ASAP7_75t_$primary_vt

# clock pins are held to 60 ps at TT by the sign-off run; the stage judges
# them at SS with the same margin, and puts the ones over it behind a leaf
# buffer of the tree
set eco_clock_slew_limit 60
set eco_clock_buffer $clock_leaf_buffer

# a clock branch (a load inside the tree) over this slew at SS, and this much
# slower than its driver's edge, gets a repeater halfway along it, in ps
set eco_clock_branch_slew 100
set eco_clock_branch_rise 60
set eco_clock_repeater $clock_root_buffer
