# trg_top ECO settings

# ECO on the routed database (eco.tcl, make top-eco): hold margin in ps, and slew and capacitance
# repair to this many percent under the limits
export ECO_HOLD_MARGIN = 5
# and more on the paths from the partitions' outputs, whose views read hold better than flat timing
export ECO_LANE_HOLD_MARGIN = 6
export ECO_SLEW_MARGIN = 5
# Register clock pins over this many ps at SS move to a nearer leaf whose registers' late arrival
# lies within ECO_CLOCK_MATCH ps of their driver's output (sign-off's limit is 60 ps at TT; pins
# over it read 70.5 ps and more at SS in top-final-13)
export ECO_CLOCK_SLEW = 68
export ECO_CLOCK_MATCH = 20
# The top's registers on its ports further than this many ps from the core clock's mean at either
# corner after the Vt swaps move to a leaf within ECO_PORT_RADIUS um, or to the net above their leaf
# driver, whose registers lie nearer the mean, or get a larger leaf driver where that helps (the
# port registers are to lie within 30 ps; sign-off's port skew limit is 62.5 ps at SS)
export ECO_PORT_SKEW = 26
export ECO_PORT_RADIUS = 30
# Port-register balance (eco.tcl): a lane's port registers lie this many times the midpoint of its
# view's clock insertion after its clock pin (top-final-20, flat timing: 1.059 at SS, 1.043 at FF),
# and leaves whose port registers lie further than ECO_PORT_AIM ps from the top's mean at SS or FF
# get their driver's Vt flavour changed where that brings them nearer
export ECO_LANE_PORT_FACTOR = 1.05
export ECO_PORT_AIM = 24
