# Nets renamed apart from cells of the same name

# The tree's buffers drive nets named after themselves. Verilog readers
# (Yosys among them) refuse a net and a cell of one name in a module, and
# the SPEF reader takes such a net's inner nodes (name:index) for the cell's
# pins, which it then does not find (STA-1652), and the net's wires lose
# their parasitics. Each such net
# takes the suffix _net, and more underscores while that name is taken.
proc rename_nets_apart_from_cells {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
      }
      $net rename $new_name
      incr renamed
    }
  }
  return $renamed
}

# The routed top's parasitics, from the SPEF that flow/top/extract.tcl
# writes in a session of its own: extraction drops the router's patches from
# the database in memory, so a stage that writes its database must not
# extract. The nets are renamed first, as they were for the SPEF, and the
# SPEF is read into each corner, or FF keeps the placement estimate.
proc read_routed_parasitics {block spef label} {
  puts "$label: [rename_nets_apart_from_cells $block] nets renamed apart from cells of the same name"
  if {![file exists $spef]} {
    error "$label: no SPEF $spef"
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
