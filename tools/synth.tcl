# gatesyn script for pucch_rx at the slow corner, given output folder, SDC and RTL files

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set top $::env(DESIGN_NAME)
set libs $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# The first library sets the units, so the cells of both flavours come
# before the memories.
foreach vt {R L} {
  foreach group {SIMPLE AO OA INVBUF} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $libs/$memory.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# DFFHQx4 has no scan twin, scan flops and lockup latches come in during
# layout, and the fractional sizes crowd M1.
set_dont_use $::env(DONT_USE_CELLS)

# Registers stay as written, so that sign-off's register pairing and the
# equivalence proof can follow them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top

# the clock gates carry no logic of their own, so keep even always-on ones
set_dont_touch [get_cells -hierarchical *.u_icg]

read_sdc -read_dir /opt/signoff $sdc

file mkdir $out/reports
synthesize -stages $out/stages
write_netlist $out/$top.v

report_cell_usage > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
report_worst_slack -max > $out/reports/slack.rpt
report_checks -path_count 5 -fields {fanout cap slew} > $out/reports/paths.rpt
report_results > $out/reports/results.rpt
