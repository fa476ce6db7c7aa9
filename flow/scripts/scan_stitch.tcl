# Chains are stitched by location once the cells have a rough place. Each
# chain stays within one clock tree, so no lockup latch is needed, and holds
# at most 2,000 flops. SDFH has only QN, so every stage inverts.
set chain_limit 2000

# free chains: scan_in ports that reach no cell yet
set chains {}
foreach bterm [[block] getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {[llength [[$bterm getNet] getITerms]] == 0} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

# scan flops by clock net
set domains {}
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
if {[dict size $domains] > [llength $chains]} {
  error "scan_stitch: [dict size $domains] clock domains and only [llength $chains] free chains"
}

# chains for each domain in proportion to its flops, at least one each
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(floor([llength $flops] * [llength $chains] / double($total))))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < [llength $chains]} {
  set neediest {}
  set most 0
  dict for {clock flops} $domains {
    set load [expr {[llength $flops] / double([dict get $shares $clock])}]
    if {$load > $most} {
      set most $load
      set neediest $clock
    }
  }
  dict incr shares $neediest
  incr given
}

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# each domain in vertical strips, one chain a strip, each strip bottom up
set next 0
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > $chain_limit} {
    error "scan_stitch: $clock needs chains of $length flops"
  }
  set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $length}] [expr {($strip + 1) * $length - 1}]]
    set members [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} $members]

    # a chain must not end on a synchroniser's first stage
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [string match *stage1* [[lindex $members $index] getName]]} {incr index -1} {}
    if {$index != $last} {
      set keeper [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $keeper]
    }

    set chain [lindex $chains $next]
    incr next
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }

    # the scan output leaves its tie cell for the last flop
    set port [[block] findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    puts "scan_stitch: chain $chain, $clock, [llength $members] flops"
  }
}
