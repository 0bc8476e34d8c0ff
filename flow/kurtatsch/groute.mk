# ------------------------------------------------------------------------------
# groute.mk  Top global routing settings
# ------------------------------------------------------------------------------

# Capacity held back per layer for the detailed router
GROUTE_ADJUSTMENTS   := M2 0.50 \
                        M3 0.30 \
                        M4 0.20 \
                        M5 0.20 \
                        M6 0.20 \
                        M7 0.20

# No repair of slews and loads on the global routes. It buffered 32,000 nets
# (44,000 buffers) against wires over the partitions, and the routes that
# followed overflowed along the south strip. The repair after the clock tree
# and the timing repairs on the routes stay.
GROUTE_REPAIR_DESIGN := 0
