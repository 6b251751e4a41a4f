# the floorplan's timing repair runs before any stage sets these
set_dont_use $::env(DONT_USE_CELLS)
