# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270

# Flops and clock buffers come from the first flavour.
set flavours {L R}

# LIBRARIES PER CORNER
set corner_tags {slow SS fast FF typical TT}

proc corner_libs {corner} {
  global lib_dir flavours corner_tags
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach flavour $flavours {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  return $libs
}

proc flop_lib {corner} {
  global lib_dir flavours corner_tags
  return $lib_dir/asap7sc7p5t_SEQ_[lindex $flavours 0]VT_[dict get $corner_tags $corner]_nldm_220123.lib
}

set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# SRAMs have one typical view, used at every corner.
set sram_masters {fakeram_256x64 fakeram7_2048x39}

proc macro_lefs {masters} {
  global lef_dir
  lmap master $masters { expr {"$lef_dir/$master.lef"} }
}

proc macro_libs {masters} {
  global lib_dir
  lmap master $masters { expr {"$lib_dir/$master.lib"} }
}

# CELL CHOICES
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_SL}
set buffer_cell BUFx2_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set clock_gate_cell ICGx1_ASAP7_75t_R

# Plain flops and the scan flops that replace them
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# LAYERS
set signal_layer_min M2
set clock_layer_min M4

proc make_asap7_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# PARASITIC ESTIMATES
# Clock nets are estimated on M5, where the tree is routed, not at the platform's blended 51 ohm/um.
proc set_asap7_rc {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  # M8 and M9 have no resistance in the platform, which stops drop analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
  foreach via {V1 V2 V3} { set_layer_rc -via $via -resistance 1.72E-02 }
  foreach via {V4 V5} { set_layer_rc -via $via -resistance 1.18E-02 }
  foreach via {V6 V7} { set_layer_rc -via $via -resistance 8.20E-03 }
  set_layer_rc -via V8 -resistance 6.30E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  set_wire_rc -clock -layer M5
}

# SESSIONS
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_physical {} {
  global tech_lef cell_lefs macros block_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef [macro_lefs $macros] { read_lef $lef }
  foreach lef $block_lefs { read_lef $lef }
}

# Stages repair at the slow and the fast corner together, as sign-off times both.
proc read_views {{corners {slow fast}}} {
  global macros
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [macro_libs $macros] [block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {name} {
  global out sdc
  read_db $out/$name.odb
  read_views
  read_sdc $sdc
  set_asap7_rc
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}

# FLOW-ONLY TEST TIMING
# Sign-off holds scan_en by case analysis in each mode, so nothing in the flow would repair the shift
# paths or buffer the enable's net. Inside the flow the enable is left free and its own paths are
# not timed, so that repair sees every SI pin for hold and the enable's net for slew and fanout.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# ISOLATION BOUNDARY
# Repair can put buffers between an output of a switched lane and its clamp, where their inputs
# would float while VDD_SW is off. Marking the clamps or those nets dont_touch stops repair_timing
# with an error, so after each repair such a chain is moved behind its clamp. The path keeps its
# delay, since the clamp's other inputs are static.
proc isolation_buffers_behind_clamps {} {
  set block [ord::get_db_block]
  set moved 0
  foreach index {2 3} {
    set lane [$block findInst u_lane$index]
    if {$lane eq "NULL"} continue
    foreach iterm [$lane getITerms] {
      if {![$iterm isOutputSignal] || [set lane_net [$iterm getNet]] eq "NULL"} continue
      set chain {}
      set net $lane_net
      while 1 {
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
      }
      if {![llength $chain]} continue

      set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
      if {[llength $loads] != 1 || [llength [$net getBTerms]]
          || ![string match "u_clamp$index/*" [[[lindex $loads 0] getInst] getName]]} {
        error "isolation: the buffers on [$lane_net getName] lead to no single clamp input"
      }
      set clamp_input [lindex $loads 0]
      set clamp [$clamp_input getInst]
      set clamp_net ""
      foreach pin [$clamp getITerms] {
        if {[$pin isOutputSignal]} { set clamp_net [$pin getNet] }
      }
      if {$clamp_net eq "" || $clamp_net eq "NULL" || [llength [$clamp_net getBTerms]]} {
        error "isolation: clamp [$clamp getName] drives no internal net"
      }

      $clamp_input disconnect
      $clamp_input connect $lane_net
      set first_input [[lindex $chain 0] findITerm A]
      $first_input disconnect
      foreach load [lmap load [$clamp_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }] {
        $load disconnect
        $load connect $net
      }
      $first_input connect $clamp_net
      incr moved [llength $chain]
    }
  }
  puts "isolation: $moved buffers moved from the inputs of the clamps of lanes 2 and 3 to their outputs"
}
