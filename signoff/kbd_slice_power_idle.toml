# Contexts held, streams idle, from the last output beat of the traffic to the end of the run.
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
