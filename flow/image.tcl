# Layout picture of a DEF, drawn without a display

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(DEF)

# cells and macros, and with WIRES=1 the signal and clock wires; no grid
# or pin shapes
set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
set options [list {Nets/Power false} {Nets/Ground false} {{Shape Types/Pins} false}]
if {$wires} {
  lappend options {Layers/M8 false} {Layers/M9 false} {Layers/V8 false}
} else {
  lappend options {Nets/Signal false} {Layers/* false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
# RESOLUTION (um per pixel) draws pictures of two layouts at the same scale
if {[info exists ::env(RESOLUTION)]} {
  save_image -resolution $::env(RESOLUTION) {*}$arguments $::env(IMAGE)
} else {
  save_image -width 2000 {*}$arguments $::env(IMAGE)
}
