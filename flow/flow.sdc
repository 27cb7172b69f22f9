# The flow's constraints: the functional mode of the 1.15 GHz speed grade,
# with scan_en left free, so that repair also sizes the scan_en tree, whose
# nets case analysis would hold constant and out of its reach (run r10: 87
# pins of that tree over the slew limit). Sign-off times each mode from
# constraints/ with scan_en held.
source [file join [file dirname [info script]] .. constraints func_1150mhz.sdc]
unset_case_analysis [get_ports scan_en]
