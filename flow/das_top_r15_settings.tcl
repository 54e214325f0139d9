# release 1.5's top is laid out as release 1.4's
source flow/das_top_r14_settings.tcl
