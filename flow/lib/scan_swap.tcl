# Scan swap stage
source flow/lib/setup.tcl
source flow/$block/scan.tcl
open_stage $build/floorplan/floorplan.odb

# Replace each plain flop by its scan twin
# The twin has two more pins, so the flop is rebuilt in place: same name,
# place, orientation, status and connections, with the scan enable on SCE.
# SCD stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block_db [ord::get_db_block]
set enable_net [[$block_db findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} continue
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [$master getName]]]
  set scan [odb::dbInst_create $block_db $twin "${name}__scan"]
  $scan setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $scan setLocation $x $y
  $scan setPlacementStatus [$inst getPlacementStatus]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

save_stage scan
