yosys -import

# the steps of the synthesis script with two changes: the testbench's short
# sram clear, and a keep on the nets that the testbench watches, which the
# flattened netlist would otherwise merge away
set out $::env(SYNTH_OUT)
set clear $::env(GATE_CLEAR_ADDRESSES)
set handle [open flow/synth.tcl]
set flow [read $handle]
close $handle

foreach {step change} [list \
    "read_slang " "read_slang -G CLEAR_ADDRESSES=$clear " \
    "synth_ecp5 " "setattr -set keep 1 w:clear_req w:report_valid w:report_ready w:report w:info_valid w:info_ready w:info\nsynth_ecp5 "] {
  if {[llength [regexp -all -inline -- "\n$step" $flow]] != 1} {
    error "the synthesis script has no single $step step"
  }
  set flow [string map [list "\n$step" "\n$change"] $flow]
}
eval $flow

# netlist under its own name, so that the testbench wrapper can be gw_top.
# GSR is dropped from the dual data rate cells because their models have
# no global reset
yosys delete t:\$scopeinfo
yosys setparam -unset GSR t:IDDRX1F t:ODDRX1F
yosys rename gw_top gw_top_netlist
yosys write_verilog -noattr $out/gw_top_netlist.v
