include = "signoff/nmt_msg_engine.toml"

# The static drop with each SRAM drawing 2 mW on top of its share of the workload, at SS. It runs
# as a configuration of its own, with power and ir alone, so that the whole run's power stays the
# workload's.
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 2.0
