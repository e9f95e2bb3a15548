# FUNCTIONAL MODE, 6.0 NS GRADE
set sdc_mode func
source constraints/grade_6ns.sdc
source constraints/lawsonite_ldpc.sdc
