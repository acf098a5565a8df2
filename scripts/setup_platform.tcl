#!/usr/bin/env tclsh
# Restricted ASAP7 platform: the flow's platform without the withdrawn SRAM shape

set withdrawn fakeram7_256x256

set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists env(FLOW_HOME)]} {
    set source [file join $env(FLOW_HOME) platforms asap7]
} else {
    set source /opt/orfs/flow/platforms/asap7
}
set target [file join $root build platform asap7]
set manifest $target.manifest

if {![file isdirectory $source]} {
    puts stderr "setup_platform: no platform at $source"
    exit 1
}

# Text of a file, gzip or not, read as bytes
proc contents {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

# A view is withdrawn when its name, its link target or its text names the macro
proc names_withdrawn {path} {
    global withdrawn
    if {[string first $withdrawn [file tail $path]] >= 0} {
        return 1
    }
    if {[file type $path] eq "link"} {
        set resolved [file join [file dirname $path] [file readlink $path]]
        if {[string first $withdrawn [file tail $resolved]] >= 0} {
            return 1
        }
    }
    return [expr {[string first $withdrawn [contents $path]] >= 0}]
}

proc files_under {directory} {
    set found {}
    foreach entry [lsort [glob -nocomplain -directory $directory *]] {
        if {[file isdirectory $entry]} {
            lappend found {*}[files_under $entry]
        } else {
            lappend found $entry
        }
    }
    return $found
}

# Fresh symlink farm
file delete -force $target $manifest
file mkdir $target
set removed {}
set linked 0
foreach path [files_under $source] {
    set relative [string range $path [string length $source]+1 end]
    if {[names_withdrawn $path]} {
        lappend removed $relative
        continue
    }
    set copy [file join $target $relative]
    file mkdir [file dirname $copy]
    file link -symbolic $copy $path
    incr linked
}

if {![llength $removed]} {
    puts stderr "setup_platform: no view of $withdrawn found in $source, so the kit is not the one this flow expects"
    exit 1
}

# Read the result back before the flow may use it
set leaks {}
foreach path [files_under $target] {
    if {[names_withdrawn $path]} {
        lappend leaks $path
    }
}
foreach needed {config.mk lef/asap7_tech_1x_201209.lef lef/fakeram7_64x256.lef lef/fakeram_256x64.lef lef/fakeram7_128x64.lef} {
    if {![file exists [file join $target $needed]]} {
        lappend leaks "missing $needed"
    }
}
if {[llength $leaks]} {
    puts stderr "setup_platform: the restricted platform is wrong:\n  [join $leaks "\n  "]"
    exit 1
}

set channel [open $manifest w]
puts $channel "source $source"
puts $channel "linked $linked"
foreach relative $removed {
    puts $channel "removed $relative"
}
close $channel

puts "setup_platform: $linked files linked into $target"
foreach relative $removed {
    puts "setup_platform: removed $relative"
}
