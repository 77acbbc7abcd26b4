# ECO timing of one mode at one corner

source flow/setup.tcl
source eco/common.tcl
read_db $build/final.odb
read_libraries
set mode $::env(MODE)

# Read the mode's constraints and the extracted wires
read_sdc constraints/$design/$mode.sdc
read_extracted_wires $build/eco_spef/report_$corner $corner
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/$design/$mode.sdc
read_sdc constraints/$design/scan.sdc

# Report
set report $build/reports/eco_${mode}_$corner.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "eco timing: %s mode, %s corner, setup %.3f ns, TNS %.3f ns, hold %.3f ns" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
