# ------------------------------------------------------------------------------
# constraints.tcl  Layout timing read as sign-off reads it
# ------------------------------------------------------------------------------

# Sign-off times by the tables alone on one extraction per corner. The
# tool's default aim adds crosstalk and a data margin on top, which read the
# routed top 350 ps worse than sign-off at the partitions' pins and padded
# hold for early edges that sign-off never sees, so the aim is the plain one.
set_signoff_aim -placed

# Cures of nets that neighbours may throw are a crosstalk repair too. At the
# top they buffered 32,000 nets over the partitions on the global routes.
set_signoff_parts -noise_cures 0

# buffer_ports buffers every port, since sign-off wants a buffer between each
# port and its logic. Under the plain aim it left the partition's inputs bare.
set_signoff_parts -bare_ports 0

# Sign-off times the inputs of a gate one by one, also where two carry the
# same signal
set_joint_inputs 0
