set grade 36g
set top_mode shift
source flow/sdc/trn_top.sdc
