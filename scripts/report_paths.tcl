# ----------------------------------------------------------------------
# report_paths.tcl
# Worst paths of a clock with their cell and wire shares
# ----------------------------------------------------------------------
#
# sta -no_init -exit scripts/report_paths.tcl, with
#   PATHS_LIBERTY  cell and macro libraries of one corner
#   PATHS_NETLIST  final netlist
#   PATHS_SPEF     parasitics of the same corner
#   PATHS_SDC      constraints of one mode as the timer resolved them
#   PATHS_CHECK    max (setup) or min (hold)
#   PATHS_CLOCK    path group, for example core_clk
#   PATHS_COUNT    number of endpoints, one path each
# Prints one line a path and exits 1 when an input is missing.

foreach name {PATHS_LIBERTY PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_CHECK PATHS_CLOCK PATHS_COUNT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}

catch {suppress_message STA 1212}
foreach library $::env(PATHS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
link_design zcr
read_spef $::env(PATHS_SPEF)

# The resolved constraints are written in ns, the cell libraries in ps
set_cmd_units -time ns
read_sdc $::env(PATHS_SDC)

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

proc is_repeater {cell} {
    return [regexp {^(BUF|HB|INV|CKINV)} $cell]
}

set ends [find_timing_paths -path_delay $::env(PATHS_CHECK) -path_group $::env(PATHS_CLOCK) \
    -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    puts "ERROR: no path in group $::env(PATHS_CLOCK)"
    exit 1
}

puts [format "%-8s %-6s %-6s %-8s %-8s %-6s  %s" slack_ps cells repeat cell_ps wire_ps wire% "start -> end"]
foreach end $ends {
    set points [get_property $end points]
    set cell_delay 0.0
    set wire_delay 0.0
    set cells 0
    set repeaters 0
    set previous ""
    foreach point $points {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
                set cell_delay [expr {$cell_delay + $step}]
                incr cells
                if {[is_repeater [get_property [$pin instance] ref_name]]} {
                    incr repeaters
                }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $arrival
    }
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    set total [expr {$cell_delay + $wire_delay}]
    set share [expr {$total > 0 ? 100.0 * $wire_delay / $total : 0.0}]
    puts [format "%8.1f %6d %6d %8.1f %8.1f %5.1f%%  %s -> %s" \
        [expr {[get_property $end slack] * 1e3}] $cells $repeaters \
        [expr {$cell_delay * 1e3}] [expr {$wire_delay * 1e3}] $share $start $stop]
}
