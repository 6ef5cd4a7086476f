source flow/bsc_top/spares.tcl
