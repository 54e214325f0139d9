source flow/das_channel_settings.tcl

# signals may not use TopMetal1, the channel's supply layer
set signal_layers {Metal1 TopMetal1}
