set kf_mode func
source [file join [file dirname [info script]] kf_tile.sdc]
