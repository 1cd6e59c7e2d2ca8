set grade 36g
set lane_mode func
source flow/sdc/trn_lane.sdc
