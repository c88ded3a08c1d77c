# Hold buffers of a database counted by the pin at the end of their chain:
# openroad -exit scripts/hold_buffer_ends.tcl with ODB set.
# Repair names its hold buffers hold<n>. Each buffer is followed through
# other hold buffers to the first pin that is not one, and counted under that
# pin's name and the place of its cell: rank ports (u_rank*), stations
# (u_station*) or the rest of the spine or tile.

read_db $::env(ODB)
set block [ord::get_db_block]
set counts [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  incr buffers
  set net [[$inst findITerm Y] getNet]
  set end unknown
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold\d+$} [$load getName]]} {
        set next [[$load findITerm Y] getNet]
        continue
      }
      set name [$load getName]
      set place [expr {[string match u_rank* $name] ? "rank" : [string match u_station* $name] ? "station" : "rest"}]
      set end "$place [[$iterm getMTerm] getName]"
    }
    set net $next
  }
  dict incr counts $end
}
if {!$buffers} {
  error "hold_buffer_ends: no hold buffer in $::env(ODB)"
}
puts "hold_buffer_ends: $buffers hold buffers in $::env(ODB)"
foreach end [lsort [dict keys $counts]] {
  puts [format "hold_buffer_ends: %-16s %6d" $end [dict get $counts $end]]
}
