set without_drivers 1
source [file join [file dirname [info script]] mou_slice_func.sdc]
