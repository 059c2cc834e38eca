source flow/scripts/$::env(LEVEL)_settings.tcl
read_lef $tech_lef
foreach lef [concat [kit_lefs $layout_vts] $macro_lefs] {
  read_lef $lef
}
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {detail} {
  global failures
  incr failures
  puts "scan: FAIL $detail"
}

# Driver of a net behind buffers and inverters, with the inversions on the
# way: an input port, a scan flop's QN or a bank's scan_out.
proc chain_driver {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop $inst $inversions] }
    if {[[$inst getMaster] isBlock]} { return [list block $inst $inversions] }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master kind]} { return [list logic $inst $inversions] }
    if {[string match *INV* $kind]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# FLOPS AND SYNCHRONIZERS
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] "" }
}
set first_stages [lsearch -all -inline -regexp [dict keys $flops] {^u_rst_[a-z]+\.stage\\?\[0\\?\]}]
if {[llength $first_stages] != 2} {
  fail "[llength $first_stages] reset synchronizer first stages found, not 2"
}

# TRACE
# Each chain is followed back from its bank's scan input to its scan_in
# port, and from its scan_out port to the bank's scan output.
set channel [open $::env(CHAIN_FILE) w]
puts $channel "# chain position element inverted"
puts $channel "# Positions count from the scan_in port. inverted is 1 where the element holds, or the bank's"
puts $channel "# scan_in receives, the inverse of the bit shifted in at scan_in. The scan_out line gives the"
puts $channel "# inversions from the bank's scan_out to the port. A flop holds the bit that reached its SI."
set chains 0
foreach bank [lsort -dictionary [concat $north_banks $south_banks]] {
  regexp {(\d+)$} $bank -> chain
  set bank_inst [$block findInst $bank]
  set order {}
  set net [[$bank_inst findITerm scan_in] getNet]
  set inversions 0
  set start ""
  while {1} {
    lassign [chain_driver $net] kind driver extra
    incr inversions $extra
    if {$kind eq "port"} {
      set start $driver
      break
    }
    if {$kind ne "flop"} {
      fail "chain $chain: after [llength $order] flops its scan path comes from a $kind"
      break
    }
    set name [$driver getName]
    if {[dict get $flops $name] ne ""} {
      fail "chain $chain: $name is already on chain [dict get $flops $name]"
      break
    }
    dict set flops $name $chain
    set order [linsert $order 0 [list $name $inversions]]
    incr inversions
    set net [[$driver findITerm SI] getNet]
  }
  if {$start ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at '$start', not scan_in\[$chain\]"
  }
  set total $inversions
  set position 0
  foreach link $order {
    lassign $link name after
    puts $channel "$chain [incr position] [string map {\\ {}} $name] [expr {($total - $after - 1) % 2}]"
  }
  puts $channel "$chain [incr position] $bank/scan_in [expr {$total % 2}]"
  if {[llength $order] && [lindex $order end 0] in $first_stages} {
    fail "chain $chain ends on the synchronizer stage [lindex $order end 0]"
  }
  for {set index 0} {$index < [llength $order]} {incr index} {
    set name [lindex $order $index 0]
    if {$name ni $first_stages} continue
    set next [lindex $order [expr {$index + 1}] 0]
    if {$next eq ""} continue
    lassign [chain_driver [[[$block findInst $next] findITerm D] getNet]] kind driver extra
    if {$kind ne "flop" || [$driver getName] ne $name} {
      fail "chain $chain: $name is followed by $next, which is not its second stage"
    }
  }

  lassign [chain_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind driver extra
  if {$kind ne "block" || [$driver getName] ne $bank} {
    fail "scan_out\[$chain\] is not driven by $bank"
  }
  puts $channel "$chain scan_out $bank/scan_out $extra"
  puts "scan: chain $chain, [llength $order] top flops into $bank, [expr {$total % 2 ? "inverting" : "non-inverting"}] to its scan_in"
  incr chains
}
close $channel

set missed [dict keys [dict filter $flops value ""]]
if {[llength $missed]} {
  fail "[llength $missed] scan flops are on no chain [lrange $missed 0 4]"
}
puts "scan: $design, $chains chains, [dict size $flops] top scan flops, $failures failures"
if {$failures} { exit 1 }
