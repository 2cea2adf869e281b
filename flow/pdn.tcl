# Power grid: M1/M2 rails, an M5/M6 mesh, sparse M7 straps that join M6 to M8 (both horizontal),
# and M8/M9 straps that are the block's supply pins. Each SRAM gets M5 straps across its M4 stripes, and
# M6 and M7 straps of its own.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains Core -pins {M8 M9}

# rails
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# mesh
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5

# joins and supply straps
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.192 -pitch 17.28 -offset 4.32
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 12.96 -offset 3.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 17.28 -offset 6.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# default cut arrays break the V6 and V8 spacing rules of the deck
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over the M4 supply stripes, joined to the M6 mesh
define_pdn_grid -macro -name sram_grid -cells {fakeram_256x64 fakeram7_64x28} -voltage_domains Core \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
# An SRAM draws its current in one place: M6 and M7 straps over it at twice the mesh's density carry it up
# to M8. Without them the index SRAMs under the die's top edge, between M7 straps, dropped 4.47% (run 017).
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_stripe -grid sram_grid -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram_grid -layers {M7 M8}
