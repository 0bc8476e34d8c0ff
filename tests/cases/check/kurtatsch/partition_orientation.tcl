# ------------------------------------------------------------------------------
# partition_orientation.tcl  Partition 3 mirrored about the x axis
# ------------------------------------------------------------------------------

set expect partitions

[$block findInst u_pipe3] setOrient MX
