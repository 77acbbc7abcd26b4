# Placed timing at the slow corner

source flow/setup.tcl
read_db $build/6_place.odb
read_libraries

# Time the functional mode as sign-off does, with its derates and uncertainty
read_sdc constraints/$design/func.sdc
read_sdc constraints/$design/scan.sdc
source $wire_rc_file
set_extraction_model
estimate_parasitics -placement

set report $build/reports/place_timing.txt
file mkdir [file dirname $report]
report_worst_slack -max > $report
report_wns >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "placed timing: worst slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
