# T23 read beat_data[27]_reg/Q at 304.3 fF against 300 at the slow corner,
# and T28, once the stage had rerouted its nets, beat_data[28]_reg/Q at 300.9
# fF, whose wire reads 286 fF where the next of the merge FIFO's output nets,
# beat_data[39], reads 250 fF on the stage's extraction. T26, on the
# stage before the two buffers were sized up, read -0.001 ns of setup from
# u_skid.spill_valid_reg to u_merge.count[4]_reg, through fanout14485 (0.71 ns
# into 90 fF) and fanout13389 (0.61 ns into 92 fF)
set routed_sized_up {{beat_data\[27\]_reg} {beat_data\[28\]_reg} fanout14485 fanout13389}

# T23 read scan_out[32] at -0.092 ns of hold in shift at the fast corner
set routed_hold_ports {scan_out[32]}

# T23 read the skid buffer's port registers 1.04 ns after the mean clock
# arrival at the slow corner, against 0.5. the output gate drives a 238 um
# wire to the root of its gated tree (0.92 ns at the slow corner), so a
# buffer beside the gate drives the wire. T24 to T30 also moved the gates'
# trunk buffer from delaynet_7_clk_core to the leaf beside it, which took
# the output registers about 0.2 ns ahead of the mean, cost the path from
# u_skid.spill_valid_reg to trace_last_reg its setup margin (-0.043 ns in
# T30) and needed a delay cell ahead of the spill gate (T24: a spill
# register 0.767 ns early). this version keeps the tree stage's tap, so
# there is no retap and no delay cell
set routed_clock_taps {}
set routed_gate_buffers {u_skid.u_gate_output.u_cell}
set routed_gate_delays {}
