add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the block's supply
# pins; M8 and M9 are left to the chip. At a 21.6 um pitch the last M7 pair stood 14 um short of
# the east edge, where the label macros sit (runs/ir_drop.rst); at 10.8 um it reaches them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via array between M6 and M7 puts its cuts 34 nm apart, under the 45 nm spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macros: their M4 supply rails reach the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

# The register files are 8.36 um wide, so the core grid's M5 straps at 5.4 um cross each of them
# once or twice a net, and one of those crossed only a 32 nm sliver of its M4 rails and got no
# via: their supply dropped 44 mV (runs/ir_drop.rst). Over them, M5 straps come every 1.08 um
# and join the M6 straps.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
