set grade 36g
set top_mode func
source flow/sdc/trn_top.sdc
