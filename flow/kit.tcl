# ASAP7 views, read in place from the installed platform
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_kit_lefs {} {
  global platform_dir vt_flavours macros
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Standard cells first, so that their ps and fF become the session's units
proc read_kit_liberty {corner} {
  global platform_dir vt_flavours cell_lib_names macros
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavours {
    foreach name $cell_lib_names {
      read_liberty $lib_dir/asap7sc7p5t_[format $name $vt $corner]
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# Several corners in one session, as {name kit_corner ...}; the macros have only their typical view, which
# serves every corner
proc read_kit_corners {corners} {
  global platform_dir vt_flavours cell_lib_names macros
  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    foreach vt $vt_flavours {
      foreach name $cell_lib_names {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $name $vt $kit_corner]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

proc read_constraints {mode} {
  set ::env(RLA_MODE) $mode
  read_sdc $::env(RLA_SDC)
}

proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
