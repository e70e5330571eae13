# Liberty views of one corner

# Read the standard cells of every flavor and the RAM. The RAM has one view,
# which stands for every corner. SIMPLE RVT FF also ships a later release,
# and only the 2021 one is read so that the three corners match.
proc read_corner_liberty {corner} {
  set tag [string toupper $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  suppress_message STA 1212
  set files {}
  foreach group {AO INVBUF OA SIMPLE} {
    foreach flavor {RVT LVT SLVT} {
      lappend files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib.gz]
    }
  }
  foreach flavor {RVT LVT SLVT} {
    lappend files {*}[glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib]
  }
  set files [lsearch -all -inline -not $files *_250407.lib.gz]
  if {[llength $files] != 15} {
    puts "FAIL: found [llength $files] of 15 Liberty files for corner $corner"
    exit 1
  }
  foreach file $files {
    read_liberty $file
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
}
