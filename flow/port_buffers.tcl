# a buffer between every signal port and the logic
# Timing repair may rebuild the cone behind a port buffer and leave a port on a gate, which sign-off
# fails. Such a port gets a new buffer.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

proc buffer_ports {bterms} {
  set index 0
  foreach bterm $bterms {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $name] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports $name] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    }
    puts "ports: $name had no buffer"
    incr index
  }
}
