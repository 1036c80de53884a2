# ============================================================================
# buffer_chains.tcl
# Removal of rebuffer chains left by setup repair
# ============================================================================

# Setup repair can string dozens of rebuffer cells along one side path and
# then give up on it, which leaves that path worse than before. Every
# rebuffer that drives a single other rebuffer is taken out, with the one
# it drives. remove_buffers strips every buffer of the design when its
# argument is empty, so it is called only with names.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      lappend chained [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set chained [lsort -unique $chained]
  puts "Rebuffer chains: [llength $chained] cells removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
