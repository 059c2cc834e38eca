# Spread between the late and early clock-to-output delay of the bank at one
# corner, for every output and edge, with no derate. write_timing_model keeps
# only the late figure, so the top must take the difference from its hold.
source flow/scripts/vma_bank_settings.tcl
source flow/scripts/vma_bank_back_end_settings.tcl
set corner $::env(VIEW_CORNER)
kit_read_views $layout_vts [list $corner] $macro_lefs macro_libs
read_db $build_dir/final.odb
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc flow/sdc/vma_bank.sdc
read_spef $build_dir/final.spef
unset_timing_derate

proc arrivals {path_delay edge} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -${edge}_to [all_outputs] -group_path_count 1000 \
    -endpoint_path_count 1 -format end -digits 2
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+) \(output\)\s+\S+\s+(\S+)\s+\S+} $line -> port actual]} {
      dict set found $port $actual
    }
  }
  return $found
}

set ratios {}
foreach edge {rise fall} {
  set early [arrivals min $edge]
  set late [arrivals max $edge]
  if {![dict size $early] || [dict size $early] != [dict size $late]} {
    error "$edge: [dict size $early] early and [dict size $late] late arrivals"
  }
  dict for {port min} $early {
    set max [dict get $late $port]
    lappend ratios [list [expr {$min / $max}] $port $edge $min $max]
  }
}
set ratios [lsort -real -index 0 $ratios]
foreach row [lrange $ratios 0 4] {
  puts [format "spread: %s %s %s early %.1f ps late %.1f ps ratio %.4f" $corner {*}[lrange $row 1 end] [lindex $row 0]]
}
puts [format "spread: %s %d arcs, smallest early/late ratio %.4f, largest %.4f" $corner [llength $ratios] \
  [lindex $ratios 0 0] [lindex $ratios end 0]]
