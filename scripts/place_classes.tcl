# The path-class table of a placed database, at SS with the flow's constraints and placement
# parasitics.
set input_db $::env(CLASS_DB)
source $::env(CLASS_OPEN)
estimate_parasitics -placement
source scripts/path_classes.tcl
