# ============================================================================
# delta_synth.tcl  Yosys mapping of the logic that the ECO adds
# ============================================================================

yosys -import

set libs $::env(ECO_LIBS)
set dont_use {}
foreach pattern $::env(ECO_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# ============================================================================
# Read and elaborate
# ============================================================================
foreach lib $libs {
  read_liberty -lib $lib
}
read_slang -top ecc_log_eco {*}$::env(ECO_SOURCES)
hierarchy -check -top ecc_log_eco

# ============================================================================
# Generic synthesis, registers named as the block's synthesis names them
# ============================================================================
synth -top ecc_log_eco -flatten
yosys rename -wire {t:$_*DFF*}
opt -purge

# ============================================================================
# Mapping
# ============================================================================
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use
opt
abc -D $::env(ECO_CLOCK_PS) {*}$lib_args {*}$dont_use
splitnets
opt_clean -purge
setundef -zero
hilomap -singleton -hicell {*}$::env(ECO_TIEHI) -locell {*}$::env(ECO_TIELO)
check -assert -mapped
tee -o $::env(ECO_OUT)/delta_stat.txt stat {*}$lib_args
write_verilog -noattr $::env(ECO_OUT)/delta.v
write_json $::env(ECO_OUT)/delta.json
