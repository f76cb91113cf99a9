# Scan enable tree
# The SDC holds scan_en low, so the timer sees no slew on it, and repair would leave its
# thousands of SE pins on the port. It is freed for this repair to get a buffer tree.
unset_case_analysis [get_ports scan_en]
