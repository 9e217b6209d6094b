# Scan flops in place of the synthesized flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# odb cannot swap masters with different pin lists, so each flop is rebuilt under its own name with the
# SDFH cell of the same drive. SDFH has only QN, like DFFHQN, so the data path keeps its polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [string map {DFFHQN SDFH} $master_name]] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
  }
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched after global placement, SI takes the flop's own QN. That keeps a shared
  # tie net with thousands of loads out of placement, and gives every flop a short shift path to repair.
  [$scan findITerm SI] connect $output
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH"
