# Top sign-off with tripled time-outs, for the constraint audit

# The audit of the functional mode at SS outlasts its 60-minute time-out at
# the top (run 26). Run only clocks, sdc, constrained and exceptions with it.
include = "signoff/spb_top.toml"
patience = 3
