# SRAMS
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {zone[^0-9]*([0-3])} $name -> zone]} {
    error "no zone number in SRAM instance $name"
  }
  lassign $sram_slot($zone) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "SRAM of zone $zone: $name at $x $y $orient"
  incr placed
}
if {$placed != 4} {
  error "placed $placed SRAMs, expected 4"
}

# KEEP-OUTS
foreach box $keepouts {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
