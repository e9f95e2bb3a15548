# DECODER-OFF MODE, 150 MHZ GRADE
set sdc_mode decoder_off
source constraints/grade_150mhz.sdc
source constraints/lawsonite_ldpc.sdc
