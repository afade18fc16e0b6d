yosys -import

set top $::env(TOP)
set out $::env(OUT)
set period $::env(PERIOD_PS)
set kit_lib $::env(KIT_LIB)

# LIBERTY
# Every flavour that the RTL names is read, mapping uses the first.
set map_vt [lindex $::env(VT) 0]
set map_libs [lsort [glob $kit_lib/asap7sc7p5t_*_${map_vt}VT_SS_*.lib]]
set all_libs {}
foreach vt $::env(VT) {
  lappend all_libs {*}[glob $kit_lib/asap7sc7p5t_*_${vt}VT_SS_*.lib]
}
foreach lib [lsort $all_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DONT USE
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later.
# Only the reset synchronizers keep an asynchronous reset (DFFASRHQN).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# READ
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FILES)
setattr -unset init
hierarchy -check -top $top
# slang leaves a parameter on instances of a black box, which the hardened block's views lack.
foreach module $::env(BLACKBOXES) {
  setparam -unset s t:$module
}

# COARSE
synth -top $top -flatten -run :fine
opt -purge

# FINE
# No adder extraction and no generic ABC pass: the structural mapping of the
# adders and compares is faster at the slow corner than FAx1 and HAxp5.
synth -top $top -run fine:check -noabc
chformal -remove
delete {t:$print}

# REGISTERS
splitnets
yosys rename -wire {t:$*dff*} {t:$_*DFF*}
opt_clean -purge
# ASAP7's flops have only QN, so dfflibmap puts an inverter after each, which ABC
# merges into the logic behind it where it can. Every flop stores the RTL register's
# value, as the register-by-register comparison with the RTL needs.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty [lsearch -inline $map_libs *SEQ*] {*}$dont_use_args
opt

# GATES
setundef -zero
set constraints $out.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_$map_vt"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $period
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$map_vt H -locell TIELOx1_ASAP7_75t_$map_vt L
insbuf -buf BUFx2_ASAP7_75t_$map_vt A Y

# CHECK AND WRITE
tee -o $out.check.rpt check -assert -mapped
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
tee -o $out.stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out
