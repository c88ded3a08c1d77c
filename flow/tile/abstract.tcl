# nma_tile views for the top: the LEF abstract, or Liberty at one corner

source [file dirname [info script]]/../common/openroad.tcl

read_db $::env(VIEW_DB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
} else {
  # One corner a session: with several loaded, every view would get the slow
  # corner's clock to output. TIMING_VIEW keeps the driving cell off the
  # clocks, so the arcs leave the clock driver to the top.
  set ::env(TIMING_VIEW) 1
  # Clocks are propagated once the database has its tree. On ideal clocks
  # the view's clock-tree path counted the falling edge (659 ps at FF).
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  read_sdc $::env(SDC)

  # The view serves both modes at the top, so the scan paths stay in it.
  unset_case_analysis [get_ports {scan_en test_mode}]

  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    source [file dirname [info script]]/../common/rc.tcl
    estimate_parasitics -placement
  }
  write_timing_model -library_name nma_tile_$corner -cell_name nma_tile \
    $::env(VIEW_OUT)
}
