#!/usr/bin/env tclsh

# LIBERTY READING

proc open_liberty {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    return $channel
}

# Cells with their output functions and whether they hold state. Only cell headers,
# functions and state groups are picked out of the text, which skips the tables.
proc read_cells {path cellsVar} {
    upvar $cellsVar cells
    set channel [open_liberty $path]
    set content [read $channel]
    close $channel

    set pattern {\mcell\s*\([^)]*\)|\mfunction\s*:\s*"[^"]*"|\m(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|\mclock_gating_integrated_cell\s*:}
    set cell ""
    set count 0
    foreach item [regexp -all -inline $pattern $content] {
        if {[regexp {^cell\s*\(\s*"?([^")\s]+)"?\s*\)} $item -> cell]} {
            incr count
            if {![dict exists $cells $cell]} {
                dict set cells $cell [dict create functions {} sequential 0]
            }
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^function\s*:\s*"([^"]*)"} $item -> function]} {
            set functions [dict get $cells $cell functions]
            if {$function ni $functions} {
                dict set cells $cell functions [linsert $functions end $function]
            }
        } else {
            dict set cells $cell sequential 1
        }
    }
    if {$count == 0} {
        error "$path: no cell found"
    }
    return $count
}

# FUNCTION EVALUATION

proc tokenize {text} {
    set tokens {}
    set rest [string trim $text]
    while {$rest ne ""} {
        if {[regexp {^\s+} $rest space]} {
            set rest [string range $rest [string length $space] end]
            continue
        }
        if {[regexp {^[A-Za-z_][A-Za-z0-9_\[\]\.]*} $rest name]} {
            lappend tokens [list name $name]
            set rest [string range $rest [string length $name] end]
        } elseif {[regexp {^[01]} $rest digit]} {
            lappend tokens [list const $digit]
            set rest [string range $rest 1 end]
        } elseif {[string index $rest 0] in {! ' * & + | ^ ( )}} {
            lappend tokens [list op [string index $rest 0]]
            set rest [string range $rest 1 end]
        } else {
            error "cannot read function \"$text\" at \"$rest\""
        }
    }
    return $tokens
}

# Liberty precedence: inversion, then XOR, then AND (also by juxtaposition), then OR.
# The result is a Tcl expression over the array v, indexed by the position of each input.
proc parse_function {text inputs} {
    set ::parse_inputs $inputs
    set ::parse_tokens [tokenize $text]
    set ::parse_at 0
    set result [parse_or]
    if {$::parse_at < [llength $::parse_tokens]} {
        error "cannot read function \"$text\""
    }
    return $result
}

proc peek {} {
    return [lindex $::parse_tokens $::parse_at]
}

proc parse_or {} {
    set terms [list [parse_and]]
    while {[peek] in {{op +} {op |}}} {
        incr ::parse_at
        lappend terms [parse_and]
    }
    return "([join $terms { || }])"
}

proc parse_and {} {
    set factors [list [parse_xor]]
    while {1} {
        set token [peek]
        if {$token in {{op *} {op &}}} {
            incr ::parse_at
        } elseif {[lindex $token 0] in {name const} || $token in {{op !} {op (}}} {
        } else {
            break
        }
        lappend factors [parse_xor]
    }
    return "([join $factors { && }])"
}

proc parse_xor {} {
    set operands [list [parse_unary]]
    while {[peek] eq {op ^}} {
        incr ::parse_at
        lappend operands [parse_unary]
    }
    return "([join $operands { ^ }])"
}

proc parse_unary {} {
    set token [peek]
    incr ::parse_at
    switch -- [lindex $token 0] {
        name { set operand "\$v([lsearch -exact $::parse_inputs [lindex $token 1]])" }
        const { set operand [lindex $token 1] }
        op {
            switch -- [lindex $token 1] {
                ! { return "(!([parse_unary]))" }
                ( {
                    set operand [parse_or]
                    if {[peek] ne {op )}} { error "unbalanced parentheses" }
                    incr ::parse_at
                }
                default { error "unexpected \"[lindex $token 1]\"" }
            }
        }
        default { error "function ends too early" }
    }
    while {[peek] eq {op '}} {
        incr ::parse_at
        set operand "(!$operand)"
    }
    return $operand
}

proc function_inputs {text} {
    set names {}
    foreach token [tokenize $text] {
        if {[lindex $token 0] eq "name" && [lindex $token 1] ni $names} {
            lappend names [lindex $token 1]
        }
    }
    return [lsort $names]
}

# Truth table, one bit for each assignment of the inputs (input i is bit i of the row)
proc truth_table {text inputs} {
    set expression [parse_function $text $inputs]
    set table {}
    for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
        for {set index 0} {$index < [llength $inputs]} {incr index} {
            set v($index) [expr {($row >> $index) & 1}]
        }
        lappend table [expr $expression ? 1 : 0]
    }
    return $table
}

# STACK HEIGHT
#
# An and-or cell is one static CMOS stage (with an output inverter for AO and OA). Its
# pull-down and pull-up networks are series-parallel, and their conducting paths are the
# minimal sets of inputs that force the output one way or the other. With the function made
# positive in every input, these are the minimal sets at 1 that make it true and at 0 that
# make it false, and the longest of them is the stack height. Three or more means three
# transistors in series: an AND term of three inputs (AO31, OA211) or three OR'ed terms
# (AO211, OA31), in either sense, and the three-level A2O1A1 and O2A1O1 forms.

proc stack_height {text} {
    set inputs [function_inputs $text]
    set count [llength $inputs]
    set table [truth_table $text $inputs]
    set rows [llength $table]

    # Inputs that act inverted are complemented, which leaves the paths as they are
    set inverted 0
    for {set bit 0} {$bit < $count} {incr bit} {
        set rising 1
        set falling 1
        for {set row 0} {$row < $rows} {incr row} {
            if {$row & (1 << $bit)} continue
            set low [lindex $table $row]
            set high [lindex $table [expr {$row | (1 << $bit)}]]
            if {$low > $high} { set rising 0 }
            if {$low < $high} { set falling 0 }
        }
        if {!$rising && !$falling} {
            error "function \"$text\" is not unate in [lindex $inputs $bit], so it is no and-or form"
        }
        if {!$rising} {
            set inverted [expr {$inverted | (1 << $bit)}]
        }
    }
    set positive {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend positive [lindex $table [expr {$row ^ $inverted}]]
    }
    set table $positive

    set longest 0
    for {set row 0} {$row < $rows} {incr row} {
        set value [lindex $table $row]
        set minimal 1
        for {set bit 0} {$bit < $count} {incr bit} {
            set mask [expr {1 << $bit}]
            if {$value && ($row & $mask) && [lindex $table [expr {$row & ~$mask}]]} { set minimal 0 }
            if {!$value && !($row & $mask) && ![lindex $table [expr {$row | $mask}]]} { set minimal 0 }
        }
        if {!$minimal} continue
        set ones 0
        for {set bit 0} {$bit < $count} {incr bit} {
            incr ones [expr {($row >> $bit) & 1}]
        }
        set size [expr {$value ? $ones : $count - $ones}]
        if {$size > $longest} { set longest $size }
    }
    return $longest
}

# RULES

# The drive is the x-number at the end of the name, before the kit's suffix; a p in it marks
# a fraction (xp33 is 0.33, x1p5 is 1.5, x2p67DC is 2.67).
proc base_name {cell} {
    regsub {_ASAP7_75t_[A-Z]+$} $cell {} base
    return $base
}

proc fractional_drive {cell} {
    return [regexp {x[0-9]*p[0-9]+[A-Za-z]*$} [base_name $cell]]
}

# The families are known by name, their stack height by the function
proc and_or_family {cell} {
    return [regexp {^(AOI?[0-9]|OAI?[0-9]|A[0-9]O[0-9]|O[0-9]A[0-9])} [base_name $cell]]
}

proc slvt {cell} {
    return [string match *_ASAP7_75t_SL $cell]
}

# DFFHQx4 has Q where the scan flop SDFH has only QN, so scan insertion could not swap it
proc no_scan_twin {cell} {
    return [expr {[base_name $cell] eq "DFFHQx4"}]
}

proc reasons {cell properties} {
    set found {}
    if {[fractional_drive $cell]} {
        lappend found fractional_drive
    }
    if {[and_or_family $cell]} {
        set functions [dict get $properties functions]
        if {[llength $functions] != 1} {
            error "expected one output function, found [llength $functions]"
        }
        if {[stack_height [lindex $functions 0]] >= 3} {
            lappend found three_high_stack
        }
    }
    if {[slvt $cell] && [dict get $properties sequential]} {
        lappend found slvt_sequential
    }
    if {[no_scan_twin $cell]} {
        lappend found no_scan_twin
    }
    return $found
}

# MAIN

if {[llength $argv] < 2} {
    puts stderr "usage: cell_list.tcl OUTPUT_DIR LIBERTY..."
    exit 2
}
set output [lindex $argv 0]
set libraries [lrange $argv 1 end]

set cells [dict create]
foreach library $libraries {
    if {![file readable $library]} {
        puts stderr "cell_list: cannot read $library"
        exit 1
    }
    read_cells $library cells
}

set counts [dict create fractional_drive 0 three_high_stack 0 slvt_sequential 0 no_scan_twin 0]
set removed {}
set failed 0
foreach cell [lsort [dict keys $cells]] {
    if {[catch {reasons $cell [dict get $cells $cell]} found]} {
        puts stderr "cell_list: $cell: $found"
        set failed 1
        continue
    }
    foreach reason $found {
        dict incr counts $reason
    }
    if {[llength $found]} {
        lappend removed $cell
    }
}
if {$failed} {
    exit 1
}

file mkdir $output
set channel [open [file join $output dont_use.txt] w]
foreach cell $removed {
    puts $channel $cell
}
close $channel

set channel [open [file join $output libraries.txt] w]
puts $channel [join $libraries \n]
close $channel

# A cell counts under every reason that holds for it
set channel [open [file join $output dont_use_counts.txt] w]
puts $channel [format "%-18s %6d" libraries [llength $libraries]]
puts $channel [format "%-18s %6d" cells [dict size $cells]]
dict for {reason count} $counts {
    puts $channel [format "%-18s %6d" $reason $count]
}
puts $channel [format "%-18s %6d" removed [llength $removed]]
close $channel
