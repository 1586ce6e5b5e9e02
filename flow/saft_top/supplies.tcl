# supplies of repair cells
global_connect

# spare groups
source [file join [file dirname [info script]] .. scripts spares.tcl]
