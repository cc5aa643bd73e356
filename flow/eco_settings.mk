# ECO settings of both levels
# The ECO stage repairs a routed level in the flow variant eco. Hold is
# repaired to the level's own flow margin, and slew and capacitance to the
# SDC limits themselves, because only the nets that the ECO changes are timed
# on estimates. Each repair is bounded to 200 moves and 2% of the instances
# in buffers: a larger repair belongs in the stages before routing, and at
# the top the hub's grant paths that no repair can fix would otherwise hold
# it.
export ECO_HOLD_MARGIN ?= $(HOLD_SLACK_MARGIN)
export ECO_SETUP_MARGIN ?= 0
export ECO_SLEW_MARGIN ?= 0
export ECO_CAP_MARGIN ?= 0
export ECO_MAX_ITERATIONS ?= 200
export ECO_MAX_BUFFER_PERCENT ?= 2
# The detailed route is started at most three times, each time again after a
# stop on a pin without access point.
export ECO_ROUTE_ATTEMPTS ?= 3
