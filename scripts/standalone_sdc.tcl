# ======================================================================
# standalone_sdc.tcl
# Top constraints of one mode with resolved numbers
# ======================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set script_path [file normalize [info script]]
set views_dir [file join $build_dir views]
set work_dir [stage_dir views]
set mode $::env(MODE)
set output [file join $views_dir ${level}_$mode.sdc]

# Design and parasitics of the slow corner, where the port budgets'
# reference registers are chosen
read_views slow $mode
read_db [file join $level_dir final $level.odb]
read_spef [file join $views_dir ${level}_slow.spef]
set ::clock_tree_built 1

# ----------------------------------------------------------------------
# Check session, the written file alone
# ----------------------------------------------------------------------

# The file must read without a message and give the same constraints
# as the source, as the timer writes them back
if {[info exists ::env(SDC_CHECK)]} {
    read_sdc $output
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp [file join $work_dir ${mode}_standalone_written.sdc]
    exit 0
}

# ----------------------------------------------------------------------
# Commands of the source file, as they run
# ----------------------------------------------------------------------

namespace eval ::standalone {
    variable source_file [file normalize $::sdc_file]
    variable commands {}
    variable origins [dict create]
}

# Calls made by the source file itself, not by the procs that it reads
proc ::standalone::caller_line {} {
    variable source_file
    set frame [info frame -2]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] eq $source_file} {
        return [dict get $frame line]
    }
    return ""
}

set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_propagated_clock
    set_timing_derate set_case_analysis set_logic_zero set_logic_one
    set_driving_cell set_input_transition set_load set_max_fanout
    set_max_transition set_max_capacitance set_input_delay set_output_delay
    set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_data_check group_path set_sense set_ideal_network
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers current_design
}

foreach command $constraint_commands {
    rename ::$command ::standalone::real_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set line [::standalone::caller_line]
        if {$line ne ""} {
            lappend ::standalone::commands [list $line @COMMAND@ $args]
        }
        uplevel 1 [list ::standalone::real_@COMMAND@ {*}$args]
    }]
}

# Each query's result is remembered with the query that gave it
foreach command $query_commands {
    rename ::$command ::standalone::real_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set result [uplevel 1 [list ::standalone::real_@COMMAND@ {*}$args]]
        if {[::standalone::caller_line] ne "" && $result ne ""
            && ![dict exists $::standalone::origins $result]} {
            dict set ::standalone::origins $result [join [concat @COMMAND@ [lmap word $args {::standalone::quote $word}]] " "]
        }
        return $result
    }]
}

# ----------------------------------------------------------------------
# Words of a command, objects by name and numbers resolved
# ----------------------------------------------------------------------

proc ::standalone::quote {word} {
    if {[regexp {^[-\w.]+$} $word]} {
        return $word
    }
    return "{$word}"
}

proc ::standalone::is_object {word} {
    return [regexp {^_[0-9a-f]+_p_\w+$} $word]
}

proc ::standalone::object_type {word} {
    regexp {_p_(\w+)$} $word -> type
    return $type
}

# Objects of one type by their names
proc ::standalone::by_name {objects} {
    set type [object_type [lindex $objects 0]]
    set names {}
    foreach object $objects {
        lappend names [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    }
    set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $type]
    if {[llength $names] == 1 && [regexp {^[-\w.]+$} [lindex $names 0]]} {
        return "$query [lindex $names 0]"
    }
    return "$query {[join $names " "]}"
}

# A list of objects as the queries that gave it, or else by name
proc ::standalone::objects {word} {
    variable origins
    if {[dict exists $origins $word]} {
        return "\[[dict get $origins $word]\]"
    }
    set parts {}
    set rest $word
    while {[llength $rest]} {
        set found ""
        dict for {result query} $origins {
            set size [llength $result]
            if {$size > [llength $found] && [lrange $rest 0 $size-1] eq $result} {
                set found $result
                set found_query $query
            }
        }
        if {$found eq ""} {
            set type [object_type [lindex $rest 0]]
            set count 0
            while {$count < [llength $rest] && [object_type [lindex $rest $count]] eq $type} {
                incr count
            }
            lappend parts "\[[by_name [lrange $rest 0 $count-1]]\]"
            set rest [lrange $rest $count end]
        } else {
            lappend parts "\[$found_query\]"
            set rest [lrange $rest [llength $found] end]
        }
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[concat [join $parts]\]"
}

proc ::standalone::word {word} {
    if {[llength $word] > 0 && [llength $word] == [llength [lmap item $word {expr {[is_object $item] ? $item : [continue]}}]]} {
        return [objects $word]
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [format %.6g $word]
    }
    return [quote $word]
}

# ----------------------------------------------------------------------
# Source file run
# ----------------------------------------------------------------------

set ::env(XBC_MODE) $mode
source $sdc_file
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [file join $work_dir ${mode}_source_written.sdc]

# ----------------------------------------------------------------------
# Reasons of the source file
# ----------------------------------------------------------------------

set channel [open $sdc_file r]
set source_lines [split [read $channel] \n]
close $channel

# Comment lines above a command, up to a blank line or a closed block
proc ::standalone::comment_above {line} {
    set found {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::source_lines $index]]
        if {$text eq "" || [string index $text 0] eq "\}"} {
            break
        }
        if {[string index $text 0] eq "#" && ![string match "# ---*" $text]} {
            set found [linsert $found 0 $index]
        }
    }
    return $found
}

# Title of the section that holds a line
proc ::standalone::section_of {line} {
    for {set index [expr {$line - 2}]} {$index >= 2} {incr index -1} {
        if {[string match "# ---*" [lindex $::source_lines $index]]
            && [string match "# ---*" [lindex $::source_lines $index-2]]} {
            return [string trim [string range [lindex $::source_lines $index-1] 1 end]]
        }
    }
    return ""
}

# ----------------------------------------------------------------------
# Written file
# ----------------------------------------------------------------------

set rule [string repeat = 70]
set channel [open $output w]
puts $channel "# $rule"
puts $channel "# [file tail $output]"
puts $channel "# Top constraints of $mode, numbers resolved"
puts $channel "# $rule"
puts $channel ""
puts $channel "# Written from [file tail $sdc_file] on the final layout. Port budgets"
puts $channel "# count from named reference registers, so clocks are read propagated."

set section ""
set written_comments {}
foreach entry $::standalone::commands {
    lassign $entry line command arguments
    set title [::standalone::section_of $line]
    if {$title ne $section} {
        set section $title
        puts $channel ""
        puts $channel "# [string repeat - 70]"
        puts $channel "# $title"
        puts $channel "# [string repeat - 70]"
    }
    set comment [::standalone::comment_above $line]
    if {[llength $comment] && [lindex $comment 0] ni $written_comments} {
        lappend written_comments [lindex $comment 0]
        puts $channel ""
        foreach index $comment {
            puts $channel [string trim [lindex $source_lines $index]]
        }
    }
    puts $channel [join [concat $command [lmap word $arguments {::standalone::word $word}]] " "]
}
close $channel
puts "views: [file tail $output], [llength $::standalone::commands] commands"

# ----------------------------------------------------------------------
# Check in a fresh session
# ----------------------------------------------------------------------

set ::env(SDC_CHECK) 1
set log [file join $work_dir ${mode}_standalone_check.log]
if {[catch {exec [info nameofexecutable] -threads $threads -exit $script_path >& $log} message]} {
    puts "Error: $output does not load: $message (see $log)"
    file rename -force $output $output.rejected
    exit 1
}

# Any message of the timer while it reads the file fails it
set channel [open $log r]
set text [read $channel]
close $channel
set after_read [string range $text [string first "read $output" $text] end]
if {[string first "read $output" $text] < 0 || [regexp {\[(WARNING|ERROR)[^\]]*\]|Error:} $after_read]} {
    puts "Error: messages while reading $output (see $log)"
    file rename -force $output $output.rejected
    exit 1
}

# Both sessions' constraints, as the timer writes them, must agree
foreach name {source standalone} {
    set channel [open [file join $work_dir ${mode}_${name}_written.sdc] r]
    set written($name) [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|^\s*$}]
    close $channel
}
if {$written(source) ne $written(standalone)} {
    puts "Error: $output reads as other constraints than [file tail $sdc_file] (compare ${mode}_source_written.sdc and ${mode}_standalone_written.sdc in $work_dir)"
    file rename -force $output $output.rejected
    exit 1
}
puts "views: [file tail $output] loads alone and matches [file tail $sdc_file], [llength $written(source)] lines"
