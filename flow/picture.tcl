set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(PAIR_LEF)
read_def $::env(PICTURE_DEF)

# Cells, macros and the fence's region, without wires or fill. The display settings take
# effect only inside the viewer, which is started without a window.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    save_image -resolution 0.2 $::env(PICTURE_PNG)
} false
