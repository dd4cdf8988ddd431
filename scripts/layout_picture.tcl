# Layout picture of a routed level for the documentation
#
#   QT_QPA_PLATFORM=offscreen ODB=build/unimak_pcs/6_final.odb OUTPUT=doc/images/unimak_pcs_routed.png \
#     WIDTH=1000 openroad -no_init -exit scripts/layout_picture.tcl

read_db $::env(ODB)
save_image -width $::env(WIDTH) $::env(OUTPUT)
puts "layout picture: $::env(OUTPUT) from $::env(ODB)"
