# Registers behind a port, as flat timing and the tile's views count them

# Registers within a few cells of a pin, downstream of a load or upstream of
# a driver, through hold buffer chains too. It stops at any sequential cell
# and after 64 cells, so that a port that fans out into logic cannot run away.
# register_clock maps each register to its clock pin.
proc nearby_registers {pin direction depth} {
  global register_clock
  set from [expr {$direction eq "forward" ? "output" : "input"}]
  set to [expr {$direction eq "forward" ? "input" : "output"}]
  set found {}
  set seen {}
  set front [list $pin]
  for {set level 0} {$level <= $depth && [llength $front] && [dict size $seen] < 64} {incr level} {
    set next_front {}
    foreach near $front {
      set instance [$near instance]
      set name [get_full_name $instance]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict exists $register_clock $name]} {
        lappend found $name
        continue
      }
      if {[regexp {^(fakeregfile|ICG|DLL|DHL|SDF|DFF)} [get_property $instance ref_name]]} continue
      foreach side [get_pins -quiet -of_objects $instance -filter "direction == $from"] {
        set net [$side net]
        if {$net eq "NULL" || $net eq ""} continue
        foreach next [get_pins -quiet -of_objects $net -filter "direction == $to"] {
          if {[$next is_leaf] && $next ne $side} {
            lappend next_front $next
          }
        }
      }
    }
    set front $next_front
  }
  return [lsort -unique $found]
}
