#!/usr/bin/env tclsh

# ARGUMENTS
set usage "usage: vt_mix.tcl SLVT_LIMIT_PERCENT EXCLUDED_LIST DEF..."
if {[llength $argv] < 3 || ![string is double -strict [lindex $argv 0]]} {
    puts stderr $usage
    exit 2
}
lassign $argv slvt_limit excluded_list
set defs [lrange $argv 2 end]

# EXCLUDED CELLS
if {![file readable $excluded_list]} {
    puts stderr "vt_mix: cannot read $excluded_list"
    exit 1
}
set channel [open $excluded_list r]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name ne ""} {
        set excluded($name) 1
    }
}
close $channel
if {[array size excluded] == 0} {
    puts stderr "vt_mix: $excluded_list is empty"
    exit 1
}

# COMPONENTS OF ONE DEF
# Fill, tap and decap cells carry no logic and are counted apart. Masters without a kit
# suffix are the SRAM macros and the hardened banks.
proc count_def {path} {
    global excluded
    set counts [dict create design ? L 0 R 0 SL 0 physical 0 macros 0 excluded {}]
    set channel [open $path r]
    set inside 0
    set seen_components 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design]} {
                dict set counts design $design
            } elseif {[regexp {^\s*COMPONENTS\s+\d+\s*;} $line]} {
                set inside 1
                set seen_components 1
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        }
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
            continue
        }
        if {[info exists excluded($master)]} {
            dict lappend counts excluded "$instance ($master)"
        }
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            dict incr counts physical
        } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            dict incr counts $flavour
        } else {
            dict incr counts macros
        }
    }
    close $channel
    if {!$seen_components} {
        error "$path has no COMPONENTS section"
    }
    return $counts
}

# CSV FILES
# With VT_MIX_CSV_DIR set, each database read also gets a one-line CSV there
set csv_dir ""
if {[info exists ::env(VT_MIX_CSV_DIR)] && $::env(VT_MIX_CSV_DIR) ne ""} {
    set csv_dir $::env(VT_MIX_CSV_DIR)
    file mkdir $csv_dir
}

proc write_csv {folder design def fields} {
    set path [file join $folder ${design}_[file rootname [file tail $def]].csv]
    set channel [open $path w]
    puts $channel "level,database,cells,lvt,rvt,slvt,slvt_pct,physical,macros,excluded"
    puts $channel [join [concat $design [file tail $def] $fields] ,]
    close $channel
}

# TABLE
puts [format "%-12s %-24s %7s %7s %7s %7s %7s %8s %7s %8s" level database cells LVT RVT SLVT \
          "SLVT %" physical macros excluded]
set failed 0
foreach def $defs {
    if {![file readable $def]} {
        puts "vt_mix: cannot read $def"
        incr failed
        continue
    }
    if {[catch {count_def $def} counts]} {
        puts "vt_mix: $counts"
        incr failed
        continue
    }
    set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set share [expr {$logic ? 100.0 * [dict get $counts SL] / $logic : 0.0}]
    set excluded_found [dict get $counts excluded]
    puts [format "%-12s %-24s %7d %7d %7d %7d %7.1f %8d %7d %8d" [dict get $counts design] \
              [file tail $def] $logic [dict get $counts L] [dict get $counts R] \
              [dict get $counts SL] $share [dict get $counts physical] [dict get $counts macros] \
              [llength $excluded_found]]
    if {$csv_dir ne ""} {
        write_csv $csv_dir [dict get $counts design] $def [list $logic [dict get $counts L] \
            [dict get $counts R] [dict get $counts SL] [format %.1f $share] \
            [dict get $counts physical] [dict get $counts macros] [llength $excluded_found]]
    }
    if {$logic == 0} {
        puts "  no standard cell found"
        incr failed
    }
    if {$share > $slvt_limit} {
        puts "  SLVT share [format %.1f $share]% is over the limit of $slvt_limit%"
        incr failed
    }
    foreach item [lrange $excluded_found 0 9] {
        puts "  excluded cell: $item"
    }
    if {[llength $excluded_found]} {
        incr failed
    }
}

if {$failed} {
    puts "vt_mix: FAIL, $failed misses"
    exit 1
}
puts "vt_mix: PASS, [llength $defs] databases"
