set timing_view 1
source [file join [file dirname [info script]] txq_bank.sdc]
