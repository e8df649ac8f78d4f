# Floorplan settings of each outline, picked by OUTLINE
#
# release: the frozen outline of releases 1.0 to 1.3 (specification,
# section Floorplan). compact: the derivative of release 1.4 (specification,
# section Compact outline). The scripts find macros, ports and cells by
# name and take every size and place from here.

set outlines {
  release {
    die_width 318.492
    die_height 199.260
    utilization 0.46
    aspect 1.6
    pin_channel 18.0
    row_gap 16.0
    region_density 0.5
    region_gap 12.0
    trunk {85 centre}
    ring_extraction 16
    hold_margin 10
    spare_plan spare_plan.txt
  }
  compact {
    die_width 236.790
    die_height 189.810
    utilization 0.65
    aspect 1.25
    pin_channel 8.0
    row_gap 16.0
    region_density 0.6
    region_gap 6.0
    trunk {centre}
    ring_extraction 10
    hold_margin 11
    spare_plan spare_plan_compact.txt
  }
}

set outline_name [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "release"}]
if {![dict exists $outlines $outline_name]} {
  error "outline $outline_name: known outlines are [dict keys $outlines]"
}
set outline [dict get $outlines $outline_name]
