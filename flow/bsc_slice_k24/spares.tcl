source flow/bsc_slice/spares.tcl
