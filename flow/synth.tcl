# Yosys synthesis of one level to ASAP7 at the slow corner
yosys -import

set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/lib/kit.tcl

set rtl_files $::env(SYNTH_FILES)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
if {[llength $rtl_files] == 0} {
  error "synth: no RTL files for $level"
}

# Cell views
# Cells are blackboxes here, so the SRAM and the clock-gate wrapper's ICG stay instances.
set liberty_files [kit_liberty $setup_corner]
foreach lib $liberty_files {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib

# RTL
set slang_args [list --threads 1 --top $level -D SYNTHESIS --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# Generic synthesis
# ABC maps the whole level once at the end, so synth leaves its own generic ABC pass out.
synth -top $level -flatten -noabc
opt_clean -purge

# Flops
# Cells are named after the registers they hold, so that equivalence can pair them.
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use_args {}
foreach pattern $dont_use_patterns {
  lappend dont_use_args -dont_use $pattern
}
set primary_seq [lsearch -inline -glob $liberty_files *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $primary_seq {*}$dont_use_args
opt

# Logic
set abc_period 909
set constraints_file $build_dir/abc.constr
# Port drive and load (fF) as in the SDC
set out [open $constraints_file w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_R"
puts $out "set_load 5.0"
close $out
set abc_libs {}
foreach lib $liberty_files {
  lappend abc_libs -liberty $lib
}
abc -D $abc_period {*}$abc_libs {*}$dont_use_args -constr $constraints_file
setundef -zero
splitnets
opt_clean -purge

# Ties and pass-through wires
hilomap -singleton -hicell $tie_high_master $tie_high_port -locell $tie_low_master $tie_low_port
insbuf -buf BUFx2_ASAP7_75t_$primary_suffix A Y

# Reports and netlist
tee -o $report_dir/synth_check.rpt check -assert -mapped
set stat_libs {}
foreach lib [concat $liberty_files [list $sram_lib]] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
