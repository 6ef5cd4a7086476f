source flow/bsc_slice/clock.tcl
