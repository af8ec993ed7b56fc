# Scan shift mode of the 100 MHz grade: the base's shift mode (50 ns, 10 ns at every port), which the grade's
# limits keep unchanged
source [file join [file dirname [info script]] .. shift.sdc]
