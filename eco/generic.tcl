# Generic gate netlist of one RTL release, for the comparison of releases
#
# Yosys maps the logic to its own gates without ABC, so a change in one
# module leaves the gates of every other module as they were. Registers
# are named after their RTL signals, as in the flow's synthesis.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
yosys read_liberty -lib -ignore_miss_func {*}[glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
yosys read_liberty -lib -ignore_miss_func {*}[glob $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib*]
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
  yosys read_liberty -lib $lib_dir/$macro.lib
}
yosys read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top asana_book {*}$::env(GENERIC_FILES)
yosys hierarchy -top asana_book
yosys synth -flatten -top asana_book -run begin:fine
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap
yosys opt -fast
yosys splitnets
yosys rename -wire t:\$_*DFF*
yosys stat
yosys write_json $::env(GENERIC_JSON)
