# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the flat block
# ------------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl SETTINGS FILE_LIST SDC_FILES OUTPUT_FOLDER THREADS

lassign $argv settings_file file_list sdc_files out_dir threads
source $settings_file
file mkdir $out_dir

set_thread_count $threads

# Libraries: the slow corner first, since it gives the units
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use $dont_use

# Sources
set channel [open $file_list r]
set sources [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel
read_rtl -top $design_top -ignore_assertions $sources

# Units that the floorplan places apart keep their borders, so that their
# gates carry the instance path and can be held in their channel.
set_keep_hierarchy $kept_modules

# Every register of the source keeps its name and polarity, also constant and
# equal ones, so that the sign-off RTL check and eqcheck pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach file $sdc_files {
    read_sdc -read_dir /opt/signoff $file
}

synthesize -effort $synth_effort -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$design_top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
