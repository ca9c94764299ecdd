# Functional mode for the hand-off timing views, without input drivers

set ::timing_views 1
source constraints/func.sdc
