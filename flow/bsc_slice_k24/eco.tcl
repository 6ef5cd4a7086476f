source flow/bsc_slice/eco.tcl
