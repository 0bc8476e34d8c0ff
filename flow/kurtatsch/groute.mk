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
