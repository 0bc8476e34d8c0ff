# ------------------------------------------------------------------------------
# eco.mk  Partition repair rounds on the routed layout
# ------------------------------------------------------------------------------

# A round runs while setup misses or hold is under the floor, in ps
ECO_ROUNDS            := 2
ECO_HOLD_FLOOR        := 2
ECO_HOLD_MARGIN       := 5

# Finishing rounds for slews and router violations, with the slew margin
# in percent
ECO_FINISH_ROUNDS     := 2
ECO_SLEW_MARGIN       := 5

# Static ports with their mission value, freed for the slew repair
ECO_STATIC_PORTS      := test_mode=0
