source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/eco.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/mcv_func.sdc
set_flow_rc

# database and DEF first, because extraction drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

report_figures final
utl::redirectFileBegin $reports/final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# routed block without the grid; runs/ keeps a reduced copy
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
