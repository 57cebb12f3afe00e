yosys -import

set output $::env(STAGE_DIR)
set slow_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $sram_lib_dir/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
read_slang --top $::env(DESIGN) --ignore-assertions {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# GENERIC SYNTHESIS
synth -flatten -top $::env(DESIGN) -run :fine
opt -purge
synth -top $::env(DESIGN) -run fine:
chformal -remove
delete t:\$print

# Flip-flops take the names of their registers, so that timing reports and
# the equivalence check read in RTL terms.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# MAPPING
set dont_use {}
foreach cell [split [string trim [read [open $::env(SETUP_DIR)/dont_use.txt]]] "\n"] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt

set constraints [open $output/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 10.0"
close $constraints
set abc_script {}
if {$::env(ABC_SCRIPT) ne ""} {
  set abc_script [list -script $::env(ABC_SCRIPT)]
}
abc {*}$abc_script -liberty $slow_lib {*}$dont_use -constr $output/abc.constr -D $::env(CLOCK_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS AND NETLIST
tee -o $output/synth_check.txt check
tee -o $output/synth_stat.txt stat -liberty $slow_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $output/1_synth.v
