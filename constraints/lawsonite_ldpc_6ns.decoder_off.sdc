# DECODER-OFF MODE, 6.0 NS GRADE
set sdc_mode decoder_off
source constraints/grade_6ns.sdc
source constraints/lawsonite_ldpc.sdc
