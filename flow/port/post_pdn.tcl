source [file join [file dirname [info script]] keepout_routing.tcl]
source [file join [file dirname [info script]] pin_channels.tcl]
