# ------------------------------------------------------------------------------
# partition_order.tcl  Partitions 1 and 2 swapped
# ------------------------------------------------------------------------------

set expect partitions

set first  [$block findInst u_pipe1]
set second [$block findInst u_pipe2]
set origin [$first getOrigin]
$first setOrigin {*}[$second getOrigin]
$second setOrigin {*}$origin
