# ----------------------------------------------------------------------
# classify_paths.tcl
# Causes of the failing core_clk setup paths
# ----------------------------------------------------------------------
#
# openroad -no_init -threads 4 -exit scripts/classify_paths.tcl, or
# sta -no_init -threads 4 -exit with a netlist, with DESIGN_FILE,
# SPEF_FILE, SDC_FILE, PATHS_TSV and SRAM_MACRO (the product's SRAM
# macro) set. The other settings below have defaults.

proc fail {message} {
    puts "CHECK FAIL classify_paths: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set design_file  [setting DESIGN_FILE ""]
set spef_file    [setting SPEF_FILE ""]
set sdc_file     [setting SDC_FILE ""]
set paths_tsv    [setting PATHS_TSV ""]
set sram_macro   [setting SRAM_MACRO ""]
set platform_dir [setting PLATFORM_DIR build/platform/asap7_m7]
set corner       [setting CORNER SS]
set clock_name   [setting PATHS_CLOCK core_clk]

# sta takes its thread count from the command line and reads no LEF
set in_openroad [expr {[info commands read_lef] ne ""}]
if {$in_openroad} {
    set_thread_count [setting PATHS_THREADS 4]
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

foreach path [concat $lef_files $lib_files [list $design_file $spef_file $sdc_file]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set started [clock seconds]
set placed [expr {[file extension $design_file] eq ".def"}]
if {$placed && !$in_openroad} {
    fail "a DEF needs openroad; give sta the netlist"
}
if {$in_openroad} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
if {[catch {
    if {$in_openroad} {
        foreach path $lef_files {
            read_lef $path
        }
    }
    foreach path $lib_files {
        read_liberty $path
    }
    if {$placed} {
        read_def $design_file
    } else {
        read_verilog $design_file
        link_design zcr
    }
} message]} {
    fail "design does not load: $message"
}
if {[llength [get_cells -quiet *]] == 0} {
    fail "design does not load: no instance in $design_file"
}
if {$placed} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A net whose driver has no load (an unused input port, an open output)
# has no wire to extract, so only loaded nets are held to the SPEF.
if {[catch {read_spef $spef_file} message]} {
    fail "SPEF does not load: $message"
}
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "cannot read report_parasitic_annotation"
}
set missing_loaded 0
set listed {}
foreach line [split $report \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
        lappend listed $driver
    }
}
foreach driver $listed {
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
    } elseif {[get_ports -quiet $driver] ne ""} {
        set net [get_nets -quiet $driver]
    } else {
        incr missing_loaded
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr missing_loaded
    }
}
set net_count [llength [get_nets *]]
set annotated [expr {$net_count - $unannotated - $partial}]
puts [format "parasitics: %d nets, %d annotated, %d drivers unannotated, %d partially, %d of them loaded" \
    $net_count $annotated $unannotated $partial $missing_loaded]
if {$annotated <= 0 || $missing_loaded > [setting SPEF_MISSING_LIMIT 0]} {
    fail "SPEF does not annotate: $missing_loaded loaded nets with no or partial parasitics"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The port budgets of the SDC count from the mean arrival of the built
# tree, which its helper reads only once the tree is marked built.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    fail "SDC does not load: $message"
}
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    fail "no clock $clock_name in $sdc_file"
}
set period [get_property $clock period]
puts [format "loaded in %d s, %s period %.1f ps" [expr {[clock seconds] - $started}] $clock_name $period]

# ----------------------------------------------------------------------
# Cell and place helpers
# ----------------------------------------------------------------------

proc unit_of {name} {
    if {[regexp {^u_lane_(\d+)\.(u_[A-Za-z0-9_]+)\.} $name -> lane unit]} {
        return [list u_lane_N.$unit $lane]
    }
    if {[regexp {^u_lane_(\d+)\.} $name -> lane]} {
        return [list u_lane_N $lane]
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return [list $unit -]
    }
    return [list top -]
}

proc vt_of {cell} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavor]} {
        return $flavor
    }
    return other
}

proc is_repeater {cell} {
    return [regexp {^(BUF|HB|INV|CKINV)} $cell]
}

proc is_adder {cell} {
    return [regexp {^(FA|HA|MAJ|XOR|XNOR)} $cell]
}

# Centre of an instance or a port, in um
proc place_of {pin} {
    global block dbu
    if {[$pin is_top_level_port]} {
        set term [$block findBTerm [get_full_name $pin]]
        if {$term eq "NULL"} {
            return {}
        }
        set box [$term getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
    if {![llength $from] || ![llength $to]} {
        return 0.0
    }
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc clock_arrival {instance} {
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_max_rise]
        }
    }
    return ""
}

# Worst path of each end as {slack check startpoint endpoint {{pin arrival} ...}}.
# A later timing query can free the path ends, so each is copied at once.
proc worst_paths {args} {
    set copies {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
        set points {}
        foreach point [get_property $end points] {
            lappend points [list [get_property $point pin] [get_property $point arrival]]
        }
        lappend copies [list [get_property $end slack] [$end check_role] \
            [get_property $end startpoint] [get_property $end endpoint] $points]
    }
    return $copies
}

# RVT and LVT logic cells of a copied path, as {name cell ...}
proc slow_cells {points} {
    set found {}
    set launch [lindex $points 0 0]
    set launch_instance [expr {[$launch is_top_level_port] ? "" : [$launch instance]}]
    foreach point [lrange $points 1 end] {
        set pin [lindex $point 0]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set instance [$pin instance]
        if {$instance eq $launch_instance} {
            continue
        }
        set cell [get_property $instance ref_name]
        if {[vt_of $cell] in {L R}} {
            dict set found [get_full_name $instance] $cell
        }
    }
    return $found
}

# Standard cells other than taps, fill and decaps, by Vt
proc logic_vt_count {} {
    set count [dict create SL 0 L 0 R 0 other 0]
    foreach instance [get_cells *] {
        set cell [get_property $instance ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            dict incr count [vt_of $cell]
        }
    }
    return $count
}

# ----------------------------------------------------------------------
# Register outputs
# ----------------------------------------------------------------------

# Registers whose QN drives an inverter, or else a buffer, over the design
set outputs 0
set into_inverter 0
set into_buffer 0
foreach pin [all_registers -output_pins] {
    if {[get_property $pin lib_pin_name] ne "QN" || [$pin net] eq "NULL"} {
        continue
    }
    incr outputs
    set kinds {}
    foreach load [get_pins -quiet -of_objects [$pin net] -filter "direction == input"] {
        set cell [get_property [$load instance] ref_name]
        if {[is_repeater $cell]} {
            lappend kinds [expr {[regexp {INV} $cell] ? "inverter" : "buffer"}]
        }
    }
    if {"inverter" in $kinds} {
        incr into_inverter
    } elseif {"buffer" in $kinds} {
        incr into_buffer
    }
}
puts [format "register QN outputs: %d, into an inverter %d, into a buffer only %d" \
    $outputs $into_inverter $into_buffer]

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

set limit [setting SLACK_LIMIT 0]
if {![llength [find_timing_paths -path_delay max -to $clock]]} {
    fail "no setup path ends at $clock_name"
}
set copies [worst_paths -to $clock -slack_max $limit]

set records {}
set swap {}
foreach copy $copies {
    lassign $copy slack check start_pin end_pin points
    set start_name [get_full_name $start_pin]
    set end_name   [get_full_name $end_pin]
    set start_port [$start_pin is_top_level_port]
    set end_port   [$end_pin is_top_level_port]
    set arrival    [lindex $points end 1]

    # Launch
    set first_arrival [lindex $points 0 1]
    set launch_cell   ""
    set launch_pin    ""
    set external      0.0
    if {$start_port} {
        set origin   $first_arrival
        set external $first_arrival
    } else {
        set launch_instance [$start_pin instance]
        set launch_cell [get_property $launch_instance ref_name]
        set launch_pin  [get_property $start_pin lib_pin_name]
        set origin      [clock_arrival $launch_instance]
        if {$origin eq ""} {
            set origin $first_arrival
        }
    }

    # Stages
    set cell_delay   [expr {$first_arrival - $origin}]
    set wire_delay   0.0
    set stages       0
    set repeaters    0
    set repeat_delay 0.0
    set adders       0
    set route        0.0
    set vt           [dict create SL 0 L 0 R 0 other 0]
    if {$launch_cell ne ""} {
        dict incr vt [vt_of $launch_cell]
    }
    set first_cell   ""
    set first_delay  0.0
    set inverter     0
    set previous     $first_arrival
    set previous_instance [expr {$start_port ? "" : [$start_pin instance]}]
    set driver_place [expr {$placed ? [place_of $start_pin] : {}}]
    foreach point [lrange $points 1 end] {
        lassign $point pin time
        set step [expr {$time - $previous}]
        set previous $time
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            set wire_delay [expr {$wire_delay + $step}]
            if {$placed} {
                set route [expr {$route + [distance $driver_place [place_of $pin]]}]
            }
            continue
        }
        set cell_delay [expr {$cell_delay + $step}]
        if {$placed} {
            set driver_place [place_of $pin]
        }
        set instance [$pin instance]
        if {$instance eq $previous_instance} {
            continue
        }
        set previous_instance $instance
        set cell [get_property $instance ref_name]
        incr stages
        dict incr vt [vt_of $cell]
        if {[is_adder $cell]} {
            incr adders
        }
        if {$first_cell eq ""} {
            set first_cell  $cell
            set first_delay [expr {$time - $first_arrival}]
            if {$launch_pin eq "QN" && [is_repeater $cell]} {
                set inverter 1
                continue
            }
        }
        if {[is_repeater $cell]} {
            incr repeaters
            set repeat_delay [expr {$repeat_delay + $step}]
        }
    }
    dict for {name cell} [slow_cells $points] {
        dict set swap $name $cell
    }

    lassign [unit_of [expr {$end_port ? $start_name : $end_name}]] unit lane
    if {$start_port && $end_port} {
        set unit ports
    }
    lassign [unit_of $start_name] start_unit
    lappend records [dict create \
        slack $slack check $check end $end_name start $start_name \
        end_port $end_port start_port $start_port unit $unit lane $lane start_unit $start_unit \
        origin $origin external $external data [expr {$arrival - $origin}] \
        cell $cell_delay wire $wire_delay stages $stages repeaters $repeaters \
        repeat_delay $repeat_delay adders $adders launch_pin $launch_pin \
        first_cell $first_cell first_delay $first_delay inverter $inverter \
        span [expr {$placed ? [distance [place_of $start_pin] [place_of $end_pin]] : ""}] \
        route $route vt $vt]
}
puts [format "%d endpoints of %s below %.1f ps" [llength $records] $clock_name $limit]

# ----------------------------------------------------------------------
# SLVT trial
# ----------------------------------------------------------------------

# Every RVT and LVT logic cell of the listed paths takes its SLVT twin
# at once. An endpoint still below the limit may then have another
# worst path, so its cells follow, for a few rounds. Registers keep the
# flow's Vt, because a swap would also change the clock tree's loads.
set before [logic_vt_count]
set swapped {}
set trial {}
set rounds [setting SLVT_ROUNDS 8]
for {set round 1} {$round <= $rounds} {incr round} {
    set fresh 0
    dict for {name cell} $swap {
        if {[dict exists $swapped $name]} {
            continue
        }
        regsub {_ASAP7_75t_(L|R)$} $cell {_ASAP7_75t_SL} twin
        set library_cell [get_lib_cells -quiet */$twin]
        if {$library_cell eq ""} {
            continue
        }
        replace_cell [get_cells $name] [lindex $library_cell 0]
        dict set swapped $name $twin
        incr fresh
    }
    set still {}
    foreach record $records {
        set name [dict get $record end]
        set object [expr {[dict get $record end_port] ? [get_ports $name] : [get_pins $name]}]
        set slack [get_property $object slack_max]
        dict set trial $name $slack
        if {$slack < $limit} {
            lappend still $object
        }
    }
    puts [format "SLVT trial round %d: %d cells swapped, %d endpoints still below %.1f ps" \
        $round $fresh [llength $still] $limit]
    if {!$fresh || ![llength $still]} {
        break
    }
    set swap {}
    foreach copy [worst_paths -to $still] {
        set swap [dict merge $swap [slow_cells [lindex $copy 4]]]
    }
}
set after [logic_vt_count]
foreach {label count} [list before $before after $after] {
    set total [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
    puts [format "logic cells %s the trial: %d, SLVT %d (%.2f%%)" \
        $label $total [dict get $count SL] [expr {100.0 * [dict get $count SL] / max($total, 1)}]]
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# A path from or to a port is a port path. Any other path takes the
# first class that holds, in this order: start and end far apart or a
# large wire share (placement), still short with every logic cell at
# SLVT (too many levels for the period), short by no more than the
# delay of the register-output inverter, and short by no more than the
# SLVT trial regains.
set far_span   [setting FAR_SPAN 50]
set wire_share [setting WIRE_SHARE 10]

proc share {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

proc number {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set rows {}
foreach record $records {
    dict with record {}
    set shortfall  [expr {$limit - $slack}]
    set path_cells [expr {[dict get $vt SL] + [dict get $vt L] + [dict get $vt R]}]
    set trial_slack [dict get $trial $end]

    # Flags
    set is_port     [expr {$start_port || $end_port}]
    set is_distance [expr {[share $wire $data] >= $wire_share || ($span ne "" && $span >= $far_span)}]
    set is_depth    [expr {$trial_slack < $limit}]
    set is_inverter [expr {$inverter && $first_delay >= $shortfall}]
    set is_vt       [expr {!$is_depth}]

    if {$is_port} {
        set cause port
    } elseif {$is_distance} {
        set cause distance
    } elseif {$is_depth} {
        set cause depth
    } elseif {$is_inverter} {
        set cause inverter
    } else {
        set cause vt
    }

    lappend rows [list $slack $end [list \
        [number $slack] $cause $unit $lane $end $start $start_unit $check \
        [number $data] [number $cell] [number $wire] [number [share $cell $data]] [number [share $wire $data]] \
        [number [expr {$origin - $external}]] [number $external] \
        $stages [expr {$stages - $repeaters - $inverter}] $repeaters [number $repeat_delay] $adders \
        [expr {$launch_pin eq "" ? "-" : $launch_pin}] [expr {$first_cell eq "" ? "-" : $first_cell}] \
        $inverter [number [expr {$inverter ? $first_delay : ""}]] [number $span] [number [expr {$placed ? $route : ""}]] \
        [dict get $vt SL] [dict get $vt L] [dict get $vt R] \
        [number [share [expr {[dict get $vt L] + [dict get $vt R]}] $path_cells]] \
        [number $trial_slack] [number [expr {$trial_slack - $slack}]] \
        $is_port $is_distance $is_depth $is_inverter $is_vt]]
}

set output [open $paths_tsv w]
puts $output [join {
    slack_ps cause unit lane endpoint startpoint start_unit check
    data_ps cell_ps wire_ps cell_pct wire_pct launch_ps external_ps
    levels logic_levels repeaters repeater_ps adders
    launch_pin first_cell reg_inverter reg_inverter_ps span_um route_um
    slvt lvt rvt non_slvt_pct slvt_slack_ps slvt_gain_ps
    port distance depth inverter vt
} \t]
foreach row [lsort -real -index 0 [lsort -index 1 $rows]] {
    puts $output [join [lindex $row 2] \t]
}
close $output
puts [format "wrote %s in %d s" $paths_tsv [expr {[clock seconds] - $started}]]
