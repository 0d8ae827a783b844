source flow/kit.tcl
source flow/$::env(LEVEL).tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width [expr {$::env(LEVEL) eq "top" ? 1200 : 560}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $::env(IMAGE)
