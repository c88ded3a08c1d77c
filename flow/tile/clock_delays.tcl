# nma_tile clock delays on global-route parasitics
#
# Sourced by groute.tcl after clock_balance.tcl, whose procedures it uses.
# Needs the globals block and db.

# Delay buffers in front of each group earlier than the flops' mean by more
# than the tolerance, in one pass and with no other edit. Used on
# global-route parasitics, where a round of moves and take-backs, routed
# again in between, moved groups that it had not touched (tile run 32's
# first try: 99.0 ps of spread before, 105.1 ps after a round taken back).
# The new buffers stand at the group's gate or leaf buffer, so only their
# own short nets and the group's input net need a route. Returns the
# number of buffers.
proc delay_early_groups {label} {
  global block db
  set delay_master BUFx2_ASAP7_75t_L
  set delay_estimate 18.0
  set balance_tolerance 6.0
  set groups [flop_groups]
  set target [mean [concat {*}[dict values $groups]]]
  set added 0
  set delayed 0
  dict for {key arrivals} $groups {
    set error [expr {[mean $arrivals] - $target}]
    if {$error >= -$balance_tolerance} continue
    set count [expr {int(round(-$error / $delay_estimate))}]
    if {$count < 1} continue
    set inst [sta::sta_to_db_inst [get_cells $key]]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    set input_iterm [$inst findITerm [expr {$is_gate ? "CLK" : "A"}]]
    set net [$input_iterm getNet]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name clkdelay_${label}_$added
      set buffer [odb::dbInst_create $block [$db findMaster $delay_master] $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $out
      incr added
    }
    $input_iterm disconnect
    $input_iterm connect $net
    incr delayed
  }
  puts [format "%s: flops' mean %.1f ps, spread %.1f ps; %d groups delayed by %d buffers" \
    $label $target [group_spread $groups] $delayed $added]
  return $added
}
