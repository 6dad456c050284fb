# ============================================================================
# libraries.tcl  Kit files, corners and cell choices for both levels
# ============================================================================

# Kit in place
set kit_dir      [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir  [file join $kit_dir lib NLDM]
set kit_lef_dir  [file join $kit_dir lef]
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054

# Threshold flavours
# The first flavour gives the flops, clock buffers, taps and tie cells.
set vt_flavours  {LVT RVT SLVT}
set vt_suffix    [dict create LVT L RVT R SLVT SL]
set first_suffix [dict get $vt_suffix [lindex $vt_flavours 0]]

# Corners
# ss times setup, ff and tt time hold; the kit has one RC set for all three.
set corners      {ss tt ff}
set corner_tag   [dict create ss SS tt TT ff FF]
set setup_corner ss

# Liberty by corner
# Each cell group is pinned to one release, since the kit ships two of SIMPLE.
set lib_groups   [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123]
foreach corner $corners {
  set liberty($corner) {}
  foreach vt $vt_flavours {
    dict for {group release} $lib_groups {
      set name asap7sc7p5t_${group}_${vt}_[dict get $corner_tag $corner]_nldm_${release}.lib
      set found [glob -nocomplain [file join $kit_lib_dir $name] [file join $kit_lib_dir $name.gz]]
      if {[llength $found] != 1} {
        error "libraries.tcl: expected one Liberty file for $name in $kit_lib_dir, found [llength $found]"
      }
      lappend liberty($corner) [lindex $found 0]
    }
  }
}

# LEF
set tech_lef     [file join $kit_lef_dir asap7_tech_1x_201209.lef]
set cell_lefs    {}
foreach vt $vt_flavours {
  lappend cell_lefs [file join $kit_lef_dir asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef]
}

# Special cells
set tap_cell     TAPCELL_ASAP7_75t_$first_suffix
set tie_high     [list TIEHIx1_ASAP7_75t_$first_suffix H]
set tie_low      [list TIELOx1_ASAP7_75t_$first_suffix L]
set filler_cells {}
foreach vt $vt_flavours {
  set suffix [dict get $vt_suffix $vt]
  foreach stem {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${stem}_ASAP7_75t_$suffix
  }
}

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and clock gates are placed
# only by the scan swap and the RTL. The fractional drives are barred as the kit
# advises, to ease congestion.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  SDF*
  ICG*
}

# Delay cells for hold repair
# The bar on fractional drives also takes the kit's delay cells, which give
# the most hold per area, so hold repair frees them for its own call.
set hold_cells {}
foreach vt $vt_flavours {
  foreach stem {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend hold_cells ${stem}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

# Flops and latches of the other flavours
foreach vt [lrange $vt_flavours 1 end] {
  set suffix [dict get $vt_suffix $vt]
  foreach stem {DFF* DHL* DLL*} {
    lappend dont_use ${stem}_ASAP7_75t_$suffix
  }
}
