# Antennas on the global routes, with 30% of each ratio in hand

repair_antennas sg13g2_antennanp -ratio_margin 30
utl::info FLW 940 "placement violations after antenna repair [check_placement -verbose]"
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log
