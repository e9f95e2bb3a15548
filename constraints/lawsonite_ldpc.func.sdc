# FUNCTIONAL MODE, 150 MHZ GRADE
set sdc_mode func
source constraints/grade_150mhz.sdc
source constraints/lawsonite_ldpc.sdc
