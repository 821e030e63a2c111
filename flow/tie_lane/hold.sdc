# In scan shift the macro read data may change right after the clock, so hold is repaired
# for no delay there, as the shift constraints give it.
set_input_delay {*}$core_outside -min 0 [get_ports {pt_rdata* ring_rdata*}]
# Shift joins the two trees, whose pins the top keeps within 60 ps of each other, so hold
# between them is repaired over that window.
set_clock_uncertainty -hold 68 -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_clock_uncertainty -hold 68 -from [get_clocks adc_clk] -to [get_clocks core_clk]
