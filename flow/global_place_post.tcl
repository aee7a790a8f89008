source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] clear_blockages.tcl]
