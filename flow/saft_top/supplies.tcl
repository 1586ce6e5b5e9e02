# cells that repair added after the grid was built
global_connect

# spare groups, which land in the spine since it holds every row
source [file join [file dirname [info script]] .. scripts spares.tcl]
