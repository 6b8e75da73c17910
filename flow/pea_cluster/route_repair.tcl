# Memory clock buffers apart on the routed cluster
#
# A memory's clock buffer stands beside the tree buffer whose feed it
# shares, and a PE's three of them there drew the cluster's worst static
# drop (1.13% on VDD). Spread in the clock tree stage instead, they changed
# the routes so much that detailed routing no longer closed on three tries,
# so they move here, on rows of their own above and below in turn, and only
# their nets are routed again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_memory* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [[$iterm getNet] getName] $inst
    }
  }
}

global_route -start_incremental

set moved {}
set touched {}
dict for {feed buffers} $groups {
  if {[llength $buffers] < 2} {
    continue
  }
  set count 0
  foreach inst $buffers {
    incr count
    set step [expr {round(($count + 1) / 2 * $memory_clock_spread * $dbu)}]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$count % 2 ? $y + $step : $y - $step}]
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend touched [$iterm getNet]
      }
    }
  }
}

# Legalize the moved buffers alone
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc_repair.rpt -verbose 1
puts "route_repair: [llength $moved] memory clock buffers moved, [llength [lsort -unique $touched]] nets routed again, [detailed_route_num_drvs] violations"
