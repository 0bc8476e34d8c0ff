# ------------------------------------------------------------------------------
# route_settings.tcl  Signal routing allowed up to M8
# ------------------------------------------------------------------------------

set expect      route-settings
set environment {ROUTE_LAYERS_SIGNAL M2-M8}
