# The timing views leave the drivers out: a view would count the clock port's driver into every arc.
set drive_ports 0
source [file join [file dirname [info script]] func.sdc]
