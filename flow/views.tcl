# Hand-off timing view of one corner, in a session that loads only that corner's libraries
#
# With both corners loaded, the fast view would take the slow corner's clock-to-output and hide hold misses
# at the SoC level. The constraints are the functional mode's, less the ports' driving cell, which the SoC
# gives itself, and with no source latency: the model carries the block's own insertion delay.

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
# scan_en held low, as in the functional mode
unset -nocomplain ::env(SNOWSTORM_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $view_corner -library_name snowstorm_che_$view_corner \
  $::env(VIEW_DIR)/snowstorm_che_$view_corner.lib
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
