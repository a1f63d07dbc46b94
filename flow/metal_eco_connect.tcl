source flow/settings.tcl
source flow/metal_eco_time.tcl
set_thread_count $::env(FLOW_THREADS)
set in $::env(FLOW_IN)
set out $::env(FLOW_OUT)
source $::env(ECO_PLAN)

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $in.def
set block [ord::get_db_block]

# release 1.2 as sign-off reads it
metal_eco_scenes $out.before
metal_eco_report before $out.before $eco_register $eco_tap

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# a spare input taken off its tie net onto a signal net
proc join_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_tie_net* [$tie getName]]} {
    error "[$inst getName]/$pin is not on a spare tie net"
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $tie setDoNotTouch 1
  puts "[$inst getName]/$pin: [$tie getName] -> [$net getName]"
}

proc drive_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "[$inst getName]/$pin already drives [[$iterm getNet] getName]"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $iterm connect $net
  puts "[$inst getName]/$pin drives $name"
  return $net
}

set register [find_inst $eco_register]
set gate [find_inst $eco_gate]
set tap [find_net $eco_tap]
set old_d [find_net $eco_old_d]
if {[[[$register findITerm D] getNet] getName] ne $eco_old_d} {
  error "$eco_register/D is not on $eco_old_d"
}
foreach inst [list $gate {*}[expr {$eco_inverter ne "" ? [list [find_inst $eco_inverter]] : {}}]] {
  $inst setDoNotTouch 0
}

# the id term, inverted where only the inverted select exists
if {$eco_inverter ne ""} {
  set inverter [find_inst $eco_inverter]
  join_input $inverter A $tap
  set select [drive_net $inverter Y eco13_id_select]
} else {
  set select $tap
}

# the or into the register's data pin, the old logic kept on its other input
join_input $gate A $old_d
join_input $gate B $select
[$register findITerm D] disconnect
set data [drive_net $gate X eco13_read_low_8]
[$register findITerm D] connect $data
puts "$eco_register/D: $eco_old_d -> eco13_read_low_8"

$gate setDoNotTouch 1
if {$eco_inverter ne ""} {
  $inverter setDoNotTouch 1
}
write_def $out.def
