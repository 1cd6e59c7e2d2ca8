set grade 32g
set lane_mode shift
source flow/sdc/trn_lane.sdc
