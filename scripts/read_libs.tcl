# Reads the platform's Liberty views of one corner (SS, TT or FF) for every
# Vt flavour and macro that the loaded database uses, or the files that
# LIB_FILES names, and returns the list read. A command given as the second
# argument is called with each platform file and gives the file to read in
# its place. The files that LIB_FILES names are read as they are.
proc read_corner_libs {corner {substitute {}}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_message STA 1212
  suppress_message ORD 2056
  if {[info exists ::env(LIB_FILES)] && $::env(LIB_FILES) ne ""} {
    set files $::env(LIB_FILES)
  } else {
    set flavours {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend macros $name
      } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> tag]} {
        lappend flavours [dict get {L LVT SL SLVT R RVT SRAM SRAM} $tag]
      }
    }
    set files {}
    foreach flavour [lsort -unique $flavours] {
      foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend files $lib_dir/asap7sc7p5t_[format $family $flavour $corner]
      }
    }
    # the banks have a typical view only, used at every corner
    foreach macro [lsort -unique $macros] {
      lappend files $lib_dir/$macro.lib
    }
    if {$substitute ne ""} {
      set files [lmap file $files {{*}$substitute $file}]
    }
  }
  foreach file $files {
    if {![file readable $file]} {
      error "no Liberty file $file"
    }
    read_liberty $file
  }
  return $files
}
