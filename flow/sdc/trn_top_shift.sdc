set grade 32g
set top_mode shift
source flow/sdc/trn_top.sdc
