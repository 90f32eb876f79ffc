yosys -import

# LIBRARIES
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}

# ELABORATION
read_slang --top $::env(TOP) --keep-hierarchy --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# COARSE
# Hierarchy stays until mapping is done, so that every cell keeps the path of its unit.
# Register arrays are mapped to word registers before any memory pass, tables stay multiplexers
# and no two flip-flops are merged (-keepdc, because none has an initial value). Widened arrays,
# registers absorbed into ROMs and merged duplicates otherwise leave flip-flops that carry the
# name of a different RTL register, and the RTL comparison pairs registers by name.
synth -top $::env(TOP) -run :coarse
yosys proc -norom
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean
wreduce -keepdc

# Only the Gabor multipliers are Booth-encoded. In block_finish the 22x4 products then
# missed 909 ps by 500 ps, while the array's 8x6 products shrink by a sixth.
booth *gabor_array*
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
opt_clean

# FINE
# Adders map to Kogge-Stone, because the accumulators' 30-bit carries are too slow as ripple
opt -full -keepdc
techmap -map +/techmap.v -map $::env(ADDER_MAP)
opt -fast -keepdc
chformal -remove
delete t:\$print
opt -purge -keepdc

# MAPPING
# Registers take the name of the signal they hold, so that scan and timing reports can be read
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty [lindex $::env(SYNTH_LIBS) end] {*}$dont_use
opt
setundef -zero

# ABC sees every output loaded by four buffer inputs
set constraints $::env(OUT)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)

# NETLIST
# Mapped cells get public names before flattening, so that each carries the path of its unit
yosys rename -enumerate -pattern g% t:*
flatten
opt_clean -purge
check -assert -mapped
tee -o $::env(OUT)/1_synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)/1_synth.v
