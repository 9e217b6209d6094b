# Trial, not part of the flow: can the detailed router route only the nets that the timing ECO changed and
# keep every other wire as it is?
#
# Phase "dump" (TRIAL_DB = the database before the timing ECO) writes each cell's master, location and
# orientation to TRIAL_CELLS. Phase "route" (TRIAL_DB = the database after the timing ECO, routed and filled)
# finds the nets of the cells that the ECO added, resized or moved, removes their wires and keeps their global
# route guides, removes the guides of every other net and keeps its wires, puts the ECO's V1 keep-outs at the
# clock gates, and runs the detailed router as the ECO runs it (with TRIAL_END_ITER, only up to that iteration,
# with a violation report after each). It then reports the router's violations, the
# nets left open and whether the kept wires are unchanged, and writes TRIAL_OUT/trial.odb.

set phase $::env(TRIAL_PHASE)
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$phase eq "dump"} {
  set channel [open $::env(TRIAL_CELLS) w]
  foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $channel
  exit 0
}
if {$phase ne "route"} {
  error "trial: unknown phase $phase"
}
set_thread_count $::env(TRIAL_THREADS)

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

# Cells before the ECO
set cell_before [dict create]
set channel [open $::env(TRIAL_CELLS)]
while {[gets $channel line] >= 0} {
  dict set cell_before [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Nets to route: every signal net of a cell that the ECO added, resized or moved (fill cells aside)
set changed [dict create]
set counts [dict create new 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -glob $::env(FILL_CELLS) $master] >= 0} {
    continue
  }
  set name [$inst getName]
  set now [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cell_before $name]} {
    dict incr counts new
  } elseif {[dict get $cell_before $name] eq $now} {
    continue
  } elseif {[lindex [dict get $cell_before $name] 0] ne $master} {
    dict incr counts resized
  } else {
    dict incr counts moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      dict set changed [$net getName] $net
    }
  }
}

# With TRIAL_REROUTE_NDR, every net with a non-default rule (the clock tree's wide, spaced nets) is routed
# again as well
set ndr_nets 0
if {[info exists ::env(TRIAL_REROUTE_NDR)]} {
  foreach net [$block getNets] {
    if {[signal_net $net] && [$net getNonDefaultRule] ne "NULL" && ![dict exists $changed [$net getName]]} {
      dict set changed [$net getName] $net
      incr ndr_nets
    }
  }
}
puts "trial: $ndr_nets nets with a non-default rule added to the nets to route"

# Kept wires: their encoding, to compare after the router
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set encoded {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend encoded [$wire getOpcode $i] [$wire getData $i]
  }
  return $encoded
}

set kept [dict create]
set no_guides 0
set signal_nets 0
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  incr signal_nets
  if {[dict exists $changed [$net getName]]} {
    if {[llength [$net getGuides]] == 0} {
      incr no_guides
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    dict set kept [$net getName] [wire_shapes $net]
    $net clearGuides
  }
}
puts "trial: [dict get $counts new] new cells, [dict get $counts resized] resized, [dict get $counts moved] moved;\
  [dict size $changed] of $signal_nets signal nets to route, $no_guides of them without guides;\
  [dict size $kept] wires kept"

remove_fillers

# V1 keep-outs at the clock gates, as in the timing ECO
set v1 [[[ord::get_db] getTech] findLayer V1]
set bloat [expr {round(23 * $dbu / 1000.0)}]
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $v1} {
          lappend boxes $box
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $v1} {
      lappend boxes $box
    }
  }
  set place [$inst getBBox]
  set orient [$inst getOrient]
  foreach box $boxes {
    if {$orient in {R0 MX}} {
      set x0 [expr {[$place xMin] + [$box xMin]}]
      set x1 [expr {[$place xMin] + [$box xMax]}]
    } elseif {$orient in {MY R180}} {
      set x0 [expr {[$place xMax] - [$box xMax]}]
      set x1 [expr {[$place xMax] - [$box xMin]}]
    } else {
      error "trial: [$inst getName] has orientation $orient"
    }
    if {$orient in {R0 MY}} {
      set y0 [expr {[$place yMin] + [$box yMin]}]
      set y1 [expr {[$place yMin] + [$box yMax]}]
    } else {
      set y0 [expr {[$place yMax] - [$box yMax]}]
      set y1 [expr {[$place yMax] - [$box yMin]}]
    }
    lappend keepouts [odb::dbObstruction_create $block $v1 [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] \
      [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
  }
}
puts "trial: [llength $keepouts] V1 keep-outs"

set start [clock seconds]
set route_args [list -output_drc $::env(TRIAL_OUT)/route_drc.rpt -verbose 1]
if {[info exists ::env(TRIAL_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(TRIAL_END_ITER) -drc_report_iter_step 1
}
detailed_route {*}$route_args
puts "trial: detailed route took [expr {[clock seconds] - $start}] s"
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

set report [open $::env(TRIAL_OUT)/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report

set altered 0
set unrouted 0
dict for {name shapes} $kept {
  set net [$block findNet $name]
  if {[wire_shapes $net] ne $shapes} {
    incr altered
  }
}
foreach net [$block getNets] {
  if {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "trial: $violations router violations, $unrouted signal nets without a wire,\
  $altered of [dict size $kept] kept wires changed"
write_db $::env(TRIAL_OUT)/trial.odb
