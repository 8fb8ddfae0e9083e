# ------------------------------------------------------------------------------
# synth_units.tcl : gatesyn synthesis with every unit kept apart
# ------------------------------------------------------------------------------
#
# gatesyn tools/synth_units.tcl SETTINGS FILE_LIST SDC_FILES OUTPUT_FOLDER THREADS

lassign $argv settings_file file_list sdc_files out_dir threads
source $settings_file
file mkdir $out_dir

set_thread_count $threads

# Libraries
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

# Units apart, registers kept as in the flow
set_keep_hierarchy {pdv_parser pdv_delay pdv_buffer pdv_rewriter pdv_direction pdv_regs pdv_tod
                    pdv_timebase pdv_clock_controller pdv_reset_sync}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach file $sdc_files {
    read_sdc -read_dir /opt/signoff $file
}

synthesize -effort $synth_effort
report_cell_usage > $out_dir/units.rpt
