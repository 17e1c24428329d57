# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Geometry from the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set lane_width [expr {[[[$block findInst u_lane0] getMaster] getWidth] / double($dbu)}]
set channel_x [expr {$::env(TOP_MARGIN_X) + $lane_width}]

# Two rings in the edge margins, on TopMetal1 (west and east) and TopMetal2
# (north and south). The four strips of a side fill its margin but for 5 um
# gaps, which keep the wide TopMetal2 to TM2.bR, and 0.74 um to the die edge
# and to the core. Two strips a net keep each TopMetal1 side under the 30 um
# that the kit allows without a slit (Slt.c.TM1).
set ring_gap 5.0
set ring_clearance 0.74
set side_width [expr {($::env(TOP_MARGIN_X) - 3 * $ring_gap - 2 * $ring_clearance) / 4.0}]
set edge_width [expr {($::env(TOP_MARGIN) - 3 * $ring_gap - 2 * $ring_clearance) / 4.0}]
set outer_x [expr {$ring_clearance + 2 * ($side_width + $ring_gap)}]
set outer_y [expr {$ring_clearance + 2 * ($edge_width + $ring_gap)}]
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths [list $side_width $edge_width] -spacings $ring_gap \
  -core_offsets $ring_clearance -allow_out_of_die
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths [list $side_width $edge_width] -spacings $ring_gap \
  -core_offsets [list $outer_x $outer_y] -allow_out_of_die

# Metal1 rails in the spine
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 risers, VDD west of VSS. A pair fills each channel between the
# lanes' own TopMetal1, and the same pitch of about 100 um repeats across the
# spine, where the lanes cut the straps to the spine's height. The first
# pair starts 8 um inside the core: pdngen drops a spine riser closer to the
# ring. Offsets count to a strap's centre.
set riser_width 17.0
set riser_gap 2.0
set riser_clearance [expr {($::env(TOP_CHANNEL) - 2 * $riser_width - $riser_gap) / 2.0}]
set riser_centre [expr {$channel_x + $riser_clearance + $riser_width / 2.0}]
set riser_pitch [expr {floor(($riser_centre - $core_x - $riser_width / 2.0 - 8.0) / 16.0 * 100.0) / 100.0}]
set riser_offset [expr {$riser_centre - $core_x - 16 * $riser_pitch}]
add_pdn_stripe -grid top -layer TopMetal1 -width $riser_width -spacing $riser_gap -starts_with POWER \
  -pitch $riser_pitch -offset $riser_offset -extend_to_core_ring

# Add a narrow pair halfway between the wide ones, in the spine only. The
# Metal1 rails then reach at most 25 um to a riser, where the dense
# pass-through stages draw most of the spine's current.
set feed_width 8.0
add_pdn_stripe -grid top -layer TopMetal1 -width $feed_width -spacing $riser_gap -starts_with POWER \
  -pitch $riser_pitch -offset [expr {$riser_offset + ($riser_pitch + $riser_width - $feed_width) / 2.0}]

# TopMetal2 straps over the whole die. A 5 um gap between the nets, and the
# first strap's offset from the ring, keep TM2.bR. They cover 60% of the
# area, so a window that takes in the ring too stays under the layer's 70%
# density limit.
add_pdn_stripe -grid top -layer TopMetal2 -width 12.0 -spacing 5.0 -pitch 40.0 -offset 12.0 \
  -extend_to_core_ring

# Keep the rail vias to two columns under each riser, so the stacks leave
# the spine's Metal2 to Metal5 tracks mostly free
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lanes: their TopMetal1 supply pins join the straps above
define_pdn_grid -name lanes -macro -cells kcal_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
