# Liberty of one corner for the views

# Read the standard cells of a corner tag (SS, TT or FF)
# The macros have only a typical view, which serves every corner.
proc views_read_liberty {tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {L R SL} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend libs $lib_dir/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$date$suffix
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} { lappend libs $lib_dir/$macro.lib }
  foreach lib $libs {
    if {![file readable $lib]} { check_abort "cannot read $lib" }
    read_liberty $lib
  }
}
