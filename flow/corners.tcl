# slow and fast corners
# Setup is repaired at SS and hold at SS and FF. The macros have one typical view, which serves both.
set corner_views {slow SS fast FF}

proc read_corner_views {} {
  global corner_views flavours cell_groups liberty_dir macro_masters layout_dont_use
  define_corners {*}[dict keys $corner_views]
  dict for {corner kit_corner} $corner_views {
    foreach flavour $flavours {
      foreach group $cell_groups {
        read_liberty -corner $corner [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_*.lib*]] 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $liberty_dir/$master.lib
    }
  }
  set_dont_use $layout_dont_use
}

# the kit's files of one corner, for a scene of its own
proc kit_liberty_files {kit_corner} {
  global flavours cell_groups liberty_dir macro_masters
  set files {}
  foreach flavour $flavours {
    foreach group $cell_groups {
      lappend files [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master $macro_masters {
    lappend files $liberty_dir/$master.lib
  }
  return $files
}
