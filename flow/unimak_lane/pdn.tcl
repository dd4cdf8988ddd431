# Lane partition power grid

# Rails on M1 and M2 follow the rows. M5 straps, 2.88 um apart to stay on the partition's
# 0.576 um grid, reach the outline so that the top's M6 can land on them anywhere, and carry
# the supply pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $::env(LANE_STRAP_WIDTH) -spacing $::env(LANE_STRAP_SPACING) \
  -pitch $::env(LANE_STRAP_PITCH) -offset $::env(LANE_STRAP_OFFSET) \
  -extend_to_boundary
add_pdn_connect -grid lane -layers { M1 M2 }
add_pdn_connect -grid lane -layers { M2 M5 }
