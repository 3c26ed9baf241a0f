# SCAN ENABLE
# The chip switches scan_en between shift and capture by tck, so the shift
# models take it free, at the scan pins' budget that the mode already sets.
# Sign-off's shift mode holds it at 1.
unset_case_analysis [get_ports scan_en]
