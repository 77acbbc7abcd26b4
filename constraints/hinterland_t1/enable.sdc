# Top, scan_en change at the shift rate

# Shift mode with scan_en free
source constraints/hinterland_t1/shift.sdc
# Time the change of scan_en between shift and capture at every scan enable
# and clock gate, over the 40 ns shift period.
unset_case_analysis [get_ports scan_en]

# scan_en toward both clocks
# scan.sdc gives scan_en an arrival on each clock, and the tester changes it
# at the shift pace of both, so each of its paths is bounded to the shift
# period. The arrival on one clock would otherwise fall under the 7.4 ns
# crossing bound at the other clock's flops, which is meant for signals behind
# a synchronizer.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]
