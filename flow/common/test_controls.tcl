# Test controls as the flow times them

# Sign-off holds scan_en and test_mode by case analysis in each mode. The flow
# frees them, or repair would leave scan_en unbuffered (a net to every scan
# flop and clock gate) and the shift paths without hold repair. scan_en then
# must reach every load, of either clock, within one core_clk period.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_input_delay -clock core_clk 300 $test_controls
set_max_delay 1250 -from $test_controls
