# SCAN ENABLE TREE
# Walks the buffers below the scan enable port and counts levels, buffers and loads.
proc walk_tree {net level} {
  global tree_buffers tree_sinks tree_depth tree_fanout
  set tree_depth [expr {max($tree_depth, $level)}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "*buf*" [$master getName]]} {
        incr tree_buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            walk_tree [$out getNet] [expr {$level + 1}]
          }
        }
      } else {
        incr tree_sinks
      }
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}

set tree_buffers 0
set tree_sinks 0
set tree_depth 0
set tree_fanout 0
walk_tree [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet] 1
set out [open $::env(REPORTS_DIR)/scan_enable.rpt w]
puts $out "scan enable tree: $tree_sinks loads, $tree_buffers buffers, $tree_depth levels, largest fanout $tree_fanout"
close $out
