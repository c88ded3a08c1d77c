# Common OpenROAD session setup: views, corners and threads

source [file dirname [info script]]/platform.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# The kit's Liberty has timing groups on output pins (STA-1212), harmless.
suppress_message STA 1212

# Each session times one corner (SS unless told otherwise) in every flavour.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach lib [liberty_files $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_liberty $macro_lib
