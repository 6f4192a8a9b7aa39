yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
# Flops, ties and buffers are LVT. The mapper may also take SLVT cells where they are faster.
set cell_libs {}
foreach vt {LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_2048x39 fakeram_256x128} {
  lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 is the only flop with a true Q and has no scan twin, so it is barred and every
# register maps to DFFHQNx1, which the scan stage swaps for SDFHx1.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set slang_args [list --keep-hierarchy --no-implicit-memories --ignore-assertions --top cangas_cm]
if {[info exists ::env(MIXER_INPUTS)] && $::env(MIXER_INPUTS) ne ""} {
  lappend slang_args -G MIXER_INPUTS=$::env(MIXER_INPUTS)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top cangas_cm

# COARSE SYNTHESIS, HIERARCHICAL
# Registers that the RTL duplicates for fanout carry keep on their wires, which alone does not
# stop opt_merge. The keep goes on the driving flops while the module boundaries still exist.
yosys proc
setattr -set keep 1 a:keep %ci1 t:\$*dff* %i

# Both synchronizer stages are kept, and so are their output wires, which makes the flops take
# their names from the synchronizer rather than from the reset net of the top. The scan stage
# finds them by that name.
setattr -set keep 1 cm_reset_sync*/t:\$*dff*
setattr -set keep 1 cm_reset_sync*/t:\$*dff* %co1 w:* %i
synth -top cangas_cm -run :fine

# FLATTEN
scratchpad -set flatten.separator .
flatten
opt_clean -purge

# FINE SYNTHESIS
# No adder map and no early ABC pass, so the carries go through the Kogge-Stone map and the
# delay-driven mapping below. FAx1 and HAxp5 chains make a 16 x 12 multiply about 30% slower
# at the slow corner.
synth -top cangas_cm -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# REGISTERS
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# MAPPING
setundef -zero
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1250 -constr $constraints \
  {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check
set statistics [tee -q -o $report_dir/synth_stat.txt -s result.string stat {*}$liberty_args]
check -assert -mapped

# Cell count and area without the macros, with the SLVT share and the flops that scan will swap.
set cells 0
set area 0.0
set slvt 0
set flops 0
foreach line [split $statistics "\n"] {
  if {![regexp {^\s*(\d+)\s+([0-9.eE+]+)\s+(\S+_ASAP7_75t_(L|SL))\s*$} $line -> count cell_area cell flavor]} {
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {$flavor eq "SL"} {
    incr slvt $count
  }
  if {[string match DFFHQNx1_* $cell]} {
    incr flops $count
  }
}
if {$cells == 0} {
  error "no cell counts in the statistics"
}
set channel [open $report_dir/synth_summary.txt w]
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $area]
puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $channel "plain_flops $flops"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
