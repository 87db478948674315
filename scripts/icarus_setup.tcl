# Set-up shared by the project's Icarus benches on the RTL or a netlist
# (scripts/abort_latency.tcl, xprop_sim.tcl and scan_shift_sim.tcl). Each of
# them sets the global repo before sourcing this file.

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

# Checks that every input can be read and that Icarus and timeout are on the
# path, and builds the cell models under work. A bench that cannot run prints
# the reason under its name and exits 2, which is never a pass.
proc icarus_setup {name work paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts stderr "$name: cannot read $path"
      exit 2
    }
  }
  foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
      puts stderr "$name: $tool not found"
      exit 2
    }
  }
  if {[catch {cell_models $work} library]} {
    puts stderr "$name: $library"
    exit 2
  }
  return $library
}

# Compiles the bench module top from the bench file, the design files, the
# cell models and the snapshot macro's model into image, within limit seconds;
# options go to iverilog ahead of the sources. Exits 2 when it fails.
proc icarus_compile {name limit image top library design bench {options {}}} {
  global repo
  set sources [list \
    [file join $repo tb fakeram_fault_pkg.sv] \
    [file join $repo sim fakeram7_64x28.sv] \
    $library {*}$design $bench]
  if {[catch {exec timeout $limit iverilog -g2012 {*}$options -s $top -o $image {*}$sources 2>@1} message]} {
    set lines [lsearch -all -inline -regexp [split $message \n] {error|Error|syntax|assert}]
    puts stderr "$name: iverilog failed: [join [lrange $lines 0 9] \n]"
    exit 2
  }
}
