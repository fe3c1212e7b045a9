# UNCONNECTED SUPPLY PINS
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts "supply check: $unconnected unconnected supply pins"
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
