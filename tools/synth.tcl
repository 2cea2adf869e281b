# Synthesis of pcie_dll at the slow corner, for the layout flow.
# Words: output folder, then the RTL file list (one path a line, relative to the repository).

set out_dir [file normalize [lindex $argv 0]]
set file_list [file normalize [lindex $argv 1]]
set root [file normalize [file join [file dirname [info script]] ..]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

set_thread_count 4

# libraries, RVT first for the flops and clock cells
foreach vt {RVT LVT SLVT} {
  read_liberty [lsearch -all -inline -not [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] *FAKE*]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x28.lef

# cells the layout cannot take: the Q flop has no scan twin, scan flops are swapped in later,
# and the platform's smallest and delay cells stay for hold repair
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* DFFL* DFFHQNx* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R}

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources [file join $root $line]
}
close $handle

# a trial deskew depth overrides the RTL's default
set parameters {}
if {[info exists ::env(LANE_DESKEW_DEPTH)] && $::env(LANE_DESKEW_DEPTH) ne ""} {
  lappend parameters -parameter LANE_DESKEW_DEPTH=$::env(LANE_DESKEW_DEPTH)
}
read_rtl -top pcie_dll -ignore_assertions {*}$parameters {*}$sources

# registers keep their names and stay, so the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [file join $root constraints func.sdc]

synthesize -effort medium -stages [file join $out_dir stages]
report_results > [file join $out_dir synth_results.txt]
report_estimate -path_count 4 > [file join $out_dir synth_estimate.txt]
report_cell_usage > [file join $out_dir synth_cells.txt]
write_netlist [file join $out_dir synth.v]
