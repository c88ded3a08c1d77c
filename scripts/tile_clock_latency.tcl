# Clock latency at the tile's port registers, read from its Liberty view

# The tile's view carries the mean late arrival at the registers behind its
# ports, and the mean of late and early, in a comment written with it. The
# clock tree paths of the view give the latest register for the insertion.
proc tile_port_latency {tile_liberty clock corner} {
  set input [open $tile_liberty]
  set text [read $input]
  close $input
  set pattern [format {port_register_latency %s late ([-0-9.eE]+) mid ([-0-9.eE]+) registers ([0-9]+)} $clock]
  if {![regexp $pattern $text -> late mid registers]} {
    error "tile_clock_latency: no port register latency of $clock in $tile_liberty"
  }

  set tree_min ""
  set tree_max ""
  set clock_pin [string first "pin(\"$clock\")" $text]
  if {$clock_pin >= 0} {
    set clock_text [string range $text $clock_pin [expr {$clock_pin + 1500}]]
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $clock_text -> tree_min
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $clock_text -> tree_max
  }
  return [dict create latency $late mid $mid registers $registers tree_min $tree_min tree_max $tree_max]
}
