# ----------------------------------------------------------------------------
# kit_liberty.tcl  ASAP7 standard cell Liberty by flavour and corner
# ----------------------------------------------------------------------------

# Paths in read order, the four NLDM groups and then SEQ for each flavour.
# SEQ comes from seq_dir where one is given, else from the kit.
proc kit_liberty {flavours corner {seq_dir ""}} {
  set nldm [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
    platforms asap7 lib NLDM]
  if {$seq_dir eq ""} {
    set seq_dir $nldm
  }

  # Names the kit has
  if {$corner ni {SS TT FF}} {
    error "kit_liberty: no ASAP7 Liberty at corner '$corner', only SS, TT and FF"
  }
  if {![llength $flavours]} {
    error "kit_liberty: no threshold flavour given"
  }
  foreach flavour $flavours {
    if {$flavour ni {RVT LVT SLVT}} {
      error "kit_liberty: no ASAP7 Liberty for flavour '$flavour', only RVT, LVT and SLVT"
    }
  }

  set paths {}
  foreach flavour $flavours {
    foreach pattern {
      asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
      asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
      asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
      asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
    } {
      lappend paths [file join $nldm [format $pattern $flavour $corner]]
    }
    lappend paths [file join $seq_dir asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  }
  return $paths
}
