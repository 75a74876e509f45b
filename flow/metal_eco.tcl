read_db $::env(METAL_BASE_ODB)
set block [ord::get_db_block]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set assignment [open $::env(METAL_ASSIGNMENT)]
set rows {}
foreach line [split [read $assignment] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lappend rows [split $line "\t"]
}
close $assignment

# spares, ties and their nets are dont-touch in the base, which odb honours on connect
set created 0
set moved 0
foreach row $rows {
  lassign $row inst_name pin net_name was role
  set inst [$block findInst [escaped $inst_name]]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [string map {\\ ""} [$old getName]]}]
  if {$old_name ne $was} {
    error "metal_eco: $inst_name $pin is on '$old_name', the assignment has '$was'"
  }
  set net [$block findNet [escaped $net_name]]
  if {$net eq "NULL"} {
    if {![string match "eco_metal_*" $net_name]} {
      error "metal_eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  incr moved
}
puts "metal_eco: $moved pins connected, $created nets created"

# no cell is added, removed or moved
set placed 0
foreach inst [$block getInsts] {
  incr placed
}
puts "metal_eco: $placed instances, as in the base"

# the ports in the database's order, which the DEF writer does not keep and the abstract follows
set order [open $::env(METAL_PIN_ORDER) w]
foreach bterm [$block getBTerms] {
  puts $order [$bterm getName]
}
close $order

write_def $::env(METAL_PATCHED_DEF)
write_verilog $::env(METAL_PATCHED_NETLIST)
