# SCAN SHIFT MODE, 6.0 NS GRADE
set sdc_mode scan_shift
source constraints/grade_6ns.sdc
source constraints/ldpc_core.sdc
