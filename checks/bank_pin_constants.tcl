# CONSTANTS AT THE BANK PINS
# A case value on a bank pin, or one that reaches a net through a bank pin,
# leaves the paths on that net untimed, while the flops at both ends still
# count as timed through their other pins. A bank pin whose net is constant
# is excused only if it stays constant with every case and logic value
# removed but the mode's own (scan_en and the scan flops' SE pins), as behind
# a tie cell. The values are removed for good, so this runs after the reports.

proc constant_bank_pins {pins} {
  set constant {}
  foreach pin $pins {
    set net_pins [$pin connected_pin_iterator]
    while {[$net_pins has_next]} {
      set other [$net_pins next]
      if {[$other is_hierarchical]} continue
      set value [sta::pin_sim_logic_value $other]
      if {$value ne "X"} {
        dict set constant [get_full_name $pin] [list $pin $value [get_full_name $other]]
        break
      }
    }
    $net_pins finish
  }
  return $constant
}

set bank_pins [get_pins -of_objects $banks]
set constant [constant_bank_pins $bank_pins]

# MODE VALUES ONLY
set mode_pins {}
foreach pin [concat [sta::get_port_pin [get_ports scan_en]] \
  [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]] {
  dict set mode_pins [get_full_name $pin] 1
}
set removed {}
foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] {sta::get_port_pin $port}]] {
  if {[sta::pin_case_logic_value $pin] eq "X" || [dict exists $mode_pins [get_full_name $pin]]} continue
  lappend removed [get_full_name $pin]
  unset_case_analysis $pin
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_logic_value $pin] eq "X" || [dict exists $mode_pins [get_full_name $pin]]} continue
  lappend removed [get_full_name $pin]
  set_logic_dc $port
}
set remaining [constant_bank_pins [lmap entry [dict values $constant] {lindex $entry 0}]]

set held {}
dict for {name entry} $constant {
  if {![dict exists $remaining $name]} { lappend held $name }
}
puts "flat: $label constants [llength $bank_pins] bank pins, [dict size $constant] constant,\
  [llength $removed] values removed, [llength $held] held [lrange $held 0 4]"
foreach name $held {
  lassign [dict get $constant $name] pin value leaf
  puts "flat: held $name at $value ($leaf)"
}
