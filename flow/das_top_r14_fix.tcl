# T18 read beat_data[25]_reg/Q at 309.1 fF and fanout14470/X at 302.5 fF
# against 300 at the slow corner, where repair on the scaled extraction found
# the nets and changed nothing
set routed_sized_up {{beat_data\[25\]_reg} fanout14470}

# T18 read scan_out[32] at -0.011 ns of hold at the fast corner, the sample
# clock's chain after routing, where the shift stage had held 0.1 ns. the
# flow's session, with both corners loaded, reads it met
set routed_hold_ports {scan_out[32]}

set routed_clock_taps {}
set routed_gate_buffers {}
set routed_gate_delays {}
