set design pcl_top
set design_json design.json
set sdc constraints/pcl_top.sdc
set macros {fakeram7_2048x39}
set hardened_blocks {pcl_lane}
set abc_period 1000

# HARDENED LANE
# The lane's abstract and timing views, written from its placed database.
set lane_views [expr {[info exists ::env(LANE_OUT)] ? $::env(LANE_OUT) : "build/lane"}]/views
set block_lefs [list $lane_views/pcl_lane.lef]
proc block_libs {corner} {
  global lane_views corner_tags
  return [list $lane_views/pcl_lane_[dict get $corner_tags $corner].lib]
}

# FLOORPLAN
set utilization 0.54
set core_margin 2.16
set height_step 2.16
set width_step 0.432
set lane_channel 8.64                 ;# at most 10 um, no cells
set bank_master fakeram7_2048x39
set bank_gap 30.24                    ;# rule check between the banks
set bank_east_column 20.52            ;# match output and its pins east of bank 1
set strip_margin 14.04                ;# rows above the banks keep their taps

# ROUTING
set signal_layer_max M7
set clock_layer_max M7
set pin_table flow/pins/pcl_top.pins

# Extraction reads the broadcast nets to the lanes and the long header port nets up to 1.8 times
# slower than global route does (input80/A on hdr_data[12]: 245 ps there, 438 ps extracted), so
# repair there aims 30% under the slew limit.
set grt_slew_margin 30

# PLACEMENT
set place_density 0.60

# TAPS
# Rows closer than 4.4 um to a block are cut, which removes every row in the channels between lanes.
set macro_row_halo {4.4 0.54}

# POWER GRID
set supply_nets {VDD VSS VDD_SW}
set upf constraints/pcl_top.upf

# UPF DOMAINS
# Each domain is read from one create_power_domain line with a plain -elements list. Any other form
# stops the stage, so that a domain is never read short.
proc upf_domains {path} {
  set domains [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*create_power_domain\M} $line]} {
      continue
    }
    if {![regexp {^\s*create_power_domain\s+(\w+)\s+-elements\s+\{([\w./ ]*)\}\s*$} $line -> name elements]} {
      error "upf: no one-line create_power_domain with a plain -elements list: $line"
    }
    if {[dict exists $domains $name]} {
      error "upf: $name is created twice"
    }
    foreach element $elements {
      if {$element ne "." && [[ord::get_db_block] findInst $element] eq "NULL"} {
        error "upf: $name names $element, which is no instance of the block"
      }
    }
    dict set domains $name $elements
  }
  close $file
  if {[dict size $domains] == 0} {
    error "upf: $path creates no power domain"
  }
  return $domains
}
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.48 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 4.8 pitch 25.0 offset 9.0}
set m9_strap {width 1.6 spacing 4.8 pitch 25.0 offset 9.0}
set bump_map flow/bumps.csv
set bump_pitch 50.0

# PINS
# Header and match pins stay within the south strip, next to ingress and the rule check.
set pin_edges {west east south}
set pin_spans {west {4.32 {$strip_top - 4.32}} east {4.32 {$strip_top - 4.32}} south {4.32 -4.32}}
set strap_clearance 0.036
set pin_strap_zones [dict create M5 [list \
  [expr {[dict get $m5_strap offset] - $strap_clearance}] \
  [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing] + 2 * $strap_clearance}] \
  [dict get $m5_strap pitch]]]

# CONSTRAINTS
set asynchronous_inputs {core_rst_n presetn}
