# ------------------------------------------------------------------------------
# constraints.tcl  Layout timing aimed at the sign-off reading
# ------------------------------------------------------------------------------

# Repairs and reports then count the data margin that sign-off reads on
# extracted wires, so placed slack is not read as better than it will be.
set_signoff_aim
