source [file join [file dirname [info script]] settings.tcl]
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$results_dir/3_3_detailed.def"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "[file rootname $def_file].png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
# a part of the die, as "x1 y1 x2 y2" in um
set image_area [expr {[info exists ::env(IMAGE_AREA)] ? [list -area $::env(IMAGE_AREA)] : {}}]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $def_file

# supply straps hidden so that the cells, macros and regions show
save_image -width $image_width {*}$image_area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} $image_file
puts "wrote $image_file"
