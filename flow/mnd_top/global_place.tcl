# After global placement the pins are placed again to face their cells, and
# the chains are stitched by the flops' places
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
