# Drivers that the SPEF leaves without parasitics. An input that nothing
# reads and an output pin left open (the spare cells' outputs) have no wire;
# any other driver without parasitics means the SPEF belongs to another
# database. Gives the open drivers by kind.
proc open_drivers {parasitics} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts: $annotation"
  }
  if {$partial} {
    error "$partial drivers are partly annotated by $parasitics"
  }
  regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listed
  set listed [string trim $listed]
  if {[llength $listed] != $unannotated} {
    error "report_parasitic_annotation names [llength $listed] of $unannotated unannotated drivers"
  }
  set block [ord::get_db_block]
  set drivers {inputs {} outputs {}}
  foreach name $listed {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
        error "$name drives a load but has no parasitics in $parasitics"
      }
      dict lappend drivers inputs $name
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ([$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1)} {
      error "$name drives a load but has no parasitics in $parasitics"
    }
    dict lappend drivers outputs $name
  }
  return $drivers
}
