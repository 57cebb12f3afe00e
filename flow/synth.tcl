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
# The coarse steps of synth are spelled out to keep memories at their RTL
# width. A widened register array names its flip-flops by groups of four
# elements, and the RTL check then pairs them with the wrong elements.
synth -flatten -top $::env(DESIGN) -run begin:coarse
yosys proc
check
flatten

# Registers without reset start at 0 during generic synthesis, as they do in
# the RTL check. Left undefined, a bit that is only ever loaded with 1 is tied
# to 1, and the check finds no partner for its RTL register.
setundef -zero -init t:\$dff

opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

# Net names are settled without the start values, so that flip-flops keep
# the names they had before.
setattr -unset init
opt_clean -purge
setundef -zero -init t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce
opt
synth -top $::env(DESIGN) -run fine:
setattr -unset init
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
