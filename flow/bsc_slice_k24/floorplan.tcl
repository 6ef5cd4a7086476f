source flow/bsc_slice/floorplan.tcl
