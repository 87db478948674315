#!/usr/bin/env tclsh
# Run-time copy of the ASAP7 platform without the withdrawn macro fakeram7_64x256. Every run rebuilds the copy
# from scratch next to the old one and then swaps it in, so a rerun gives the same tree.

set withdrawn fakeram7_64x256
set kit [file normalize [file join $env(FLOW_HOME) platforms asap7]]
set target [file normalize [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "build/platform/asap7"}]]
set staging $target.new

if {![file isdirectory $kit]} {
    puts stderr "setup_platform: no ASAP7 platform at $kit"
    exit 1
}

# text files that name the withdrawn macro
proc drop_withdrawn {text name} {
    # lists of objects (fakeram.cfg style): remove the object and the comma that joins it to the list
    regsub -all "\\s*,\\s*\\{\[^\{\}\]*\\m$name\\M\[^\{\}\]*\\}" $text "" text
    regsub -all "\\{\[^\{\}\]*\\m$name\\M\[^\{\}\]*\\}\\s*,?" $text "" text
    # file lists and settings: remove the line
    set kept {}
    foreach line [split $text \n] {
        if {![regexp "\\m$name\\M" $line]} { lappend kept $line }
    }
    return [join $kept \n]
}

proc names_withdrawn {path name} {
    set channel [open $path rb]
    set head [read $channel 2]
    seek $channel 0
    if {$head eq "\x1f\x8b"} { zlib push gunzip $channel }
    set found [regexp "\\m$name\\M" [read $channel]]
    close $channel
    return $found
}

proc build {from to name} {
    file mkdir $to
    foreach path [lsort [glob -nocomplain -directory $from *]] {
        set leaf [file tail $path]
        if {[string match *$name* $leaf]} {
            puts "left out $path"
        } elseif {[file isdirectory $path]} {
            build $path [file join $to $leaf] $name
        } elseif {[names_withdrawn $path $name]} {
            if {[file extension $path] eq ".gz"} {
                error "$path is compressed and names $name: no rule to edit it"
            }
            set channel [open $path r]
            set text [read $channel]
            close $channel
            set channel [open [file join $to $leaf] w]
            puts -nonewline $channel [drop_withdrawn $text $name]
            close $channel
            puts "edited $path"
        } else {
            file link -symbolic [file join $to $leaf] $path
        }
    }
}

file delete -force $staging
build $kit $staging $withdrawn

# The specification counts 0.5 mW per snapshot macro as its whole power. The
# view's own placeholder energy and leakage would come on top, so power and IR
# read a copy with both set to zero. Timing arcs are left as they are.
set macro_lib [file join $staging lib NLDM fakeram7_64x28.lib]
set channel [open [file join $kit lib NLDM fakeram7_64x28.lib] r]
set text [read $channel]
close $channel
set energies [regsub -all {((?:rise|fall)_power\([^)]*\)\s*\{\s*index_1\s*\([^)]*\);\s*values\s*\()"[^"]*"} $text {\1"0, 0"} text]
set leakages [regsub -all {\mcell_leakage_power\s*:\s*[0-9.]+} $text {cell_leakage_power : 0} text]
if {$energies == 0 || $leakages != 1 || [regexp {(?:rise|fall)_power\([^)]*\)\s*\{\s*index_1\s*\([^)]*\);\s*values\s*\("[^"]*[1-9]} $text]} {
  puts stderr "setup_platform: the power tables of fakeram7_64x28.lib did not parse ($energies tables, $leakages leakage lines)"
  exit 1
}
file delete $macro_lib
set channel [open $macro_lib w]
puts -nonewline $channel $text
close $channel
puts "fakeram7_64x28.lib: $energies energy tables and the leakage set to zero"

# the copy must not name the macro anywhere
set left {}
foreach path [exec find $staging -type f -o -type l] {
    if {[string match *$withdrawn* [file tail $path]] || [names_withdrawn $path $withdrawn]} { lappend left $path }
}
if {[llength $left]} {
    puts stderr "setup_platform: $withdrawn is still named in: [join $left {, }]"
    exit 1
}

file delete -force $target
file mkdir [file dirname $target]
file rename $staging $target
puts "platform copy at $target without $withdrawn"
