set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeram7_256x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(LAYOUT_DEF)

# PLACEMENT VIEW
# Cells, SRAMs, the fence, the M7 bands and the bump pins, without wires or the
# cells' own shapes.
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Names
  Misc/Instances/Pins Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M8}

# ROUTING VIEW
# The signal and clock wires on M2 to M7 over the cells and SRAMs, without the
# supply nets, fill or the cells' pins.
if {[info exists ::env(LAYOUT_PICTURE_VIEW)] && $::env(LAYOUT_PICTURE_VIEW) eq "routing"} {
  set hidden {Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Names Misc/Instances/Pins
    Layers/M1 Layers/M8 Layers/M9}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $::env(LAYOUT_PICTURE)
