# Top sign-off with longer time-outs, for the constraint audit

# The audit of the functional mode at SS traces each of the top's ports
# twice on one thread. Alone it took an hour a pass (run 27), against a
# 60-minute time-out for the whole; beside the other sign-off runs it traced
# about 12 ports a minute (runs 31 and 33), which makes about four and a
# half hours for both passes. Run only clocks, sdc, constrained and
# exceptions with this configuration.
include = "signoff/spb_top.toml"
patience = 5
