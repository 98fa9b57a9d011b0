# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M7 straps
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------

# A strap takes every track whose minimum-width wire would come within
# the wide-metal spacing (0.072 um) of it: width + 2 x 0.072 + 0.032 um
# of tracks at a pitch of 0.064 um on M6 and M7, rounded up.
#
#   layer  width  tracks a strap  pair pitch  tracks a pitch  share
#   M6     0.288        8           4.32          67.5        23.7%
#   M7     0.544       12           5.76          90.0        26.7%
#
# Both stay under the 30% of tracks that the specification allows, and
# the two nets of a pair are spread evenly over the pitch.
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 5.76

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The M7 straps run to the north and south die edges and the M6 straps
# to the west and east edges, where the block is fed, and end in pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M6 M7}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset 1.0 -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset 1.0 -snap_to_grid -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart, under the 45 nm cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The banks' supply pins are M4 rows across the whole macro. M5 straps
# over each bank reach every row and meet the core grid's M6 straps,
# and stay at least 1 um from the pin edge in R0 and in MY.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.88 -spacing 1.32 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
