yosys -import
source $::env(DESIGN_CONFIG)
set out_dir $::env(BUILD_DIR)/synth
set slow_libs [corner_libs slow]

# cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --threads $threads \
  --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, flat, no adder map and no mapping yet
synth -flatten -top $design -noabc
opt -purge

# registers are named after the signals they drive
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# flops
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline -glob $slow_libs *SEQ_[string map {SL SLVT L LVT R RVT} $primary_vt]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -script $abc_script -D $abc_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

# reports and netlist
tee -q -o $out_dir/synth_check.txt check
tee -q -o $out_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
