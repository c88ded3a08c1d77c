# One-instance power check of the macro's Liberty at full activity

set liberty $::env(MACRO_LIB)
set work [file dirname $::env(MACRO_POWER_REPORT)]
set netlist $work/macro_power.v
file mkdir $work

set out [open $netlist w]
puts $out "module macro_power (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out);"
puts $out "  input rclk, wclk, ren_in, wen_in;"
puts $out "  input \[6:0\] raddr_in, waddr_in;"
puts $out "  input \[63:0\] wdata_in, wmask_in;"
puts $out "  output \[63:0\] rdata_out;"
puts $out "  fakeregfile_128x64 u_macro (.rclk(rclk), .wclk(wclk), .ren_in(ren_in), .wen_in(wen_in),"
puts $out "    .raddr_in(raddr_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in),"
puts $out "    .rdata_out(rdata_out));"
puts $out "endmodule"
close $out

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $liberty
read_verilog $netlist
link_design macro_power

create_clock -name rclk -period 1.25 [get_ports rclk]
create_clock -name wclk -period 1.25 [get_ports wclk]

# Data pins are held still, so the figure is the clocks and leakage alone.
# OpenSTA gives a clock port full activity (both edges every period) and
# refuses any other setting there.
set_power_activity -input -activity 0

report_power > $::env(MACRO_POWER_REPORT)
set total_mw [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
puts [format "macro power: %.3f mW (%s)" $total_mw [file tail $liberty]]

if {[info exists ::env(MACRO_TARGET_MW)]} {
  set target $::env(MACRO_TARGET_MW)
  if {abs($total_mw - $target) > 0.01 * $target} {
    puts "macro power misses the target of $target mW"
    exit 1
  }
}
