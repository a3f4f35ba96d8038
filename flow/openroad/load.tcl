# Libraries and technology

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the libraries of each corner, the slow one unless a stage names others
if {![info exists corners]} {
  set corners ss
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set grade_lists_only 1
  source $::env(GRADE_DIR)/$corner.tcl
  unset grade_lists_only
  foreach lib [concat $grade_liberty $grade_macro_liberty] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Read the technology and the cell views, unless a database brings them
if {![info exists database]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
  }
} else {
  read_db $database
}
