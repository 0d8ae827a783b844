source flow/kit.tcl
source flow/$::env(LEVEL).tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width [expr {$::env(LEVEL) eq "top" ? 1200 : 560}] \
  -display_option {Layers/* false} \
  -display_option {Layers/Metal1 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/* false} \
  -display_option {Heat\ Maps/Placement\ Density true} \
  $::env(IMAGE)
