include = "signoff/gunwale_nmt.toml"

# The static drop at SS, with power and ir alone. The top's SRAMs lie in its partitions, whose power
# make signoff copies from their own drop runs into a configuration that includes this one
# (flow/drop_config.py), with bank_signoff and engine_signoff pointing at those runs.
[power]
corner = "SS"
