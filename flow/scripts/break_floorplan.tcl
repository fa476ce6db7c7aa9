# Copies of the partition's floorplan and placement with broken rules, for
# the self-test of scripts/check_floorplan.tcl. Nothing here reaches a flow.
set source $::env(SOURCE)
set out $::env(OUT)

proc open_copy {name} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::source/$name.odb
  return $db
}

proc um {block value} {
  return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

# netlist grown after sizing
set db [open_copy 2_floorplan]
set block [[$db getChip] getBlock]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $block $buffer extra_$index
}
odb::write_db $db $out/2_floorplan.odb

set db [open_copy 5_place]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set tech [$db getTech]

# a SerDes pin and a core-side pin on the wrong edges
proc move_pin {block name edge} {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2 + 4 * $width}]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  if {$edge eq "north"} {
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $width}] [$die yMax]
  } else {
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $width}]
  }
  $pin setPlacementStatus PLACED
}
move_pin $block {serdes_rx_data[0]} north
move_pin $block cfg_otn south

# the memory turned and moved to the south third
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation [expr {[$die xMin] + [um $block 10]}] [expr {[$die yMin] + [um $block 10]}]
  }
}

# a scan flop moved onto the chain of another clock tree
set first {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set first [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set clocks [dict keys $first]
if {[llength $clocks] < 2} {
  error "break_floorplan: scan flops on [llength $clocks] clock nets"
}
set moved [[dict get $first [lindex $clocks 0]] findITerm SI]
set target [[[dict get $first [lindex $clocks end]] findITerm SI] getNet]
$moved disconnect
$moved connect $target

odb::write_db $db $out/5_place.odb
