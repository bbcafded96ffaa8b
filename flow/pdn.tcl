# -----------------------------------------------------------------------------
# pdn.tcl  Power grid from the rails to the bump mesh
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps under the mesh
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Bump mesh. The bumps of each rail stand on a 40 um array, VSS at 20 + 40 k
# and VDD at 40 + 40 k from the die origin in both directions. M8 and M9 carry
# nothing but supply, so each holds straps of both rails 4 um apart: VSS
# centred at 4 + 8 k and VDD at 8 k, which puts a strap of the right rail
# through every bump site. With one strap per rail every 40 um, M7 and the
# mesh itself dropped 3.5%. A strap stays within the deck's 2 um width limit.
set block [ord::get_db_block]
set core_origin [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set mesh_width  1.9
set mesh_offset [expr {4.0 - $core_origin}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {4.0 - $mesh_width}] -pitch 8 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {4.0 - $mesh_width}] -pitch 8 -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.3

# =============================================================================
# Macro grid
# =============================================================================

# M5 straps over each SRAM reach its M4 supply pins, which stop 48 nm short
# of the macro's sides. The grid's halo stays inside the rows' halo of 2 um,
# so the core straps reach the first rail beside a macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {0.5 0.5 0.5 0.5} -cells {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
