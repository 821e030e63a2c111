add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails under the top's rows rise to M7 straps; an M8 and M9 mesh spreads the bump supply
# over the die. Vias on M6 to M7 and M8 to M9 are spaced apart, as the rule deck wants.
# With M8 at a 25 um pitch only one M8 pair crossed each memory, and the memories' drop
# reached 6.1% of VDD; M8 at 8.4 um and M7 at 5.4 um bring each memory three or four M8
# pairs and the cells between them twice the straps.
# The bump array leaves VSS 36 bumps on the die against VDD's 52, and the edge rings about
# 30 um from the nearest VSS row, so VSS dropped most there (1.97%). M8 at the widest the
# layer takes, 2.0 um, and M9 at 50/6 um, so that every sixth strap lies under a bump,
# brought VSS to 1.65% and VDD to 1.28%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 8.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 8.333 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# The M6 to M7 cuts of the rail stacks stand 80 nm apart: at the default 66 nm the deck's
# V6 spacing rule failed under every M7 strap.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# each lane's M6 supply pins meet M7 straps over the lane
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells tie_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# The memories' M4 supply bars take M5 straps, which rise by M6 to M7 over each macro. M6
# at 2.7 um and M7 at 2.4 um spread each memory's 5 mW over twice the vias of a 5.4 um pitch.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 2.4 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}
