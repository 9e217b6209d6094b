# Routed database with every instance name distinct from every net name

# The clock tree scripts named some buffers like the nets that they drive. Verilog readers then reject the
# netlist, and SPEF name maps make the pins of such a net unreadable, so each such buffer gets a suffix.
# Names only change: placement, wiring and the GDS stay as routed.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new_name "${name}_buffer"
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "ECO names: $new_name is taken"
  }
  $inst rename $new_name
  incr renamed
}
puts "ECO names: $renamed instances renamed"

# Check
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "ECO names: instance [$inst getName] still shares its name with a net"
  }
}

write_db $::env(ECO_OUTPUT)
