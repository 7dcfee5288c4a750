# ==============================================================================
# partition_diodes.tcl
# Antenna check of the routed top without partition-pin diodes
# ==============================================================================

# Reads the routed top DIODES_DB, whose partition master carries the antenna
# areas of the partition's abstract, and runs the antenna check twice: as
# routed, then with every diode that the global route stage set beside a
# partition pin (antenna_partition_*) taken out and its wires left as they
# are. A diode counts as still needed when its net breaks the rule without
# the partition diodes. Writes DIODES_OUT. The database is not written back.
foreach name {DIODES_DB DIODES_OUT} {
  if {![info exists ::env($name)]} {
    error "partition_diodes: $name is not set"
  }
}
read_db $::env(DIODES_DB)
set block [ord::get_db_block]

# The view must declare the partition's gates, or the check sees none
set declared 0
foreach mterm [[[ord::get_db] findMaster acq_part] getMTerms] {
  if {[$mterm hasDefaultAntennaModel]} {
    incr declared
  }
}
if {$declared == 0} {
  error "partition_diodes: the acq_part master declares no antenna gate area"
}

set routed_nets [check_antennas -report_file $::env(DIODES_OUT).routed]

# Partition diodes and their nets
set diodes [dict create]
foreach inst [$block getInsts] {
  if {[string match antenna_partition_* [$inst getName]]} {
    dict set diodes [$inst getName] [[[$inst findITerm A] getNet] getName]
  }
}
if {[dict size $diodes] == 0} {
  error "partition_diodes: no antenna_partition_* diode in $::env(DIODES_DB)"
}
# Places beside partition pins and the gates behind partition outputs that
# their net holds no diode for, which check_antennas does not see
# (flow/top/partition_diodes.tcl)
source flow/top/partition_diodes.tcl
set missing_places [partition_diode_places missing]

dict for {name net} $diodes {
  odb::dbInst_destroy [$block findInst $name]
}
set bare_nets [check_antennas -report_file $::env(DIODES_OUT).bare]

# Nets that break the rule without the partition diodes, from the report
set failing {}
set file [open $::env(DIODES_OUT).bare]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*Net:?\s+(\S+)} $line -> net]} {
    lappend failing $net
  }
}
close $file
if {[llength $failing] != $bare_nets} {
  error "partition_diodes: read [llength $failing] nets from the report, the check counted $bare_nets"
}
set needed 0
dict for {name net} $diodes {
  if {$net in $failing} {
    incr needed
  }
}

set file [open $::env(DIODES_OUT) w]
puts $file "partition pins with antenna areas  $declared"
puts $file "antenna nets as routed             $routed_nets"
puts $file "partition diodes                   [dict size $diodes]"
puts $file "antenna nets without them          $bare_nets"
puts $file "partition diodes on those nets     $needed"
puts $file "partition diode places missing     [llength $missing_places]"
foreach place $missing_places {
  puts $file "  [[lindex $place 0] getName]"
}
foreach net [lsort $failing] {
  puts $file "  $net"
}
close $file
puts "partition_diodes: [dict size $diodes] diodes, $bare_nets nets break the rule without them, $needed diodes still needed, [llength $missing_places] places missing"
