# -----------------------------------------------------------------------------
# 3_cts.tcl : clock trees and timing repair
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_stage 2_place
load_constraints

source $flow/txcal/clock.tcl
source $flow/txcal/spare_hold.tcl
check_spare_flops

write_stage 3_cts
report_stage 3_cts
report_modes 3_cts
