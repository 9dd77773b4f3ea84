# Top rows

source $::env(FLOW_SCRIPTS)/cut_rows.tcl

# Remove the rows in the two outer channels between partitions
# Global placement spread hub cells up into them, and their nets overflowed
# global routing at the channel mouths. The middle channel keeps its rows for
# the repeaters of the fabric streams.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "corr_channel" } {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set removed 0
foreach index {0 2} {
  set channel_x0 [[[lindex $partitions $index] getBBox] xMax]
  set channel_x1 [[[lindex $partitions [expr {$index + 1}]] getBBox] xMin]
  set bottom [expr {[[[lindex $partitions $index] getBBox] yMin] - round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $bottom && [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
utl::info FLW 937 "Removed $removed rows from the outer channels between partitions"
