set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set rtl_root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : $root_dir}]
set build_root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build"}]

# LIBRARIES
# The first threshold voltage gives the flops, ties and clock buffers.
set vt_list {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set lib_groups {AO INVBUF OA SIMPLE SEQ}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc liberty_files {corner {unzipped_dir ""}} {
  global platform_dir vt_list lib_groups lib_dates
  set files {}
  foreach vt $vt_list {
    foreach group $lib_groups {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $lib_dates $group].lib
      if {$unzipped_dir ne ""} {
        lappend files $unzipped_dir/$name
      } elseif {[file exists $platform_dir/lib/NLDM/$name]} {
        lappend files $platform_dir/lib/NLDM/$name
      } else {
        lappend files $platform_dir/lib/NLDM/$name.gz
      }
    }
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram_32x46}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $platform_dir/lib/NLDM/$master.lib
}

# SYNTHESIS
# DFFHQx4 has no scan twin, and x3 flops are left out so that every flop maps to SDFHx1 or x2.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFLQ* DHL* DLL*}
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PLACEMENT AND REPAIR
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

proc read_platform {args} {
  global tech_lef cell_lefs sram_lefs sram_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach lef $args {
    read_lef $lef
  }
  read_libraries
}

proc read_libraries {args} {
  global platform_dir sram_libs
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [liberty_files SS] $sram_libs $args] {
    read_liberty $lib
  }
}

proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # M8 and M9 have no resistance in the platform, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
