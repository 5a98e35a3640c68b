source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/final/$top.odb
write_abstract_lef -bloat_occupied_layers $build_dir/final/views/$top.lef
