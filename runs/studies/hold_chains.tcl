# Study (not part of the flow): the hold buffers of the clock tree stage's
# database, grouped by chain (a chain starts at a hold buffer that no other
# hold buffer drives) with the kind of its driver and of the pins it ends at,
# for the fourth pass's record (runs/pass4_f3f3adc.rst).
#   openroad -no_init -exit runs/studies/hold_chains.tcl   (HOLD_ODB names 5_cts.odb)
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
proc is_hold {inst} { return [string match hold* [$inst getName]] }
set kinds [dict create]
set counted 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} { continue }
  # a chain head is a hold buffer not driven by another hold buffer
  set in [[$inst findITerm A] getNet]
  set driver port
  foreach it [$in getITerms] {
    if {[$it isOutputSignal]} { set driver [$it getInst] }
  }
  if {$driver ne "port" && [is_hold $driver]} { continue }
  if {$driver eq "port"} {
    set src port
  } else {
    set m [[$driver getMaster] getName]
    if {[string match BUF* $m] && [llength [[[$driver findITerm A] getNet] getBTerms]]} { set src "port buffer" } elseif {[string match SDFH* $m]} { set src register } elseif {[[$driver getMaster] isBlock]} { set src macro } else { set src logic }
  }
  # walk the tree of hold buffers below the head, count them, collect end sinks
  set todo [list $inst]
  set n 0
  set ends {}
  while {[llength $todo]} {
    set todo [lassign $todo cur]
    incr n
    foreach it [[[$cur findITerm Y] getNet] getITerms] {
      if {![$it isInputSignal]} { continue }
      set sink [$it getInst]
      if {[is_hold $sink]} { lappend todo $sink; continue }
      set m [$sink getMaster]
      if {[$m isBlock]} { lappend ends "macro data" } elseif {[string match SDFH* [$m getName]]} { lappend ends "register [[$it getMTerm] getName]" } elseif {[string match BUF* [$m getName]] && [llength [[[$sink findITerm Y] getNet] getBTerms]]} { lappend ends "output buffer" } else { lappend ends logic }
    }
    foreach bt [[[$cur findITerm Y] getNet] getBTerms] { lappend ends "output port" }
  }
  incr counted $n
  dict incr kinds "$src -> [join [lsort -unique $ends] ,]" $n
}
puts "hold buffers in chains: $counted"
dict for {k v} $kinds { puts [format "%5d %s" $v $k] }
