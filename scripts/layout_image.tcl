# Picture of a layout DEF for the documents, in OpenROAD with the kit's views. DEF names the layout,
# PNG the picture, RESOLUTION the microns a pixel.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(DEF)

# cells and macros with the signal layers, without the supply mesh that would hide them
set options {}
foreach control {Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
