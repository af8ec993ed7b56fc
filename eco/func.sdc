# Functional mode at the ECO period

set ::CORE_PERIOD 12.5
source [file join [file dirname [info script]] .. constraints func.sdc]
