include = "signoff/das_channel_spares.toml"

# five trace periods of channel 0 from its first segment start, as the
# workload span run prints it (cycle 36,245)
[power]
from_ns = 315191.0
to_ns = 827191.0
