set kf_mode shift
source [file join [file dirname [info script]] kf_top.sdc]
