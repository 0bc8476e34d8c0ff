# ------------------------------------------------------------------------------
# groute.mk  Partition global routing settings
# ------------------------------------------------------------------------------

# Capacity held back per layer for the detailed router. M1 carries the cell
# pins and rails, so signals start on M2 as in placement.
GROUTE_ADJUSTMENTS   := M2 0.50 \
                        M3 0.30 \
                        M4 0.20 \
                        M5 0.20 \
                        M6 0.20
