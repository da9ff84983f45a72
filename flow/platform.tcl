# DESIGN
# The derivative laudar_acq_x2 runs the same stages with DESIGN_TOP set. Its
# settings in flow/laudar_acq_x2.tcl take the place of the released
# values, and its instances lie under the wrapper's u_acq.
set design laudar_acq
set hierarchy_prefix ""
set design_settings {}
if {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne $design} {
  set design $::env(DESIGN_TOP)
  source flow/$design.tcl
}

proc design_setting {name released} {
  global design_settings
  if {[dict exists $design_settings $name]} {
    return [dict get $design_settings $name]
  }
  return $released
}
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

suppress_message STA 1212

# VIEWS
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Standard cells first, so that ps and fF are the session's units. The
# macros have one typical view, which stands in at every corner.
proc corner_liberty {corner} {
  global platform_dir macro_masters
  set files {}
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*]
    }
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

# Cells that synthesis leaves alone too. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}
