# ===========================================================================
# trim_crossing.tcl   RVT twins of registers on short hold paths
# ===========================================================================
# trim.sh writes the list "names" ahead of this file. Each LVT register in
# it gets a line "crossing <instance> <RVT master>"; trim_apply.tcl checks
# the footprint when it swaps.

set db [ord::get_db]
foreach name $names {
  # The timer's names leave out the database's escapes of brackets
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 968 "trim_crossing: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential] && [string match *_ASAP7_75t_L $master]} {
    set twin "[string range $master 0 end-1]R"
    if {[$db findMaster $twin] eq "NULL"} {
      utl::error FLW 969 "trim_crossing: no master $twin"
    }
    puts "crossing\t[$inst getName]\t$twin"
  }
}
