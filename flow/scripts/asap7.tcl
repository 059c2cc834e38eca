# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set row_height 0.270
set site_width 0.054

set corner_name(ss) SS
set corner_name(tt) TT
set corner_name(ff) FF

proc kit_vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# Standard-cell Liberty of one corner and threshold flavour, combinational groups first.
proc kit_libs {corner vt} {
  global lib_dir corner_name
  set c $corner_name($corner)
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${c}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${c}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${c}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${c}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${c}_nldm_220123.lib]
}

proc kit_lefs {vts} {
  global lef_dir
  set lefs {}
  foreach vt $vts {
    lappend lefs $lef_dir/asap7sc7p5t_28_[kit_vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

# DON'T USE
# DFFHQx4 has no scan twin. The delay and fractional-drive cells are the kit's
# usual exclusions. Synthesis maps no scan flop or clock gate of its own, and
# layout may resize the scan flops that the swap puts in.
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set dont_use_synth [concat $dont_use_layout SDF*]

# Reads the technology, the cells of the given flavours and the macros, with
# Liberty for every corner that the level times.
proc kit_read_views {vts corners macro_lefs macro_libs_name} {
  global tech_lef platform_dir
  source $platform_dir/liberty_suppressions.tcl
  upvar #0 $macro_libs_name macro_libs
  read_lef $tech_lef
  foreach lef [kit_lefs $vts] {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vts {
      foreach lib [kit_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}
