# nma_tile fill, final checks, and the final database, DEF, netlist and GDS

source [file dirname [info script]]/../common/platform.tcl

set_thread_count $::env(THREADS)
suppress_message STA 1212

foreach lib [liberty_files SS {LVT RVT SLVT}] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(FINAL_IN)
set report_dir $::env(TILE_DIR)/reports
file mkdir $report_dir
set failures {}

# fill
# Filler cells carry the rails alone, so they go in after routing. A gap
# takes the flavour of its neighbours (the clock gates are RVT), so all three
# are offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# final checks
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# A signal or clock net with two or more pins and no wire is unrouted.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] nets are not routed, such as [lrange $unrouted 0 4]"
}

set antenna_violations [check_antennas -report_file $report_dir/final_antennas.rpt]
if {$antenna_violations} {
  lappend failures "$antenna_violations antenna violations"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "final: FAIL $failure"
  }
  error "final: [llength $failures] checks failed"
}
puts "final: placement, routing, antennas and supplies checked"

# Placement blockages steered global placement only. Left in, they would go
# into the DEF and the GDS, where those below the lower line buffer macros
# reach past the tile's outline.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# outputs
set base $::env(TILE_DIR)/final
write_db $base.odb
write_def $base.def
write_verilog -remove_cells {FILLER* TAPCELL*} $base.v

# GDS
# KLayout reads the DEF over the kit's LEFs and puts the cells' layout in.
# The SRAM is an abstract with no layout, so its cell must be allowed to
# stay empty (GDS_ALLOW_EMPTY), or the merge fails. The LEF paths go into a
# copy of the kit's layer setup as absolute paths, since relative ones count
# from the DEF's folder.
set input [open $platform_dir/KLayout/asap7.lyt]
set technology [read $input]
close $input
set lef_entries ""
foreach lef [list $tech_lef {*}$cell_lefs $macro_lef] {
  append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set output [open $base.lyt w]
puts $output $technology
close $output

set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64}
exec klayout -zz \
  -rd tech_file=$base.lyt -rd layer_map= -rd in_def=$base.def -rd design_name=nma_tile \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$base.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $base.gds] || [file size $base.gds] == 0} {
  error "final: KLayout wrote no GDS"
}
puts "final: [file tail $base.gds] written, [file size $base.gds] bytes"
