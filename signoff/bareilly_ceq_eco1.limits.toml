# Bareilly-CEQ ECO 1: limits from the specification

# An ECO of the routed block is held to the block's own limits.
include = "signoff/bareilly_ceq.limits.toml"
