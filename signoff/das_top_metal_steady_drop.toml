include = "signoff/das_top_metal.toml"

# the window of das_top_metal_steady, with every channel at its own power in
# steady operation (run W1) rather than over its whole run, so that the static
# drop is found at the whole block's steady current
[power]
from_ns = 391985.0
to_ns = 801585.0
macro_mw.das_channel = 34.13
