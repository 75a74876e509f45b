# plain flops to the kit's scan flops
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQNx([0-9])_} $master_name {SDFHx\1_} twin_name]} {
    continue
  }

  # the twin has two more pins, so the instance is rebuilt under its own name
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# every register must be on a chain
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain] > 0} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped to scan flops"
