include = "signoff/achinsk_oq_1100.toml"

# power over the workload's steady window, as the bench prints it
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
