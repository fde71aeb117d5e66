set timing_view 1
source [file join [file dirname [info script]] liffey_txq.sdc]
