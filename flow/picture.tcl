# Isar-Demod layout picture

source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def [setting PICTURE_DEF $flow_dir/placed.def]

save_image -width [setting PICTURE_WIDTH 1200] [setting PICTURE_FILE runs/placed.png]
