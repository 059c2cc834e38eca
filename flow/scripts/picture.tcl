source flow/scripts/$::env(LEVEL)_settings.tcl
set lefs [concat [list $tech_lef] [kit_lefs $layout_vts] $macro_lefs]
foreach lef $lefs {
  read_lef $lef
}
read_db $::env(PICTURE_ODB)

# KLayout draws the picture from a DEF of the checkpoint. It finds relative
# LEF paths from the DEF's folder, so every path is made absolute.
set ::env(PICTURE_DEF) [file rootname $::env(PICTURE_PNG)].def
set ::env(PICTURE_LEFS) [join [lmap lef $lefs {file normalize $lef}] " "]
write_def $::env(PICTURE_DEF)
exec klayout -b -r flow/scripts/picture.py >@ stdout 2>@ stderr
