yosys -import
source flow/kit.tcl

set top $::env(DESIGN)

# cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl; unpacked arrays become memories that memory_map turns into flops named by entry, as the
# rtl indexes them
set includes [lmap dir $::env(RTL_INC) {string cat -I $dir}]
set blackboxes [concat {*}[lmap name $macro_names {list --blackboxed-module $name}]]
read_slang --top $top -G MULT_LANES=$::env(MULT_LANES) --ignore-assertions \
  {*}$includes {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $top

# coarse, flat
synth -top $top -flatten -noabc -run :fine

# fine, without the kit's full-adder map
synth -top $top -noabc -run fine:check

# flops keep the rtl register names, so that equivalence matches them. A purge before this
# point would let an alias in a generate block name the register.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# flops
set dont_use_args [concat {*}[lmap pattern $dont_use {list -dont_use $pattern}]]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay at the core clock
set sdc [open constraints/func.sdc]
regexp {create_clock -name clk -period ([0-9.]+)} [read $sdc] -> period
close $sdc
set liberty_args [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
set constr $flow_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt"
puts $handle "set_load 4"
close $handle
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args -constr $constr -D $period

# netlist
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer
check -assert -mapped
tee -o $flow_dir/1_synth_check.rpt check
set macro_args [concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -o $flow_dir/1_synth_cells.rpt stat {*}$liberty_args {*}$macro_args
write_verilog -noexpr -noattr -nohex -nodec $flow_dir/1_synth.tmp.v
file rename -force $flow_dir/1_synth.tmp.v $flow_dir/1_synth.v
