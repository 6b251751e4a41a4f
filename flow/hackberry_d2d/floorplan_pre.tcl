# the floorplan's timing repair runs before any stage sets these
set_dont_use $::env(DONT_USE_CELLS)

# settings of the place and route tool's own, where the flow include names them
if {[info exists ::env(TOOL_HOOK_TCL)] && $::env(TOOL_HOOK_TCL) ne ""} {
    source $::env(TOOL_HOOK_TCL)
}
