set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# SUPPLY PINS IN THE RELEASED ORDER
# The DEF lists its pins by name, so the supply pins are read first, while the released
# database made them last, after the signal pins. The views list pins in the database's order,
# and the top's LEF must equal release 1.4's byte for byte: each supply pin is made again at the
# end of the list with the same net, type, direction, placement status and shapes.
proc eco_remake_supply_pin {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "eco: no pin $name"
  }
  set net [$bterm getNet]
  set sig [$bterm getSigType]
  set io [$bterm getIoType]
  set special [$bterm isSpecial]
  set pins {}
  set count 0
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr count
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $sig
  $bterm setIoType $io
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
  puts "eco: pin $name made again last, [llength $pins] pins, $count shapes"
}

set block [ord::get_db_block]
foreach name {VDD VSS} {
  eco_remake_supply_pin $block $name
}
write_db $::env(STAGE_OUT).odb
write_verilog $::env(STAGE_OUT).v
