# Functional constraints with scan_en left free, so that shift paths also get hold repair in the flow.
source $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/constraints/scan.sdc
# scan_en is held by case analysis in both sign-off modes (0 in func, 1 in shift) and changes only between shift
# and capture, with the tester's dead cycles around it, so it has no at-speed setup path. It stays free here for
# hold repair of the shift paths; its setup check would only time a 14,600-pin net at the functional period.
set_false_path -setup -from [get_ports scan_en]
