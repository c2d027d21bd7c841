# functional mode
# scan_en is low outside scan shift. The layout flow leaves it free and reads
# flow.sdc alone; sign-off holds it here, ahead of the port budgets.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flow.sdc]
