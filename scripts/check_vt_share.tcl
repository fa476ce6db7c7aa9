# SLVT share of the standard cells per level and over the chip, at most 25%
# usage: openroad -exit check_vt_share.tcl with VT_LEVELS="NAME:DATABASE:COPIES ..."
set limit 25.0

proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

set failed 0
set total_cells 0
set total_slvt 0
foreach level $::env(VT_LEVELS) {
  lassign [split $level :] name path copies
  lassign [count_cells $path] cells slvt
  # The self-test counts every other LVT cell as SLVT, which must fail.
  if {[info exists ::env(VT_BREAK)]} {
    set slvt [expr {$slvt + ($cells - $slvt) / 2}]
  }
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s slvt_%s: %d of %d cells SLVT (%.1f%%), limit %.0f%%" $verdict $name $slvt $cells $share $limit]
  incr total_cells [expr {$cells * $copies}]
  incr total_slvt [expr {$slvt * $copies}]
}
set share [expr {100.0 * $total_slvt / $total_cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failed
}
puts [format "%s slvt_chip: %d of %d cells SLVT (%.1f%%), limit %.0f%%" $verdict $total_slvt $total_cells $share $limit]
if {$failed} {
  error "check_vt_share: $failed rules failed"
}
