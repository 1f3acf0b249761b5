# FUNCTIONAL MODE
# In operation the tester is absent and scan_en is tied low at the SoC's test controller, so the functional mode holds
# it at 0. Its switching between shift and capture happens only on the tester, with dead cycles around it, and is not
# timed at speed. The flow's own constraints leave it free so that the shift paths still get hold repair.
set_case_analysis 0 [get_ports scan_en]
