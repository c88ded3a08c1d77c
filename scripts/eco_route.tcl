# Steps that the tile's and the top's routing ECO stages share

# Places and masters of every instance, before the repair
proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

proc eco_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Cells that repair left alone are locked while the new and resized ones
# are legalized, so that only those move. Without that, detailed placement
# set every cell's place again and every net then counted as changed.
proc eco_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal and clock nets on a new, moved or resized cell
proc eco_touched_nets {block before} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[eco_unchanged $before $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc eco_destroy_wires {touched} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Markers in a detailed-route report; no report counts none, as in the
# route stages.
proc eco_marker_count {drc_report} {
  set markers 0
  if {![file exists $drc_report]} {
    return 0
  }
  set input [open $drc_report]
  foreach line [split [read $input] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $input
  return $markers
}
