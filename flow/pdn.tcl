# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on M1 and M2 reach a mesh on M8 and M9 through via stacks.
# The rails run east-west like M8, so their stacks land on narrow upright M7
# straps every 10.8 um, which also carry the mesh down between M8 straps.
# The cut pitches keep the vias at the spacing that the rule deck wants (V6 and
# V8 fail at pdngen's default arrays).
# The M8 and M9 straps of each rail are 2 um wide (the layers' maximum) and
# repeat every 6 um, with the 1 um gaps that the deck asks between straps over
# 1 um wide: 67% of each layer, against 59% at r13's 1.6 um every 5.4 um.
# At 10.8 um, r12's VSS drop reached 4.83% at the west-end line buffers, 45 um
# from the nearest VSS bump, nearly all of it along the mesh (0.401 ohm a
# square on both layers); r13's 5.4 um pitch left 2.57% there. The sign-off
# command's IR script, run on r13's final database with only this mesh rebuilt
# and the feed points taken again, gives VSS 2.08% and VDD 1.32% (r13: 2.57%
# and 1.31%); on that database the sign-off command's grid check passes and its
# DRC finds nothing on M7 to M9 (its only markers, 566 on M6, lie where the
# macros' M5-to-M8 stacks moved under r13's routed signal wires, which a run of
# the flow routes around). Not yet run through the flow.
# VSS has 20 bumps over the strip to VDD's 33. pdngen drops the
# second of two per-net stripe commands on one layer at gaps of 1.1 to 1.2 um,
# so the rails keep one width.
# The rail-to-M7 stacks take at most two cuts across. With the full width of
# the strap (seven cuts), each stack left an M3 landing 0.486 um wide on every
# rail under every M7 strap, which closed about 13 of the 15 M3 tracks under
# the strap; all 63 of r11's detailed-route violations lay on such landings
# (40 of them in scan flip-flops under a strap). Two cuts leave a landing
# 0.096 um wide. A single-cut stack V2 to V6 is 66 ohm by the platform's via
# resistances, so a stack goes from 9.5 to 33 ohm, against about 38 ohm of
# rail between stacks 10.8 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro. Short M5 straps over each
# macro cross them and climb to the M8 mesh. Where an M5 strap crosses a
# 1.6 um M8 strap, a full via array would leave M6 and M7 landings as tall as
# the M8 strap; the rule deck allows M6 at most 640 nm across (M6.W.2, which
# r10's sign-off run failed over the SRAMs), so the stack takes six rows of
# cuts, which leave M6 landings 0.422 and 0.444 um tall.
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.48 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

pdngen
