# Occlusion-PME, functional mode at 1.05 GHz (ps, fF)
set core_period 952
source [file join [file dirname [info script]] functional.sdc]
