set grade 32g
set lane_mode func
source flow/sdc/trn_lane.sdc
