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

# Scan inputs and the scan_out port that a net reaches through buffers and
# inverters, each with the inversions on the way.
proc chain_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out"} { lappend found [list port scan_out $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|INV|HB)} $master kind]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend found {*}[chain_loads [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# TRACE FROM SCAN_IN
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set chain {}
set net [[$block findBTerm scan_in] getNet]
set inversions 0
set ended 0
while {!$ended} {
  set loads [chain_loads $net $inversions]
  if {[llength $loads] != 1} {
    set names [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]
    fail "after [llength $chain] flops the chain reaches [llength $loads] scan inputs [lrange $names 0 4]"
    break
  }
  lassign [lindex $loads 0] kind target inversions
  if {$kind eq "port"} {
    set ended 1
    break
  }
  set name [$target getName]
  if {[dict get $flops $name]} {
    fail "$name is reached twice"
    break
  }
  dict set flops $name 1
  # The flop holds the bit as it reached SI, and QN drives its inverse.
  lappend chain [list $name [expr {$inversions % 2}]]
  set net [[$target findITerm QN] getNet]
  incr inversions
}
set missed [dict size [dict filter $flops value 0]]
if {$missed} {
  fail "$missed scan flops are not on the chain"
}

# CHAIN FILE
set channel [open $::env(CHAIN_FILE) w]
puts $channel "# position instance inverted"
puts $channel "# inverted is 1 where the flop holds the inverse of the bit shifted in at scan_in"
set position 0
foreach link $chain {
  puts $channel "[incr position] [string map {\\ {}} [lindex $link 0]] [lindex $link 1]"
}
if {$ended} {
  puts $channel "# scan_out [expr {$inversions % 2}]"
}
close $channel

set ending [expr {!$ended ? "not reaching scan_out" : $inversions % 2 ? "inverting from scan_in to scan_out" : "non-inverting from scan_in to scan_out"}]
puts "scan: [llength $chain] of [dict size $flops] scan flops on the chain, $ending"
puts "scan: $design, $failures failures"
if {$failures} { exit 1 }
