include = "signoff/das_top_r2.toml"

# the window of das_top_r2_steady, with every channel at its own power in
# steady operation, so that the static drop is found at the whole block's
# steady current
[power]
from_ns = 391985.0
to_ns = 801585.0
# release 2.0's W1 figure (das_channel_r2_steady, run W8 on G4);
# power_compare.py stops while the two differ
macro_mw.das_channel = 22.63
