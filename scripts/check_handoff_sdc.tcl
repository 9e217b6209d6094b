# One mode at one corner of the hand-off SDC, read as the SoC reads it: a plain OpenSTA session with the final
# netlist, the SPEF, the kit's Liberty of that corner and the block's SDC, and nothing else
#
# Writes to the summary: the worst setup and hold slack in ps, the clock period as read, the count of
# unannotated nets, then "done". Any error stops the session before "done".

set summary [open $::env(HANDOFF_CHECK_SUMMARY) w]

foreach library $::env(HANDOFF_CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_CHECK_NETLIST)
link_design snowstorm_che
read_spef $::env(HANDOFF_CHECK_SPEF)
read_sdc $::env(HANDOFF_CHECK_SDC)

set clock [get_clocks core_clk]
puts $summary "period [expr {[sta::time_sta_ui [$clock period]]}]"
puts $summary "propagated [$clock is_propagated]"
puts $summary "setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $summary "hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_parasitic_annotation
puts $summary done
close $summary
