# ==============================================================================
# layout_picture.tcl : PNG picture of a placed or routed DEF
# ==============================================================================

# Inputs from the environment: DEF_FILE, PNG_FILE, MICRONS_PER_PIXEL
set def_file $::env(DEF_FILE)
set png_file $::env(PNG_FILE)
set resolution $::env(MICRONS_PER_PIXEL)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $def_file

# Supply straps hide the cells at this scale, so they are dropped from the
# copy in memory before the picture is taken
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { $net destroySWires }
}
save_image -resolution $resolution [file normalize $png_file]
