# Transition check case: the partition's functional constraints with a
# clock-path transition limit of 10 ps, which no clock net of the layout meets.
# make transitions-case expects the check to fail on it.
source [file join [file dirname [info script]] .. .. constraints hhd_part.func.sdc]
set_max_transition -clock_path 10 [all_clocks]
