read_db $::env(FLOW_DIR)/pins.odb

# TAPS AND KEEP-OUTS
# Rows are cut 2 um around every macro, which keeps standard cells off the macro edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 reach the M8 and M9 mesh through M5 straps, which cost fewer signal tracks
# than via stacks from M9 down to every rail. Rails end at the macro keep-outs and are fed from one
# side there, so the straps stand 5.4 um apart, with the offset putting one just outside the west
# keep-out of each context column and two in the channel between them. M8 is only 0.4 um wide,
# since each of its crossings with a strap takes a via stack that blocks M6 over that width.
# The M9 stripes are the block's supply pins, a VDD and a VSS stripe every 7.2 um, so that every
# register file has a pin of each net over it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.24
add_pdn_stripe -grid core -layer M8 -width 0.4 -spacing 1.2 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.98
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches are widened on the upper stacks, where pdngen's default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# Macro supply pins are M4 stripes across the whole macro, so each macro gets its own M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -halo {2 2 2 2} \
  -cells {fakeram_256x64 fakeram7_64x256}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}

# REGISTER FILE GRIDS
# The register files draw 12.6 mA each on 100 to 280 um2, so they get M5 straps at half the SRAM
# pitch and M8 stripes of their own, which carry the current to the M9 pins over them. The drop
# analysis feeds a macro's current in at the middle of each pin, so a VDD and a VSS strap flank the
# macro's vertical centre line. M8 stripes stay 0.6 um wide: a stack's M6 pad is as tall as the M8
# above it, and the kit's deck allows 640 nm (M6.W.2), which the 0.8 um stripes of the first grid broke.
proc regfile_grid {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
  set offset [expr {fmod($width / 2 - 0.096, 1.08)}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -halo {2 2 2 2} -cells $master
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $offset
  add_pdn_stripe -grid $master -layer M8 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $master -layers {M8 M9} -cut_pitch {0.114 0.114}
}
regfile_grid fakeregfile_32x46
regfile_grid fakeregfile_128x64

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_DIR)/power.odb
