# Synthesis of the one-turn feedback image

# source list, one file a line, packages first
set list_name flow/rtl_files.f
if {[info exists ::env(RTL_FILES)]} {
  set list_name $::env(RTL_FILES)
}
set sources {}
set list [open $list_name]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend sources $line
  }
}
close $list

# ECP5 primitives come in as black boxes
# cells_bb.v has no DP16KD, which the post-mortem store instantiates with its
# output register. Its ports and parameters are taken from the installed
# simulation library into build/ at every run.
set library [exec yosys-config --datdir]
file mkdir build/synth
set source [open $library/lattice/cells_sim_ecp5.v]
set text [read $source]
close $source
set start [string first "\nmodule DP16KD(" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  error "synth: no DP16KD module in $library/lattice/cells_sim_ecp5.v"
}
set header_end [string first ");" $text $start]
set ports [string range $text [expr {$start + 15}] [expr {$header_end - 1}]]
set body [string range $text $header_end $end]
set interface [open build/synth/dp16kd_interface.v w]
puts $interface "(* blackbox *)\nmodule DP16KD ($ports);"
foreach line [split $body "\n"] {
  if {[regexp {^\s*parameter\s} $line]} {
    puts $interface $line
  }
}
puts $interface "endmodule"
close $interface

# LUT4 is missing from cells_bb.v as well. The identification ROM
# instantiates it, and synth_ecp5 puts its own LUT4 cell in place of this
# black box.
set interface [open build/synth/lut4_interface.v w]
puts $interface "(* blackbox *)\nmodule LUT4 (input A, input B, input C, input D, output Z);"
puts $interface "  parameter \[15:0\] INIT = 16'h0000;\nendmodule"
close $interface
set primitives [list $library/ecp5/cells_bb.v build/synth/dp16kd_interface.v build/synth/lut4_interface.v]

# build identifier, written by scripts/build_id.py
source build/synth/build_id.tcl
puts "synth: BUILD_ID $build_id, BUILD_FLAGS $build_flags"

# The I/O register wrappers are missing from the black-box list, so their
# ports are read from the flip-flop wrappers and synth_ecp5 maps them.
yosys read_verilog -lib $library/ecp5/cells_ff.vh
yosys read_slang {*}$primitives {*}$sources --top otfb_top -G BUILD_ID=$build_id -G BUILD_FLAGS=$build_flags
yosys hierarchy -check -top otfb_top

# Keep every flop that drives a (* keep *) register apart. opt_merge otherwise
# merges the copies of the timing bundle's fan-out tree and of the post-mortem
# group writes into one flop that fans out across every channel's strip.
yosys setattr -set keep 1 a:keep %ci1 c:* %i
yosys synth_ecp5 -top otfb_top

# Drop the library modules that no cell uses before writing the netlist:
# Yosys derives one LUT4 module per INIT value that the identification ROM
# holds, and its timing models number their arcs from a global counter, so
# the list of modules would follow the identifier. nextpnr keeps every name
# it reads in one table, and routed.json numbers its nets by that table, so
# an identifier with one more distinct INIT value renumbered every net.
yosys hierarchy -top otfb_top -purge_lib
yosys write_json build/synth/otfb_top.json
yosys tee -o build/synth/stat.txt stat
