# CI gate on the globally placed tile: constraints, macros and supplies

source [file dirname [info script]]/../common/openroad.tcl

set failures {}

read_db $::env(ODB)

# constraints
# Every warning while the SDC is read (an object that matches nothing, a bad
# option) fails the gate. In shift mode OpenSTA passes no clock through an
# ICG whose test enable is held at 1, so the gated flops read as unclocked
# there; the endpoint check is made in functional mode only.
set sdc $::env(SDC)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-\d+} $line]} {
    lappend failures "[file tail $sdc]: $line"
  }
}

# Scan outputs are tied low until the chains are stitched, so they have no
# path at all and are left out of the endpoint count.
proc tied_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

utl::teeStringBegin
check_setup -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  lappend failures "[file tail $sdc]: check_setup: $messages"
}

if {![string match *_shift* $sdc]} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained {}
  foreach line [split [utl::teeStringEnd] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name] || [tied_output $name]} continue
    lappend unconstrained $name
  }
  if {[llength $unconstrained]} {
    lappend failures "[file tail $sdc]: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
}

# macros
# Inside the core, placed, on the site grid and clear of one another.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "macro $name is off the site grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are not connected"
}
# Cells are not on rows yet after global placement, so the grid is checked
# on its own and the cells by their supply connections above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "ci: FAIL $failure"
  }
  error "ci: [llength $failures] failures"
}
puts "ci: PASS"
