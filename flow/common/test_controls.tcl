# Test controls as the flow times them

# Sign-off holds scan_en and test_mode by case analysis in each mode. The flow
# frees them, or repair would leave scan_en unbuffered (a net to every scan
# flop and clock gate) and the shift paths without hold repair. The tester
# moves scan_en and test_mode only between shift and capture, both at the
# 100 MHz shift clock, so each must reach every load, of either clock,
# within one shift period. Bound by one core_clk period instead, repair
# strings a chain of large buffers from the scan_en pin to the aggregator's
# queues, where slew and load repair builds a tree.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_input_delay -clock core_clk 300 $test_controls
set_max_delay 10000 -from $test_controls
