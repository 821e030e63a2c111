# In scan shift the macro read data may change right after the clock, so hold is repaired
# for no delay there, as the shift constraints give it.
set_input_delay {*}$core_outside -min 0 [get_ports {pt_rdata* ring_rdata*}]
