# Top global placement, before

source [file join [file dirname [file normalize [info script]]] place.tcl]
source [file join [file dirname [file normalize [info script]]] fence.tcl]
