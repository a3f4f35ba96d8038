# Synthesis of one level
yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set clock_ps $::env(CLOCK_PS)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]

# Load the slow corner's library lists
set grade_lists_only 1
source $::env(GRADE_DIR)/ss.tcl

# Unpack the libraries for ABC
file mkdir $out_dir/lib
set lvt_libs {}
set all_libs {}
foreach path [concat $grade_liberty $grade_macro_liberty] {
  set plain $out_dir/lib/[file rootname [file tail $path]]
  if {[file extension $path] ne ".gz"} {
    set plain $out_dir/lib/[file tail $path]
  }
  if {[file extension $path] eq ".gz"} {
    exec gzip -dc $path > $plain
  } else {
    file copy -force $path $plain
  }
  lappend all_libs $plain
  if {[string match *_LVT_* $plain]} {
    lappend lvt_libs $plain
  }
}
set seq_lib [lsearch -inline -glob $lvt_libs *SEQ_LVT*]

# Keep out tiny drives, SLVT and plain scan flops; DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes
foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list --top $design --ignore-assertions -D SYNTHESIS]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map without the adder cells; ABC maps for delay at the end
# Synth's coarse steps run one by one here so that memories keep their width: a widened array (the
# scoreboard's 256 x 4 tags became two 512-bit words) names its flops after the wrong RTL bits.
synth -top $design -flatten -noabc -run :coarse
yosys proc

# Keep the slice port registers apart
# The four slices' port registers hold equal values, and merged they left one register driving all four
# slices across the die, against the floorplan's registers beside each slice's pins.
setattr -set keep 1 {c:$driver$g_port*} {t:$*dff*} %i

check
flatten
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
synth -top $design -flatten -noabc -run fine:
opt -purge

# Keep register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# Map flops to LVT
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay against the clock, LVT first
setundef -zero
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_ps {*}$liberty_args {*}$dont_use_args -constr $constr
splitnets
opt_clean -purge

# Drop parameters from black-box instances, which the timer's reader refuses
foreach module $blackboxes {
  foreach parameter $::env(BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Report and write
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty [lsearch -inline -glob $all_libs *fakeram_256x64*] \
  -liberty [lsearch -inline -glob $all_libs *fakeram7_256x32*] -liberty [lsearch -inline -glob $all_libs *fakeram_256x128*] \
  -liberty [lsearch -inline -glob $all_libs *fakeram7_64x28*]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp
file rename -force $out_dir/synth.v.tmp $out_dir/synth.v
