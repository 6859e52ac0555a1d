# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Follow-pin rails on M1 and M2 and the mesh on M9, whose straps are the block's supply pins.
# M3 to M7 carry signals only, apart from the via stacks from the M2 rails to M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}

# Via arrays at the stock cut spacing break the V6 rule (45 nm) and the M8 to M9 cut rule, so
# every connection that crosses them takes a wider cut pitch. A stack as wide as the M9 strap
# would block about 30% of the M3, M5 and M7 tracks, so each stack is two cuts wide.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# MACRO GRID
# Each SRAM has its supply as M4 stripes across its whole width. M5 straps over the macro reach
# them, and M8 straps across the macro join those to the M9 mesh. pdngen can't join the M2 rails
# to M9 through a core-wide M8 layer (PDN-0179), so M8 is used over the macros only.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M5}
# A via array as tall as the 1.6 um M8 strap leaves M6 pads wider than the 0.64 um that M6 allows
# (M6.W.2 in run full2), so each stack is two cuts tall.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}
