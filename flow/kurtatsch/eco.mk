# ------------------------------------------------------------------------------
# eco.mk  Top repair rounds on the routed layout
# ------------------------------------------------------------------------------

# A round runs while setup misses or hold is under the floor, in ps
ECO_ROUNDS            := 2
ECO_HOLD_FLOOR        := 2
ECO_HOLD_MARGIN       := 5

# Finishing rounds for slews and router violations, with the slew margin
# in percent
ECO_FINISH_ROUNDS     := 2
ECO_SLEW_MARGIN       := 5

# Clock ports that also reach logic as data, each with the clock multiplexer
# that stays on the pin, and the buffer for the data loads
ECO_DATA_PORTS        := tap_tck=u_test_ctrl.u_tck_clock_mux.u_mux
ECO_DATA_PORT_BUFFER  := BUFx2_ASAP7_75t_R
