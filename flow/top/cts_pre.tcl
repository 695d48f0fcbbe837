# Top clock tree, before

source [file join [file dirname [file normalize [info script]]] place.tcl]
source [file join [file dirname [file normalize [info script]]] clock_mux_place.tcl]
