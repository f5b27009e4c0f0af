# Top sign-off with tripled time-outs, for the constraint audit

# The audit of the functional mode at SS traces each of the top's ports
# twice on one thread, which took an hour a pass (run 27), against a
# 60-minute time-out for the whole. Run only clocks, sdc, constrained and
# exceptions with this configuration.
include = "signoff/spb_top.toml"
patience = 3
