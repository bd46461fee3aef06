# ============================================================================
# synth.tcl   Yosys synthesis of wpq_slice to ASAP7 cells
# ============================================================================

yosys -import

set top      wpq_slice
set build    $::env(SYNTH_DIR)
set entries  $::env(ENTRIES)
set threads  $::env(SYNTH_THREADS)
set rtl      $::env(SYNTH_RTL)
set platform $::env(FLOW_HOME)/platforms/asap7
# Clock period in ps that ABC maps against: clk_core's
set period   $::env(SYNTH_PERIOD)

# ----------------------------------------------------------------------------
# Liberty at SS
# ----------------------------------------------------------------------------

# ABC reads no compressed Liberty, so the kit's files are unpacked here on
# every run.
file mkdir $build/lib
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    set name asap7sc7p5t_[format $group $vt].lib
    exec gzip -dc $platform/lib/NLDM/$name.gz > $build/lib/$name
    lappend libs($vt) $build/lib/$name
  }
  lappend libs($vt) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lvt [lindex $libs(LVT) end]
set seq_rvt $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set macros {fakeram7_64x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64}

foreach lib [concat $libs(LVT) $libs(SLVT) [list $seq_rvt]] {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

read_slang -j $threads --top $top -G ENTRIES=$entries --ignore-assertions {*}$rtl
hierarchy -check -top $top

synth -top $top -flatten -noabc

# Only the reset synchronizers may hold asynchronous-reset flops, because
# the scan swap has no twin for them.
select -assert-none t:\$_DFF_???_ t:\$_DFFE_????_ t:\$_DFFSR_* t:\$_DFFSRE_* t:\$_ALDFF* %u %u %u %u a:src=*wpq_reset_sync.sv* %d

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Registers are named after the nets they drive, so the netlist keeps the
# RTL's register names for equivalence and scan.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# DFFHQx4 has no scan twin, so every plain flop becomes DFFHQNx1 and the
# flow later swaps it for SDFHx1.
dfflibmap -liberty $seq_lvt -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFHQNx2_ASAP7_75t_L -dont_use DFFHQNx3_ASAP7_75t_L
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# No adder map and a delay-driven script. LVT comes first, and SLVT is
# offered where it shortens a path.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib [concat $libs(LVT) $libs(SLVT)] {
  lappend lib_args -liberty $lib
}

# ABC sizes against a BUFx2 driver and four BUFx2 inputs of load.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

abc -D $period -constr $build/abc.constr {*}$lib_args {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"

setundef -zero
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties, buffers and checks
# ----------------------------------------------------------------------------

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
select -assert-none t:DFFHQx4*
select -assert-count 13 t:fakeram7_* t:fakeregfile_* %u

set area_args [concat $lib_args [list -liberty $seq_rvt]]
foreach macro $macros {
  lappend area_args -liberty $platform/lib/NLDM/$macro.lib
}
tee -o $build/wpq_slice.cells.rpt stat {*}$area_args

write_verilog -noattr -noexpr -nohex -nodec $build/wpq_slice.synth.v
