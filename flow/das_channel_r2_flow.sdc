# the functional constraints with test_mode left free. the timing views keep
# the test-mode reset bypass, so its paths from rst_core_n are timed and
# buffered here within the port's functional budget
source constraints/das_channel_func.sdc
unset_case_analysis [get_ports test_mode]

# test_mode is static, and a zero input delay keeps the clock gates' test
# enables constrained while it is free
set_input_delay {*}$core 0.0 [get_ports test_mode]
