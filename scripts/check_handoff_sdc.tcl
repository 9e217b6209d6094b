# One mode at one corner of the hand-off SDC, read as the SoC reads it: a plain OpenSTA session with the final
# netlist, the SPEF, the kit's Liberty of that corner and the block's SDC, and nothing else
#
# Writes to the summary: the clock period as read, the worst setup and hold slack in ps, the count of drivers
# without parasitics whose net has a load, then "done". Any error stops the session before "done".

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

# Drivers without parasitics whose net has a load (a driver of a net with no load, such as a tree builder's
# dummy load, needs none)
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction==input"]}]
  if {[llength $loads]} {
    incr unannotated
    puts "unannotated driver with loads: $name"
  } else {
    incr dangling
  }
}
puts "unannotated drivers: $unannotated with loads, $dangling without"
puts $summary "unannotated $unannotated"
puts $summary done
close $summary
