# Hold buffers of an OpenROAD session: count, area and the share on SRAM inputs

# Repair names its hold buffers hold<n>. A buffer counts as an SRAM one when
# its chain of hold buffers ends on an SRAM pin.
proc report_hold_buffers {{file ""}} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      lappend hold_buffers $inst
    }
  }

  set sram_count 0
  foreach buffer $hold_buffers {
    set pending [list [[$buffer findITerm Y] getNet]]
    set reaches_sram 0
    while {[llength $pending] && !$reaches_sram} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set reaches_sram 1
          break
        }
        if {[$iterm isInputSignal] && [regexp {^hold\d+$} [$inst getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    incr sram_count $reaches_sram
  }

  set count [llength $hold_buffers]
  set line [format "hold buffers: %d, %.1f um2 of %.1f um2 cell area (%.2f%%), %d (%.1f%%) on SRAM inputs" \
    $count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] $sram_count \
    [expr {$count ? 100.0 * $sram_count / $count : 0.0}]]
  puts $line
  if {$file ne ""} {
    set out [open $file w]
    puts $out $line
    close $out
  }
}
