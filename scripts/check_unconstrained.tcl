# ----------------------------------------------------------------------
# check_unconstrained.tcl
# Unconstrained endpoints and SDC names that match nothing
# ----------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_unconstrained.tcl, with
#   DESIGN_FILE   placed DEF, or a mapped Verilog netlist
#   SDC_FILE      the mode's constraints
#   SRAM_MACRO    the product's SRAM macro, whose LEF and Liberty are read
#   PLATFORM_DIR  derived platform (default build/platform/asap7_m7)
#   CORNER        Liberty corner (default SS)
#   CHECK_LIST_ALL  set to list every item of a kind, not the first 20
# Exits 1 on any finding, and on anything that stops the check.

proc fail {message} {
    puts "CHECK FAIL unconstrained: $message"
    exit 1
}

foreach name {DESIGN_FILE SDC_FILE SRAM_MACRO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set design_file $::env(DESIGN_FILE)
set sdc_file    $::env(SDC_FILE)
set sram_macro  $::env(SRAM_MACRO)
set platform_dir build/platform/asap7_m7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set lef_files [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
set lib_files {}
foreach flavor {R L SL} {
    lappend lef_files [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
        if {[llength $found] != 1} {
            fail "expected one $group $flavor $corner library, found [llength $found]"
        }
        lappend lib_files {*}$found
    }
}
lappend lef_files [file join $platform_dir lef $sram_macro.lef]
lappend lib_files [file join $platform_dir lib NLDM $sram_macro.lib]

foreach path [concat $lef_files $lib_files [list $design_file $sdc_file]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

foreach path $lef_files {
    read_lef $path
}
foreach path $lib_files {
    read_liberty $path
}
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_verilog $design_file
    link_design zcr
}

# ----------------------------------------------------------------------
# Recording wrappers
# ----------------------------------------------------------------------

# Each pattern that finds nothing is kept, and so is each exception, to
# be traced after the SDC is read. A port named by set_max_delay -from
# is an asynchronous input and needs no input delay.
namespace eval ::audit {
    variable unmatched {}
    variable exceptions {}
    variable bounded_inputs {}
}

# The commands are imports from the timer's namespace: the global name is
# dropped and the original is called by its own name. Each pattern of a
# list is tried alone, so that one stale name among good ones shows.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    set origin [namespace origin ::$command]
    rename ::$command ""
    proc ::$command {args} [string map [list COMMAND $command ORIGIN $origin] {
        set found [uplevel 1 [linsert $args 0 ORIGIN]]
        if {"-quiet" in $args || "-of_objects" in $args} {
            return $found
        }
        set options {}
        set patterns {}
        for {set at 0} {$at < [llength $args]} {incr at} {
            set word [lindex $args $at]
            if {$word eq "-filter"} {
                lappend options $word [lindex $args [incr at]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [ORIGIN -quiet {*}$options $pattern]]} {
                lappend ::audit::unmatched "COMMAND $pattern"
            }
        }
        return $found
    }]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    set origin [namespace origin ::$command]
    rename ::$command ""
    proc ::$command {args} [string map [list COMMAND $command ORIGIN $origin] {
        set points {}
        foreach key {-from -through -to} {
            set at [lsearch -exact $args $key]
            if {$at >= 0} {
                lappend points $key [lindex $args [expr {$at + 1}]]
            }
        }
        lappend ::audit::exceptions [list COMMAND $points]
        if {"COMMAND" eq "set_max_delay" && [dict exists $points -from]} {
            foreach object [dict get $points -from] {
                if {[sta::object_type $object] eq "Port"} {
                    lappend ::audit::bounded_inputs [get_full_name $object]
                }
            }
        }
        uplevel 1 [linsert $args 0 ORIGIN]
    }]
}

set ::clock_tree_built 0
if {[catch {read_sdc $sdc_file} message]} {
    fail "reading $sdc_file stopped: $message"
}

# ----------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------

# Findings by kind, each with its items
set findings {}

foreach query $::audit::unmatched {
    dict lappend findings "matches nothing" $query
}

# check_setup prints a warning line per kind, then one indented name per
# line. The captured body runs in the capturing procedure's own scope.
with_output_to_variable report { check_setup -verbose }
set kind ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> kind]} {
        if {![regsub {^There (is|are) [0-9]+ (.*)\.$} $kind {\2} kind]} {
            dict lappend findings $kind ""
        }
        continue
    }
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    if {[string match "*missing set_input_delay*" $kind] && $item in $::audit::bounded_inputs} {
        continue
    }
    dict lappend findings $kind $item
}

# An exception must reach at least one path, whatever bounds it
foreach exception $::audit::exceptions {
    lassign $exception command points
    with_output_to_variable paths [list report_checks -path_delay min_max -unconstrained -format end {*}$points]
    if {[string match "*No paths found*" $paths] || ![regexp {\(VIOLATED\)|\(MET\)|unconstrained} $paths]} {
        set names {}
        dict for {key objects} $points {
            lappend names $key [lmap object $objects { get_full_name $object }]
        }
        dict lappend findings "exceptions that reach no path" "$command [join $names]"
    }
}

puts "Read [file tail $design_file] with [file tail $sdc_file]: [llength $::audit::exceptions] exceptions traced"
set total 0
dict for {kind items} $findings {
    puts "  $kind: [llength $items]"
    foreach item [lrange $items 0 [expr {[info exists ::env(CHECK_LIST_ALL)] ? "end" : 19}]] {
        if {$item ne ""} {
            puts "    $item"
        }
    }
    if {[llength $items] > 20} {
        puts "    and [expr {[llength $items] - 20}] more"
    }
    incr total [llength $items]
}
if {$total} {
    fail "$total findings"
}
puts "CHECK PASS unconstrained: [file tail $sdc_file]"
