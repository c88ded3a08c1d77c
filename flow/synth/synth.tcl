# Yosys synthesis of nma_tile or nma_top

yosys -import
source [file dirname [info script]]/../common/platform.tcl

set top $::env(DESIGN)
set out_dir [file normalize $::env(SYNTH_DIR)]
set rtl_files $::env(RTL_FILES)
set clock_period_ps 1250
file mkdir $out_dir

# kit cells and the macro as black boxes
foreach lib [liberty_files SS {LVT RVT SLVT}] {
  read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# RTL
# At the top the tile is a hardened block, so only its ports are read.
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
if {$top ne "nma_tile"} {
  lappend slang_args --blackboxed-module nma_tile
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# reset branches
# The reset pipeline repeats its last flop for each branch, so that each
# branch's flop can sit beside the partition that it resets. Yosys merges
# equal flops, which left one flop driving all four tiles' core_rst_n from
# the spine's middle. The pipeline's flops, with the port enable's copy of
# the branch flop, are split into single bits, named after them, and kept,
# so that the merge leaves them apart.
if {$top eq "nma_top"} {
  set pipe_flops {t:$dff a:src=*nma_reset_pipe.sv* %i}
  select -assert-count 6 {*}$pipe_flops
  techmap {*}$pipe_flops
  splitnets w:u_core_reset.rst_n w:u_ring_reset.rst_n
  yosys rename -wire t:\$_DFF_P_ a:src=*nma_reset_pipe.sv* %i
  setattr -set keep 1 t:\$_DFF_P_ a:src=*nma_reset_pipe.sv* %i
  select -assert-count 14 t:\$_DFF_P_ a:keep %i
}

# generic synthesis
# The kit's adder map (FAx1, HAxp5) and the internal ABC pass are skipped:
# both gave slow carry chains at 800 MHz. A parallel-prefix carry is used instead.
# The hierarchy is kept until the flops are single bits.
synth -top $top -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete {t:$print}

# flop names
# Each flop is named after the register bit that it holds, inside its own
# module, before flattening prefixes the instance path. Equivalence checking
# and the constraints find the flops by these names.
splitnets
yosys rename -wire t:*DFF*
flatten
opt -purge

# flops
set mapping_libs [liberty_files SS LVT]
set seq_lib [lindex $mapping_libs end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic, mapped for delay
setundef -zero
set constraint_file $out_dir/$top.abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $mapping_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# checks and reports
tee -o $out_dir/$top.check.rpt check
check -assert -mapped
set stat_args {}
foreach lib [liberty_files SS {LVT RVT SLVT}] {
  lappend stat_args -liberty $lib
}
lappend stat_args -liberty $macro_lib
tee -o $out_dir/$top.stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v.new
