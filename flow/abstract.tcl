set stage_input final
source flow/load.tcl

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
