# The kit ships RVT models only. Every threshold voltage gets a copy under its
# own cell names, and the UDP guards keep the primitives single.
proc cell_models {work} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
  }
  set kit [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
  set sources [lsort [glob -nocomplain -directory $kit asap7sc7p5t_*_RVT_*.v]]
  if {[llength $sources] < 5} {
    error "expected five ASAP7 model files in $kit, found [llength $sources]"
  }
  lappend sources [file join $kit empty.v]

  set text ""
  foreach path $sources {
    set channel [open $path r]
    append text [read $channel] \n
    close $channel
  }

  # Flop outputs get 20 ps. Clock buffers have zero delay in these models,
  # and a flop behind a deeper clock tree would otherwise capture the new
  # value of its neighbour at the same edge.
  set count [regsub -all {\n(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text "\n\\1buf #0.02 (\\2, \\3);" text]
  if {$count < 20} {
    error "only $count flop outputs found in the ASAP7 models"
  }
  if {![string match "*module ICGx1_ASAP7_75t_R *" $text] || ![string match "*module SDFHx1_ASAP7_75t_R *" $text]} {
    error "the ASAP7 models lack ICGx1 or SDFHx1"
  }

  file mkdir $work
  set library [file join $work asap7_cells.v]
  set channel [open $library w]
  foreach vt {R L SL} {
    puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$vt] $text]
  }
  close $channel
  return $library
}
