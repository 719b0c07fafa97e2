# The sign-off configuration with the power window on the workload run's fill stretch, from the first sample to
# before the pass starts, where the core drains the FIFO into the sample buffer and runs no pass. Used only as
# signoff run --only power, for the power figures of the integration notes.
include = "signoff/dronne_ais.toml"
name = "dronne_ais-fill"

[power]
workload = "test=workload,seed=1"
from_ns = 2000
to_ns = 160000
