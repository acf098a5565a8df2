#!/usr/bin/env tclsh
# Withdrawn memory check on built netlists, DEF, databases, GDS and LEF

set withdrawn fakeram7_256x256

# Database side, run inside openroad by the tclsh side below
if {[info exists env(CHECK_WITHDRAWN_ODB)]} {
    set db [ord::get_db]
    odb::read_db $db $env(CHECK_WITHDRAWN_ODB)
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            puts "LIBRARY [$master getName]"
        }
    }
    set block [[$db getChip] getBlock]
    foreach inst [$block getInsts] {
        puts "INSTANCE [$inst getName] [[$inst getMaster] getName]"
    }
    puts "END"
    exit 0
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $root build platform asap7]
set paths {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    if {$word eq "-platform"} {
        set argv [lassign $argv platform]
    } else {
        lappend paths $word
    }
}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    return $data
}

# Masters that the restricted platform offers
set offered [dict create]
set lef_files [glob -nocomplain -directory [file join $platform lef] *.lef]
if {![llength $lef_files]} {
    puts "FAIL no LEF files under $platform/lef; build the restricted platform first"
    exit 1
}
foreach lef $lef_files {
    foreach {match name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read_text $lef]] {
        dict set offered $name [file tail $lef]
    }
}
if {[dict exists $offered $withdrawn]} {
    puts "FAIL the platform at $platform still holds $withdrawn"
    exit 1
}

# Verilog netlist: every statement is a declaration, an assignment or an instance
set keywords {input output inout wire reg logic tri supply0 supply1 assign parameter localparam
    defparam specify endspecify timescale genvar integer real}
proc netlist_instances {path} {
    global keywords
    set text [read_text $path]
    regsub -all {\(\*.*?\*\)} $text { } text
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text {} text
    regsub -all -line {^\s*`.*$} $text {} text
    set modules {}
    set instances {}
    set inside 0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
            set inside 0
            set statement [string trim $rest]
        }
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\\\S+|[A-Za-z_][\w$]*)} $statement -> name]} {
            lappend modules $name
            set inside 1
            continue
        }
        if {!$inside} {
            error "text outside a module: [string range $statement 0 60]"
        }
        set first [lindex [regexp -inline {^\S+} $statement] 0]
        if {$first in $keywords} continue
        set identifier {(\\\S+|[A-Za-z_][\w$]*)}
        if {[regexp "^$identifier\\s*(#\\s*\\(.*?\\)\\s*)?$identifier\\s*(\\\[\[^\\\]\]*\\\]\\s*)?\\(" \
                $statement -> master parameters instance]} {
            lappend instances [list $instance $master]
            continue
        }
        error "statement not understood: [string range $statement 0 60]"
    }
    if {$inside} {
        error "module without endmodule"
    }
    return [list $modules $instances]
}

proc def_instances {path} {
    set count ""
    set instances {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {$count eq ""} {
            regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> count
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
            lappend instances [list $instance $master]
        }
    }
    close $channel
    if {$count eq ""} {
        error "no COMPONENTS section"
    }
    if {[llength $instances] != $count} {
        error "COMPONENTS says $count, found [llength $instances]"
    }
    return $instances
}

proc odb_contents {path} {
    global argv0
    set ::env(CHECK_WITHDRAWN_ODB) [file normalize $path]
    set output [exec openroad -no_init -no_splash -exit -threads 1 [file normalize $argv0] 2>@1]
    unset ::env(CHECK_WITHDRAWN_ODB)
    if {![regexp -line {^END$} $output]} {
        error "openroad did not finish reading the database"
    }
    set library {}
    set instances {}
    foreach line [split $output "\n"] {
        if {[regexp {^LIBRARY (\S+)$} $line -> name]} {
            lappend library $name
        } elseif {[regexp {^INSTANCE (\S+) (\S+)$} $line -> instance master]} {
            lappend instances [list $instance $master]
        }
    }
    return [list $library $instances]
}

# GDS: every cell but the top and the via cells that the DEF import makes is a
# master. KLayout lists the cells.
set gds_lister {
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    print("TOP", cell.name)
for cell in layout.each_cell():
    print("CELL", cell.name)
print("END")
}
proc gds_cells {path} {
    global gds_lister env
    set python [expr {[info exists env(PYTHON_EXE)] ? $env(PYTHON_EXE) : "python3"}]
    set output [exec $python -c $gds_lister [file normalize $path] 2>@1]
    if {![regexp -line {^END$} $output]} {
        error "KLayout did not finish reading the GDS"
    }
    set tops {}
    set instances {}
    foreach line [split $output "\n"] {
        if {[regexp {^TOP (\S+)$} $line -> name]} {
            lappend tops $name
        } elseif {[regexp {^CELL (\S+)$} $line -> name] && $name ni $tops && ![string match VIA_* $name]} {
            lappend instances [list $name $name]
        }
    }
    if {[llength $tops] != 1} {
        error "[llength $tops] top cells ($tops)"
    }
    return [list $tops $instances]
}

# LEF: it instantiates nothing, so its macros stand as its own modules
proc lef_macros {path} {
    set macros {}
    foreach {match name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read_text $path]] {
        lappend macros [list $name $name]
    }
    return $macros
}

if {![llength $paths]} {
    puts "FAIL no file given"
    exit 1
}

foreach path $paths {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$path: missing or unreadable"
        continue
    }
    set own_modules {}
    set library {}
    set unit instances
    if {[catch {
        switch -glob -- $path {
            *.v - *.sv - *.vg {
                lassign [netlist_instances $path] own_modules instances
            }
            *.def {
                set instances [def_instances $path]
            }
            *.odb {
                lassign [odb_contents $path] library instances
            }
            *.gds {
                lassign [gds_cells $path] own_modules instances
                set unit "cells besides the top and vias"
            }
            *.lef {
                set unit macros
                set instances [lef_macros $path]
                set own_modules [lmap entry $instances {lindex $entry 0}]
            }
            default {
                error "unknown kind of file"
            }
        }
    } message]} {
        fail "$path: $message"
        continue
    }
    if {![llength $instances]} {
        fail "$path: no $unit found"
        continue
    }

    set failed_before [llength $failures]
    if {[string first $withdrawn [read_text $path]] >= 0} {
        fail "$path: names $withdrawn"
    }
    foreach name $library {
        if {[string first $withdrawn $name] >= 0} {
            fail "$path: its libraries hold $name"
        }
    }

    set unknown [dict create]
    set macros [dict create]
    foreach entry $instances {
        lassign $entry instance master
        if {$master in $own_modules} continue
        if {![dict exists $offered $master]} {
            dict lappend unknown $master $instance
        } elseif {[string match fakeram* $master]} {
            dict incr macros $master
        }
    }
    dict for {master users} $unknown {
        fail "$path: [llength $users] instances of $master, which the restricted platform lacks (first [lindex $users 0])"
    }
    if {[llength $failures] == $failed_before} {
        set summary [join [lmap {master count} $macros {format "%d %s" $count $master}] ", "]
        if {$summary ne ""} {
            set summary " ($summary)"
        }
        puts "PASS $path: [llength $instances] $unit, all masters in the restricted platform$summary"
    }
}

if {[llength $failures]} {
    puts "check_withdrawn: [llength $failures] failures"
    exit 1
}
puts "check_withdrawn: clean"
