source flow/common.tcl
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/top/final.odb"}]
set upf_file [expr {[info exists ::env(UPF)] ? $::env(UPF) : "constraints/pcl_top.upf"}]

# Functional modes hold test_mode at 0. At 1 it opens every clamp, because the scan chains run
# through lanes 2 and 3, so the clamps are judged with it at 0.
set held_ports {test_mode 0}

set failures [dict create]
proc fail {item text} {
  global failures
  dict incr failures $item
  if {[dict get $failures $item] <= 200} { puts "upf_check: FAIL $item: $text" }
}
proc stop {item text} {
  puts "upf_check: FAIL $item: $text"
  exit 1
}

foreach file [list $top_odb $upf_file] {
  if {![file readable $file]} { stop inputs "$file is missing" }
}

# DATABASE AND CELL FUNCTIONS
read_db $top_odb
set block [ord::get_db_block]
if {[$block getName] ne "pcl_top"} { stop inputs "$top_odb holds [$block getName], not pcl_top" }
suppress_message STA 1212
foreach lib [corner_libs slow] {
  read_liberty $lib
}

set handle [open $upf_file]
set upf_text [read $handle]
close $handle
if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
  puts "upf_check: spoiled by $::env(SPOIL)"
  source $::env(SPOIL)
}

# UPF COMMANDS
# Options each command takes, with the required ones marked. Any other command or option stops the
# check, so that nothing in the file is skipped.
set command_options {
  upf_version {}
  create_supply_port {-direction required}
  create_supply_net {}
  connect_supply_net {-ports required}
  create_power_domain {-elements required}
  set_domain_supply_net {-primary_power_net required -primary_ground_net required}
  set_isolation {-domain required -elements required -applies_to required -clamp_value required
    -isolation_power_net required -isolation_ground_net required -isolation_signal required
    -isolation_sense required -location required}
  add_port_state {-state required}
  create_pst {-supplies required}
  add_pst_state {-pst required -state required}
}
# A port takes each of its states in a -state option of its own.
set repeated_options {{add_port_state -state}}
set upf_rows {}

proc upf_command {command args} {
  set name [lindex $args 0]
  if {$name eq "" || [string match -* $name]} { error "$command needs a name first" }
  set allowed [dict get $::command_options $command]
  if {[llength $args] % 2 == 0} { error "$command $name: an option has no value" }
  set options [dict create]
  foreach {option value} [lrange $args 1 end] {
    if {![dict exists $allowed $option]} { error "$command $name: option $option is not read by this check" }
    if {[list $command $option] in $::repeated_options} {
      dict lappend options $option $value
      continue
    }
    if {[dict exists $options $option]} { error "$command $name: $option given twice" }
    dict set options $option $value
  }
  dict for {option need} $allowed {
    if {$need eq "required" && ![dict exists $options $option]} { error "$command $name: no $option" }
  }
  lappend ::upf_rows [list $command $name $options $::upf_line]
}

# The UPF is Tcl, so it is read command by command in a safe interpreter that knows only these
# commands. read_upf of this OpenROAD knows neither upf_version nor the supply commands.
set reader [interp create -safe]
foreach command [dict keys $command_options] {
  $reader alias $command upf_command $command
}
set chunk ""
set line_number 0
foreach line [split $upf_text "\n"] {
  incr line_number
  if {$chunk eq ""} { set upf_line $line_number }
  append chunk $line "\n"
  if {![info complete $chunk] || [regexp {\\\n$} $chunk]} continue
  if {[catch {$reader eval $chunk} message]} { stop parse "line $upf_line: $message" }
  set chunk ""
}
if {[string trim $chunk] ne ""} { stop parse "line $upf_line: command not complete at the end of the file" }
interp delete $reader

proc rows {command} {
  lmap row $::upf_rows { if {[lindex $row 0] ne $command} continue; set row }
}
foreach command {create_supply_net create_power_domain set_isolation add_port_state create_pst add_pst_state} {
  set seen {}
  foreach row [rows $command] {
    if {[lindex $row 1] in $seen} { stop parse "line [lindex $row 3]: $command [lindex $row 1] given twice" }
    lappend seen [lindex $row 1]
  }
}

# NAMES
# Bus bits are escaped in the database's net names.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

proc supply_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set iterm
  }
}

# SUPPLIES
set supply_ports [lmap row [rows create_supply_port] { lindex $row 1 }]
set supply_nets [lmap row [rows create_supply_net] { lindex $row 1 }]
if {![llength $supply_nets]} { stop parse "$upf_file creates no supply net" }

foreach name $supply_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail names "supply net $name is not in the database"
  } elseif {[$net getSigType] ni {POWER GROUND}} {
    fail supply "$name is a [$net getSigType] net in the database"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni $supply_nets} {
    fail supply "the database's supply net [$net getName] is not in the UPF"
  }
}
foreach name $supply_ports {
  if {[$block findBTerm $name] eq "NULL"} { fail names "supply port $name is not a port of the block" }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && [$bterm getName] ni $supply_ports} {
    fail supply "the block's supply port [$bterm getName] is not in the UPF"
  }
}

set connections 0
foreach row [rows connect_supply_net] {
  lassign $row - name options line
  if {$name ni $supply_nets} {
    fail names "line $line: connect_supply_net names $name, which the UPF does not create"
    continue
  }
  foreach port [dict get $options -ports] {
    if {$port in $supply_ports} {
      set net [[$block findBTerm $port] getNet]
      set place "port $port"
    } elseif {[regexp {^(.+)/([^/]+)$} $port -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { fail names "line $line: $port names no instance"; continue }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        fail names "line $line: $port names no supply pin of [[$inst getMaster] getName]"
        continue
      }
      set net [$iterm getNet]
      set place "pin $port"
    } else {
      fail names "line $line: $port is neither a supply port nor an instance pin"
      continue
    }
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $name} { fail supply "$place is on $found in the database, on $name in the UPF" }
    incr connections
  }
}

# DOMAINS
# The domain whose elements are "." takes every instance that no other domain names.
set domain_of [dict create]
set domain_supply [dict create]
set parent_domain ""
foreach row [rows create_power_domain] {
  lassign $row - name options line
  foreach element [dict get $options -elements] {
    if {$element eq "."} {
      if {$parent_domain ne ""} { stop parse "line $line: $name and $parent_domain both take \".\"" }
      set parent_domain $name
    } elseif {[$block findInst $element] eq "NULL"} {
      fail names "line $line: domain $name names $element, which is no instance of the block"
    } elseif {[dict exists $domain_of $element]} {
      fail domain "$element is in [dict get $domain_of $element] and in $name"
    } else {
      dict set domain_of $element $name
    }
  }
}
if {$parent_domain eq ""} { stop parse "no power domain takes \".\"" }
foreach row [rows set_domain_supply_net] {
  lassign $row - name options line
  if {$name ni [lmap row [rows create_power_domain] { lindex $row 1 }]} {
    fail names "line $line: set_domain_supply_net names $name, which is no domain"
    continue
  }
  foreach option {-primary_power_net -primary_ground_net} {
    if {[dict get $options $option] ni $supply_nets} {
      fail names "line $line: $name $option [dict get $options $option] is not created"
    }
  }
  dict set domain_supply $name [list [dict get $options -primary_power_net] [dict get $options -primary_ground_net]]
}

# Every supply pin of every instance must be on its domain's primary nets.
set domain_counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $parent_domain}]
  if {![dict exists $domain_supply $domain]} {
    fail domain "domain $domain has no set_domain_supply_net"
    dict set domain_supply $domain {}
  }
  lassign [dict get $domain_supply $domain] power ground
  set pins [supply_iterms $inst]
  if {![llength $pins]} continue
  dict incr domain_counts $domain
  foreach iterm $pins {
    set wanted [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? $power : $ground}]
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $wanted} {
      fail domain "$name/[[$iterm getMTerm] getName] is on $found, but $name is in $domain on $wanted"
    }
  }
}

# CELL FUNCTIONS
# A net's value is worked out from the Liberty functions of the cells that drive it. The lane
# output under test stands for x, the isolation register for r, and held ports for their values.
# Any other register, port or block output in the cone is an error naming it.
proc cell_function {inst pin} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} { error "no Liberty cell for [[$inst getMaster] getName] ([$inst getName])" }
  set port [$cell find_liberty_port $pin]
  if {$port eq "NULL" || $port eq ""} { error "no Liberty pin $pin on [[$inst getMaster] getName]" }
  set function [$port function]
  if {$function eq ""} { error "[[$inst getMaster] getName] has no function on $pin ([$inst getName])" }
  return $function
}

proc net_value {net} {
  global lane_net lane_value register register_value held_ports memo cone
  if {$net eq "NULL"} { error "an unconnected input" }
  if {$net eq $lane_net} { return $lane_value }
  if {[dict exists $memo $net]} { return [dict get $memo $net] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {![dict exists $held_ports [$bterm getName]]} { error "port [$bterm getName]" }
    return [dict get $held_ports [$bterm getName]]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "net [$net getName], which has no driver" }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {$inst eq $register} {
    switch $pin {
      Q { set value $register_value }
      QN { set value [expr {!$register_value}] }
      default { error "pin $pin of [$inst getName]" }
    }
  } elseif {[[$inst getMaster] isBlock]} {
    error "[$inst getName]/$pin"
  } else {
    dict set cone $inst 1
    set value [cell_value $inst $pin]
  }
  dict set memo $net $value
  return $value
}

# A name in a function that is not an input of the cell is its internal state: a register.
proc cell_value {inst pin} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|01]|\S} [cell_function $inst $pin]] {
    switch -regexp -- $token {
      {^[*&]$} { append expression " && " }
      {^[+|]$} { append expression " || " }
      {^[\^()!01]$} { append expression $token }
      {^[A-Za-z_]} {
        set input [$inst findITerm $token]
        if {$input eq "NULL" || ![$input isInputSignal]} { error "register [$inst getName]" }
        append expression [net_value [$input getNet]]
      }
      default { error "function [cell_function $inst $pin] of [[$inst getMaster] getName] not read" }
    }
  }
  return [expr "!!($expression)"]
}

# Values of x and r for the next evaluation.
proc assume {lane_pin_net x r} {
  global lane_net lane_value register_value memo
  set lane_net $lane_pin_net
  set lane_value $x
  set register_value $r
  set memo [dict create]
}

# Registers, ports and block pins behind a set of nets, through combinational cells.
proc cone_sources {nets} {
  set seen [dict create]
  set found [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set found [$bterm getName] 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [catch {cell_function $inst [[$iterm getMTerm] getName]} function]} {
        dict set found $inst 1
        continue
      }
      set inputs [lmap token [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
        $inst findITerm $token
      }]
      if {"NULL" in $inputs} {
        dict set found $inst 1
        continue
      }
      foreach input $inputs { lappend nets [$input getNet] }
    }
  }
  return [dict keys $found]
}

proc on_supplies {inst power ground} {
  foreach iterm [supply_iterms $inst] {
    set wanted [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? $power : $ground}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      return "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $wanted"
    }
  }
  return ""
}

# ISOLATION
set strategies [dict create]
set isolation_registers [dict create]
foreach row [rows set_isolation] {
  lassign $row - name options line
  set domain [dict get $options -domain]
  if {$domain ni [lmap row [rows create_power_domain] { lindex $row 1 }]} {
    fail names "line $line: $name names domain $domain, which is not created"
    continue
  }
  if {[dict get $options -applies_to] ne "outputs" || [dict get $options -location] ne "parent"} {
    stop parse "line $line: $name: only -applies_to outputs -location parent is read by this check"
  }
  if {[dict get $options -clamp_value] ni {0 1} || [dict get $options -isolation_sense] ni {high low}} {
    stop parse "line $line: $name: clamp value 0 or 1 and sense high or low are read by this check"
  }
  foreach option {-isolation_power_net -isolation_ground_net} {
    if {[dict get $options $option] ni $supply_nets} {
      fail names "line $line: $name $option [dict get $options $option] is not created"
    }
  }
  set signal [find_net [dict get $options -isolation_signal]]
  if {$signal eq "NULL"} {
    fail names "line $line: $name isolation signal [dict get $options -isolation_signal] names no net"
    continue
  }

  # The isolation register is found behind the signal, through buffers and inverters.
  set net $signal
  set register ""
  for {set step 0} {$step < 16 && $register eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} break
    set inst [$driver getInst]
    if {[catch {cell_function $inst [[$driver getMTerm] getName]} function]} break
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set pins [lmap input $inputs { $inst findITerm $input }]
    if {"NULL" in $pins} {
      set register $inst
    } elseif {[llength $pins] == 1} {
      set net [[lindex $pins 0] getNet]
    } else {
      break
    }
  }
  if {$register eq ""} {
    fail enable "$name: isolation signal [$signal getName] is not driven by a register through buffers"
    continue
  }
  set issue [on_supplies $register [dict get $options -isolation_power_net] [dict get $options -isolation_ground_net]]
  if {$issue ne ""} { fail enable "$name: isolation register $issue" }
  dict set isolation_registers $register 1

  # The register value that asserts the signal.
  set ::register $register
  set active ""
  foreach r {0 1} {
    assume "" 0 $r
    if {![catch {net_value $signal} value] && $value == ([dict get $options -isolation_sense] eq "high")} {
      lappend active $r
    }
  }
  if {[llength $active] != 1} {
    fail enable "$name: [$signal getName] does not follow register [$register getName]"
    continue
  }

  foreach element [dict get $options -elements] {
    if {[regexp {^(.+)/([^/]+)$} $element -> inst_name pin]} {
      set level 2
    } else {
      lassign [list $element ""] inst_name pin
      set level 1
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { fail names "line $line: $name names $element, which is no instance"; continue }
    if {![dict exists $domain_of $inst_name] || [dict get $domain_of $inst_name] ne $domain} {
      fail names "line $line: $name names $inst_name, which is not in $domain"
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || ($pin ne "" && [[$iterm getMTerm] getName] ne $pin)} continue
      set iterm
    }]
    if {![llength $outputs]} { fail names "line $line: $name names $element, which is no output"; continue }
    foreach iterm $outputs {
      set key [list $inst_name [[$iterm getMTerm] getName]]
      if {[dict exists $strategies $key] && [lindex [dict get $strategies $key] 0] == $level} {
        fail isolation "[join $key /] is named by [lindex [dict get $strategies $key] 1] and by $name"
      } elseif {![dict exists $strategies $key] || [lindex [dict get $strategies $key] 0] < $level} {
        dict set strategies $key [list $level $name $options $register [lindex $active 0]]
      }
    }
  }
}

# Every output of an instance on a primary supply other than the parent's must have a strategy.
lassign [dict get $domain_supply $parent_domain] parent_power
foreach {inst_name domain} $domain_of {
  if {[lindex [dict get $domain_supply $domain] 0] eq $parent_power} continue
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $strategies [list $inst_name [[$iterm getMTerm] getName]]]} {
      fail isolation "$inst_name/[[$iterm getMTerm] getName] of $domain has no isolation strategy"
    }
  }
}

# CLAMPS AND ENABLES
# Each load of a covered output must be a cell in the parent on the isolation supplies that gives
# the clamp value while the signal is asserted and passes the lane's value otherwise.
set clamped 0
set open 0
set clamp_cells [dict create]
set registers [dict create]
set cone_sizes {}
set judged [dict create]
dict for {key strategy} $strategies {
  lassign $key inst_name pin
  lassign $strategy - name options register active
  set ::register $register
  set power [dict get $options -isolation_power_net]
  set ground [dict get $options -isolation_ground_net]
  set clamp_value [dict get $options -clamp_value]
  set lane_pin [[$block findInst $inst_name] findITerm $pin]
  set net [$lane_pin getNet]
  if {$net eq "NULL"} {
    incr open
    continue
  }
  foreach bterm [$net getBTerms] {
    fail clamp "$inst_name/$pin reaches port [$bterm getName] without a clamp"
  }
  set loads [lmap iterm [$net getITerms] { if {$iterm eq $lane_pin} continue; set iterm }]
  if {![llength $loads] && ![llength [$net getBTerms]]} {
    incr open
    continue
  }
  foreach load $loads {
    set cell [$load getInst]
    if {[[$cell getMaster] isBlock]} {
      fail clamp "$inst_name/$pin reaches [$cell getName]/[[$load getMTerm] getName] without a clamp"
      continue
    }
    set issue [on_supplies $cell $power $ground]
    if {$issue ne ""} { fail clamp "$inst_name/$pin: clamp $issue"; continue }
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq ""} { fail clamp "$inst_name/$pin reaches [$cell getName], which has no output"; continue }
    if {[catch {cell_function $cell [[$output getMTerm] getName]} function]} { fail clamp "$inst_name/$pin: $function"; continue }
    set state [lmap token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {[$cell findITerm $token] ne "NULL"} continue
      set token
    }]
    if {[llength $state]} { fail clamp "$inst_name/$pin reaches register [$cell getName] without a clamp"; continue }
    set controls [lmap iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq $net} continue
      $iterm getNet
    }]
    if {![llength $controls]} {
      fail clamp "$inst_name/$pin: [$cell getName] ([[$cell getMaster] getName]) takes the lane's output alone, on $power, with a floating input while the lane is unpowered"
      continue
    }
    set controlled 0
    foreach source [cone_sources $controls] {
      if {[dict exists $isolation_registers $source]} { set controlled 1 }
    }
    if {!$controlled} {
      fail clamp "$inst_name/$pin reaches [$cell getName] ([[$cell getMaster] getName]), which takes no isolation signal"
      continue
    }
    set ::cone [dict create]
    set values {}
    if {[catch {
      foreach x {0 1} {
        foreach r {0 1} {
          assume $net $x $r
          dict set values $x,$r [cell_value $cell [[$output getMTerm] getName]]
        }
      }
    } message]} {
      fail enable "$inst_name/$pin: clamp [$cell getName] depends on $message"
      continue
    }
    set inactive [expr {!$active}]
    if {[dict get $values 0,$active] != $clamp_value || [dict get $values 1,$active] != $clamp_value} {
      fail clamp "$inst_name/$pin: [$cell getName] ([[$cell getMaster] getName]) does not give $clamp_value while $name is asserted"
      continue
    }
    if {[dict get $values 0,$inactive] != 0 || [dict get $values 1,$inactive] != 1} {
      fail enable "$inst_name/$pin: [$cell getName] does not pass the lane's value while $name is released"
      continue
    }
    foreach inst [dict keys $::cone] {
      if {[dict exists $judged $inst]} continue
      dict set judged $inst 1
      set issue [on_supplies $inst $power $ground]
      if {$issue ne ""} { fail enable "$inst_name/$pin: enable cell $issue" }
    }
    lappend cone_sizes [dict size $::cone]
    dict incr clamp_cells [[$cell getMaster] getName]
    dict set registers [$register getName] 1
    incr clamped
  }
}

# POWER STATES
# Each supply port's states are a voltage or off. Every row of the power state table names one state
# of each of its supplies. The parent domain's supply and every isolation supply must be on in each
# row, and the table must have a row with every domain on and, for each domain on another supply, a
# row with that domain off while the parent domain is on.
set port_states [dict create]
foreach row [rows add_port_state] {
  lassign $row - port options line
  if {$port ni $supply_ports} { fail names "line $line: add_port_state names $port, which is no supply port"; continue }
  foreach state [dict get $options -state] {
    if {[llength $state] != 2} { stop parse "line $line: state {$state} of $port: only a name and one voltage or off are read by this check" }
    lassign $state state_name value
    if {$value ne "off" && ![string is double -strict $value]} { stop parse "line $line: state $state_name of $port is neither a voltage nor off" }
    if {[dict exists $port_states $port $state_name]} { fail states "line $line: state $state_name of $port is given twice"; continue }
    dict set port_states $port $state_name $value
  }
}
set port_net [dict create]
foreach row [rows connect_supply_net] {
  foreach port [dict get [lindex $row 2] -ports] {
    if {$port in $supply_ports} { dict set port_net $port [lindex $row 1] }
  }
}
foreach port $supply_ports {
  if {![dict exists $port_states $port]} { fail states "supply port $port has no add_port_state" }
}

set tables [lmap row [rows create_pst] { lindex $row 1 }]
if {[llength $tables] != 1} { fail states "the UPF creates [llength $tables] power state tables, where this check reads one" }
set table_supplies {}
set table_rows {}
foreach row [rows create_pst] {
  lassign $row - table options line
  set table_supplies [dict get $options -supplies]
  foreach port $table_supplies {
    if {![dict exists $port_states $port]} { fail states "line $line: $table names $port, which has no port states" }
  }
  foreach supply [dict keys $port_net] {
    if {$supply ni $table_supplies} { fail states "line $line: $table leaves out supply port $supply" }
  }
}
foreach row [rows add_pst_state] {
  lassign $row - state_name options line
  if {[dict get $options -pst] ni $tables} { fail names "line $line: $state_name names table [dict get $options -pst], which is not created"; continue }
  set values [dict get $options -state]
  if {[llength $values] != [llength $table_supplies]} {
    fail states "line $line: $state_name gives [llength $values] states for [llength $table_supplies] supplies"
    continue
  }
  set on_nets [dict create]
  foreach port $table_supplies value $values {
    if {![dict exists $port_states $port $value]} { fail states "line $line: $state_name gives $port the state $value, which add_port_state does not define"; continue }
    if {[dict exists $port_net $port]} { dict set on_nets [dict get $port_net $port] [expr {[dict get $port_states $port $value] ne "off"}] }
  }
  lappend table_rows [list $state_name $on_nets $line]
}

set row_words {}
set table_off [dict create]
set all_on 0
foreach table_row $table_rows {
  lassign $table_row state_name on_nets line
  set off_domains {}
  dict for {domain supplies} $domain_supply {
    foreach net $supplies {
      if {![dict exists $on_nets $net]} { fail states "line $line: $state_name gives no state to $net of $domain"; continue }
      if {![dict get $on_nets $net] && $domain ni $off_domains} { lappend off_domains $domain }
    }
  }
  if {$parent_domain in $off_domains} { fail states "line $line: $state_name has $parent_domain off" }
  foreach row [rows set_isolation] {
    set supply [dict get [lindex $row 2] -isolation_power_net]
    if {[dict exists $on_nets $supply] && ![dict get $on_nets $supply]} {
      fail states "line $line: $state_name has the isolation supply $supply of [lindex $row 1] off"
    }
  }
  if {![llength $off_domains]} { set all_on 1 }
  lappend row_words [format "%s %s" $state_name [expr {[llength $off_domains] ? "[join $off_domains /] off" : "all on"}]]
  dict set table_off $state_name $off_domains
}
if {!$all_on} { fail states "no power state has every domain on" }
foreach domain [lsort -unique [dict values $domain_of]] {
  if {[lindex [dict get $domain_supply $domain] 0] eq $parent_power} continue
  set found 0
  foreach table_row $table_rows {
    if {[dict get $table_off [lindex $table_row 0]] eq [list $domain]} { set found 1 }
  }
  if {!$found} { fail states "no power state has $domain off while $parent_domain is on" }
}

# VERDICT
if {[dict size $failures]} {
  set total [tcl::mathop::+ {*}[dict values $failures]]
  puts "upf_check: FAIL $total [expr {$total == 1 ? "mismatch" : "mismatches"}] ([join [lmap {item count} $failures { format "%s %d" $item $count }] {, }])"
  exit 1
}
if {!$clamped} { stop clamp "no lane output reaches a clamp" }
set domain_words [lmap {domain count} $domain_counts {
  format "%s %d instances on %s" $domain $count [join [dict get $domain_supply $domain] /]
}]
puts [format "upf_check: PASS %s; %d supply connections; %d clamps (%s) on %s, enables from %s, %d to %d cells in each enable cone; %d outputs unconnected; power states %s" \
  [join $domain_words ", "] $connections $clamped [join [lmap {master count} $clamp_cells { format "%d %s" $count $master }] ", "] \
  $parent_power [join [lsort [dict keys $registers]] ", "] [tcl::mathfunc::min {*}$cone_sizes] [tcl::mathfunc::max {*}$cone_sizes] $open \
  [join $row_words ", "]]
