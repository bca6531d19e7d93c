yosys -import

set out_dir $::env(TOP_DIR)
set period $::env(CLOCK_PERIOD)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes, the macros only below the partition
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the partition is hardened on its own, so only its ports are read here, and assertions stay in simulation
read_slang --top urc_top --keep-hierarchy --ignore-assertions --blackboxed-module urc_part {*}$::env(TOP_RTL)
hierarchy -check -top urc_top

# generic synthesis, hierarchy kept, with the partition's carry trees
synth -top urc_top -noabc -booth -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
opt -purge
splitnets
yosys rename -wire t:*DFF*

# flops, then logic for the clock period in LVT, as in the partition
set seq_lvt [lsearch -inline $::env(SLOW_LIBS) *SEQ_LVT*]
dfflibmap -liberty $seq_lvt {*}$dont_use
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty {}
foreach lib [lsearch -all -inline $::env(SLOW_LIBS) *_LVT_*] {
  lappend liberty -liberty $lib
}
abc -D $period -constr $out_dir/abc.constr {*}$liberty {*}$dont_use
opt_clean -purge

# only the reset synchronizers keep an asynchronous flop
select -assert-none {t:DFFASRHQNx1_ASAP7_75t_L urc_reset_sync$*/t:DFFASRHQNx1_ASAP7_75t_L %d}
hierarchy -top urc_top

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
tee -o $out_dir/report/synth_check.txt check

set liberty {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty -liberty $lib
}
tee -o $out_dir/report/synth_stat.txt stat -top urc_top {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
