# Occlusion-PME, functional mode at the 1.15 GHz speed grade (ps, fF)
set core_period 869.6
source [file join [file dirname [info script]] functional.sdc]
