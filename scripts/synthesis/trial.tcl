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
set trial $::env(TRIAL)

# ELABORATION
read_slang --top $::env(TOP) --keep-hierarchy --compat=vcs -G KERNEL_W=$::env(KERNEL_W) --ignore-assertions \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# COARSE AND FINE
# The Booth pass belongs to the coarse stage. Given to the fine stage alone, -booth does nothing,
# so the plain and area trials have no Booth products.
switch $trial {
  plain - area {
    synth -top $::env(TOP) -run :fine
    synth -top $::env(TOP) -run fine: -noabc
  }
  booth {
    synth -top $::env(TOP) -booth -run :fine
    synth -top $::env(TOP) -run fine: -noabc
  }
  booth_ks {
    synth -top $::env(TOP) -booth -run :fine
    synth -top $::env(TOP) -run fine: -noabc -extra-map $::env(ADDER_MAP)
  }
  array_ks {
    synth -top $::env(TOP) -run :coarse
    yosys proc
    opt_expr
    wreduce
    booth *gabor_array*
    synth -top $::env(TOP) -run coarse:fine
    synth -top $::env(TOP) -run fine: -noabc -extra-map $::env(ADDER_MAP)
  }
  default {
    error "trial: unknown mapping $trial"
  }
}
chformal -remove
delete t:\$print
opt -purge

# MAPPING
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty [lindex $::env(SYNTH_LIBS) end] {*}$dont_use
opt
setundef -zero

set constraints $::env(OUT)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
if {$trial eq "area"} {
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty {*}$dont_use \
    -constr $constraints -D $::env(CLOCK_PERIOD_PS)
} else {
  abc {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)

# NETLIST
yosys rename -enumerate -pattern g% t:*
flatten
opt_clean -purge
check -assert -mapped
tee -o $::env(OUT)/1_synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)/1_synth.v
