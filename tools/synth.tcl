# Words: top, output folder, constraints, Vt flavours, then the RTL files.
lassign $argv top out sdc flavours
set sources [lrange $argv 4 end]
file mkdir $out $out/reports

# LIBRARIES
# The first library sets the units, so the standard cells come before the macro's view.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 8
foreach flavour $flavours {
  foreach group {INVBUF_*_SS_nldm_220122.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz AO_*_SS_nldm_211120.lib.gz
                 OA_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
    read_liberty $libs/asap7sc7p5t_[string map [list * $flavour] $group]
  }
}
read_liberty $libs/fakeregfile_128x64.lib
# Hardened blocks, such as the partition at the top, come as their slow Liberty view and LEF.
set blocks [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]
foreach view [lsearch -all -inline $blocks *.lib] {
  read_liberty $view
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[string index $flavour 0][expr {$flavour eq "SLVT" ? "L" : ""}]_1x_220121a.lef
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
foreach view [lsearch -all -inline $blocks *.lef] {
  read_lef $view
}

# CELLS
# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the later swap to SDFH.
# Scan flops come only from that swap, and clock gates only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF* ICG* TAPCELL* FILLER* DECAP*}
set_tie_cells -per_port
set_port_buffer -none

# REGISTERS
# Registers stay one for one with the RTL, so that sign-off's RTL check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# DESIGN
read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_estimate -path_count 20 > $out/reports/estimate.txt
