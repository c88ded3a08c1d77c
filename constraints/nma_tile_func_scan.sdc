# Scan ports in functional mode, read after the functional SDC
# scan_en is held at 0 by case analysis in this mode, so every scan flop
# takes its D input and its scan input carries nothing (equiv proves the
# netlist against the RTL with scan_en at 0). The ASAP7 scan flop's setup
# check on SI is not conditioned on SE, so the timer still times the scan
# ports against the functional clock with their 2 ns budget, which is the
# shift clock's and cannot be met at 1.25 ns. They keep their hold checks
# here; shift mode times them in full at 100 MHz. The flow times them in the
# same way. Before the chains are stitched the scan ports reach nothing, so
# the exceptions are set only once they do.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {[llength $scan_loads] > 0} {
  # scan inputs, hold only
  set_false_path -setup -from [get_ports scan_in]
  # The same for the chains' last flops towards the scan outputs.
  set_false_path -setup -to [get_ports scan_out]
}
