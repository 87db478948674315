# registers of one chain in shift order, from the chain list
proc chain_order {chains chain} {
  set channel [open $chains r]
  set order {}
  set current -1
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} {
      continue
    }
    if {$current == $chain} {
      lappend order $line
    }
  }
  close $channel
  return $order
}

# connection list of one instance in ::text, found by its name with or without escape
proc instance_span {name} {
  regsub -all {[][{}()*+?.\\^$|]} $name {\\&} pattern
  if {![regexp -indices "\n\\s*\\S+\\s+\\\\?$pattern\\s*\\((\[^;\]*)\\);" $::text -> span]} {
    puts stderr "[file tail $::argv0]: no instance $name in the netlist"
    exit 2
  }
  return $span
}

proc read_netlist {netlist} {
  set channel [open $netlist r]
  set ::text [read $channel]
  close $channel
}

proc write_netlist {output} {
  file mkdir [file dirname $output]
  set channel [open $output w]
  puts -nonewline $channel $::text
  close $channel
}
