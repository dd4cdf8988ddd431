# Top level power grid

# Rails on M1 and M2 and M5 straps feed the top's own rows, as in the partitions. M6 straps
# run east-west over everything and M7 straps north-south carry the supply pins. Wide pitches
# on M6 leave its tracks to the east-west signals over the partitions. M6 stops at the core,
# so that no supply pin lands on the short ends.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.44
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_M7_STRAP_WIDTH) -spacing $::env(TOP_M7_STRAP_SPACING) \
  -pitch $::env(TOP_M7_STRAP_PITCH) -offset $::env(TOP_M7_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid top -layers { M1 M2 }
add_pdn_connect -grid top -layers { M2 M5 }
add_pdn_connect -grid top -layers { M5 M6 }

# The stock vias between M6 and M7 stand 34 nm apart against the deck's 45 nm.
add_pdn_connect -grid top -layers { M6 M7 } -cut_pitch { 0.08 0.08 }

# partitions: the top's M6 lands on their M5 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells unimak_lane -halo { 0 0 0 0 }
add_pdn_connect -grid lanes -layers { M5 M6 }

# SRAMs: their M4 rails run east-west in R0 and MY, as M6 does, so three pairs of M5 straps
# across each SRAM join the two. The pin columns beside the SRAMs get their straps from the top
# grid, and pdngen adds one of the missing net where the pitch leaves a column without it. The
# halo stays within the strip's edge, so that the strip's rows keep their own straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo { 0.5 0.54 0.5 0.54 }
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.2
add_pdn_connect -grid srams -layers { M4 M5 }
add_pdn_connect -grid srams -layers { M5 M6 }
