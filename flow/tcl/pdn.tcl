# Power grid
#
# M1 and M2 rails, M5 and M6 straps over the whole core with the macros, and
# M8 and M9 for power only. The M5 pitch of 5.4 um puts at least one VDD and
# VSS pair into every 8 um bank channel, and the M5 straps over the macros
# reach their M4 supply rails. M8 runs along the rails and feeds them through
# the M5 straps that it crosses. M9 crosses M8 and is the block's supply pin.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# A via stack from M5 to M8 cannot pass an M6 strap, so each M8 strap lies in
# a gap between M6 pairs: VSS in the first gap (3.405 um up) and VDD one M6
# pitch above it. M8 and M9 carry no signals, so they repeat every 10.8 um,
# which keeps the M8 run from an M9 strap to a bank's via stack short.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants V6 cuts 45 nm apart and wider V8 arrays than pdngen makes by
# default, so the stacks and the M8 to M9 vias get a cut pitch of 114 nm. A stack
# under a whole M8 strap left a 1.5 um tall M6 pad (M6.W.2 allows 0.64 um), so
# the stacks keep five rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x128} \
    -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}

# A bank is 8.36 um wide, so the core's M5 straps cross it once or twice, and
# the first full pass dropped 3.7% through that one strap and its stack. The
# macro grid adds a VDD and VSS pair every 2.16 um over each macro, tied to the
# M4 pin rails below, the M6 straps above and the M8 straps by stacks.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
