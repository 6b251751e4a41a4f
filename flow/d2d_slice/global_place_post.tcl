set slice_flow [file dirname [info script]]
source $slice_flow/pin_buffers.tcl
source $slice_flow/scan_stitch.tcl
