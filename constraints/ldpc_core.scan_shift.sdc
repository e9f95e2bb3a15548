# SCAN SHIFT MODE, 150 MHZ GRADE
set sdc_mode scan_shift
source constraints/grade_150mhz.sdc
source constraints/ldpc_core.sdc
