# Lane slip ECO logic
yosys -import
source flow/settings.tcl

set source_dir $build_dir/source
set out_dir $build_dir/eco1_logic
file mkdir $out_dir

# Read kit cells
read_liberty -lib $synth_liberty

# Read the ECO wrapper and the changed RTL's detector
read_slang --top rxfe_lane_slip_eco --keep-hierarchy eco/rxfe_lane_slip_eco.sv $source_dir/rtl/rxfe_lane_slip.sv
setattr -unset init
hierarchy -check -top rxfe_lane_slip_eco

# Map as the full synthesis does
yosys proc
synth -top rxfe_lane_slip_eco -run :fine
synth -top rxfe_lane_slip_eco -run fine:check -noabc
chformal -remove
splitnets -format {[]}
yosys rename -wire {t:$_*DFF*}
flatten
opt -purge

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $synth_liberty {*}$dont_use_args
yosys rename -wire -suffix _reg {t:sky130_fd_sc_hd__*df*}
opt -undriven
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 10.0"
close $constraints
set script_in [open flow/abc_delay.script]
set script_out [open $out_dir/abc.script w]
puts $script_out [string map [list "{D}" $synth_period_ps] [read $script_in]]
close $script_in
close $script_out
abc -script $out_dir/abc.script -liberty $synth_liberty {*}$dont_use_args -constr $out_dir/abc.constr
splitnets
opt_clean -purge

# Check, count and write
# Number the unnamed cells and nets, which the database takes under u_join.u_slip
yosys rename -enumerate -pattern _%_
check -assert -mapped
tee -o $out_dir/stat.txt stat -liberty $synth_liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/logic.v
write_json $out_dir/logic.json
