# Elaborate one copy of the RTL for the mutant proofs

set rtl_dir $::env(RTL_DIR)
set output $::env(OUTPUT)
set script_dir [file dirname [info script]]

# Read the design in the order of the file list
set files {}
foreach name $::env(RTL_FILES) {
  lappend files [file join $rtl_dir [file tail $name]]
}
yosys read_verilog -sv [file join $script_dir proof_cells.v]
yosys read_slang --top umbrine_rce -j 1 --ignore-timing --ignore-assertions {*}$files

# Flatten to single-bit-clock flip-flops
yosys hierarchy -check -top umbrine_rce
yosys proc
yosys flatten
yosys chformal -remove
yosys delete t:\$print t:\$scopeinfo
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys dffunmap
yosys select -assert-none t:\$mem* t:\$dlatch* t:\$adff* t:\$aldff* t:\$sr
yosys write_rtlil $output
