set stage_input 7_detail
source flow/load.tcl

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
save_stage 8_abstract
