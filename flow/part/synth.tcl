yosys -import

set out_dir $::env(PART_DIR)
set period $::env(CLOCK_PERIOD)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# cells as black boxes, so that checks know their pin directions
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# a sizing run reads a copy of the package with its own value
set sources $::env(PART_RTL)
if {[info exists ::env(ROTATION_MULTIPLIERS)] && $::env(ROTATION_MULTIPLIERS) ne ""} {
  set package [open [lindex $sources 0]]
  set text [read $package]
  close $package
  regsub {ROTATION_MULTIPLIERS = \d+;} $text "ROTATION_MULTIPLIERS = $::env(ROTATION_MULTIPLIERS);" text
  set copy [open $out_dir/urc_pkg.sv w]
  puts -nonewline $copy $text
  close $copy
  lset sources 0 $out_dir/urc_pkg.sv
}
read_slang --top urc_part --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top urc_part

# Unpacked arrays are mapped to flops element by element before synthesis, because memory_share
# joined elements into wider words (u_engine.flag[0][1] for flag[1]) and the RTL names were lost.
yosys proc
memory_collect
memory_map

# generic synthesis, hierarchy kept
# State registers keep their RTL encoding, since fsm recoded u_sequencer.gen_lane to five one-hot
# flops under the binary register's name and the RTL check paired the wrong bits.
synth -top urc_part -noabc -booth -nofsm -run :fine
opt -fast -full
memory_map
opt -full

# Carry chains become Kogge-Stone prefix trees, because the default ripple of the final adder
# held an 18-bit multiplier half at 900 ps where the prefix tree takes 700 ps.
techmap -map +/techmap.v -map +/choices/kogge-stone.v

# Bit-level flops are neither merged nor tied to a constant (-keepdc). Both steps rely on the undefined
# start of unreset registers, which the RTL check leaves free, so the merged RTL register had no partner.
opt -fast -keepdc
opt -purge -keepdc
splitnets
yosys rename -wire t:*DFF*

# flops, then logic for the clock period
set seq_lvt [lsearch -inline $::env(SLOW_LIBS) *SEQ_LVT*]
dfflibmap -liberty $seq_lvt {*}$dont_use
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
# Logic is mapped to LVT alone, and repair moves critical gates to SLVT later. Given all three flavours,
# abc took RVT, a third slower, for most gates, and the netlist's worst path read 190 ps short against 72.
set liberty {}
foreach lib [lsearch -all -inline $::env(SLOW_LIBS) *_LVT_*] {
  lappend liberty -liberty $lib
}
abc -D $period -constr $out_dir/abc.constr {*}$liberty {*}$dont_use
opt_clean -purge

# only the reset synchronizer keeps an asynchronous flop
select -assert-none {t:DFFASRHQNx1_ASAP7_75t_L urc_reset_sync$*/t:DFFASRHQNx1_ASAP7_75t_L %d}

# modules that lost every instance, such as clock gates of unused lanes at one multiplier
hierarchy -top urc_part

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
tee -o $out_dir/report/synth_check.txt check

set liberty {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty -liberty $lib
}
tee -o $out_dir/report/synth_stat.txt stat -top urc_part {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
