# Broken stitch: chain 4 bypasses its flop at position 100

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[4]}] getNet]
for {set position 0} {$position <= 100} {incr position} {
  set flop NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq "NULL"} {
    error "scan_skip_flop: chain 4 ends before position $position"
  }
  set skipped_input $net
  set net [[$flop findITerm QN] getNet]
}

# The flop at position 101 now takes the scan input of position 100.
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $skipped_input
  }
}
