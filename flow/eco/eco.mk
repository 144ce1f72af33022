# ECO on the routed database. Repair keeps 10 ps at both checks, because every wire is
# routed again after it. Clock leaf nets with a register sink over 45 ps of slew get a
# buffer at the centre of their sinks over 30 ps. Sign-off's limit is 60 ps at TT, and
# these wire-bound slews are about the same at every corner.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export ECO_CLOCK_SINK_SLEW = 30
export ECO_CLOCK_NET_SLEW = 45
