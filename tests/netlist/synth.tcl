# Stand-in netlists for the netlist checks

yosys -import

set design $::env(CHECK_DESIGN)
set output $::env(CHECK_OUTPUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read cells and macros as black boxes
read_liberty -lib $liberty
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the RTL in the order of the design description (design.json, or a
# patched copy's, which names the copy's files)
set sources {}
set description design.json
if {[info exists ::env(CHECK_DESCRIPTION)]} {
  set description $::env(CHECK_DESCRIPTION)
}
set json [open $description]
foreach {match path} [regexp -all -inline {"([^"]*rtl/[^"]+\.sv)"} [read $json]] {
  lappend sources $path
}
close $json

# Keep the lanes as kcal_lane instances in the top, so that its netlist links
# with a lane netlist as the flow's does. read_slang flattens every module it
# elaborates itself, so the lane is elaborated alone first and kept as ports.
if {$design eq "kinglet_cal"} {
  read_slang --top kcal_lane -DSYNTHESIS {*}$sources
  blackbox kcal_lane
  set sources [lsearch -all -inline -not $sources *rtl/kcal_lane.sv]
}
read_slang --top $design -DSYNTHESIS {*}$sources
hierarchy -top $design

# Map to the slow corner
synth -top $design -flatten
dfflibmap -liberty $liberty
abc -liberty $liberty -D 8474
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $liberty
check -assert

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $output
