set kf_mode shift
source [file join [file dirname [info script]] kf_tile.sdc]
