# The change as edits of the released netlist: every cell is a spare of release 1.4, every
# other pin keeps its net but for the pins that the change rewires. Written by hand from the
# patched RTL (ccr_readout, ccr_ctrl and ccr_ahb_slave), and proved equal to it by sign-off's
# equivalence check against the patched RTL synthesized whole.

# FREE LOADS
# A net with fewer pins than the library's fanout limit takes a new load. Candidates are
# the nets on pin of flops whose names match one of the scope's patterns, and the nearest
# to the flop wins.
set fanout_limit 8
set extra_loads [dict create]

proc in_scope {name scope} {
  foreach pattern $scope {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc free_net {flop pin scope} {
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  dict for {name inst} $::instances {
    if {![in_scope $name $scope] || [$inst findITerm $pin] eq "NULL" || [string match spare_* $name]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[dict exists $::extra_loads [$net getName]]} {
      incr loads [dict get $::extra_loads [$net getName]]
    }
    if {$loads >= $::fanout_limit} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net with room near [$flop getName]"
  }
  dict incr ::extra_loads [$best getName]
  puts "eco: [$flop getName]/$pin on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um"
  return $best
}

# SCAN
# The new flops go into a clk_core chain as one run, just ahead of the nearest chain flop in
# scope whose scan input comes from another chain flop on a net that lies within the ECO's
# layers, since that net loses the pin and is routed again.
proc scan_insert {flops scope} {
  lassign [[lindex $flops 0] getLocation] flop_x flop_y
  set best ""
  dict for {name inst} $::instances {
    if {![string match $scope $name] || [$inst findITerm SCD] eq "NULL" || [string match spare_* $name]
        || [string match $::env(SYNC_FIRST_STAGE) $name]} {
      continue
    }
    set scan_in [[$inst findITerm SCD] getNet]
    set driver ""
    foreach iterm [$scan_in getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm SCD] eq "NULL" || ![string match $scope [string map {\\ {}} [$driver getName]]]
        || [string match $::env(SYNC_FIRST_STAGE) [$driver getName]]} {
      continue
    }
    if {[llength [lmap level [wire_layers $scan_in] {expr {$level > $::top_level ? $level : [continue]}}]] > 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chain flop in $scope for [[lindex $flops 0] getName]"
  }
  set scan_in [pin_net $best SCD]
  foreach flop $flops {
    hook $flop SCD $scan_in
    set scan_in [pin_net $flop Q]
  }
  hook $best SCD $scan_in
  puts "eco: chain ... -> [join [lmap flop $flops {$flop getName}] { -> }] -> [$best getName]"
}

proc flop_pins {flop d clock} {
  hook $flop D $d
  hook $flop CLK $clock
  hook $flop RESET_B [free_net $flop RESET_B {u_readout.* u_ctrl.* u_rate_est.*}]
  hook $flop SCE [free_net $flop SCE {*}]
}

# RELEASED SIGNALS
set dump_busy [pin_net [reg u_readout.dump_busy] Q]
set beat9 [pin_net [reg u_readout.beat\[9\]] Q]
set beat10 [pin_net [reg u_readout.beat\[10\]] Q]
set beat11 [pin_net [reg u_readout.beat\[11\]] Q]
set status [pin_net [reg u_readout.tag5\[2\]] Q]
foreach q {0 1 2 3} {
  set quad_outside($q) [pin_net [reg u_ctrl.quad_outside\[$q\]] Q]
  set run_late($q) [pin_net [reg u_ctrl.run_q\[$q\]] Q]
  set run($q) [pin_net [reg u_ctrl.run_q\[$q\]] D]
  set word($q) [pin_net [reg u_readout.wr_data\[[expr {21 + $q}]\]] Q]
}

# BRANCH TAPS
# A net that keeps its wire is joined at its driver, but for this one, whose driver the
# released wire shuts in.
dict set tap_pins {u_ctrl.run_q\[2\]} {u_ctrl.state\[2\]\[0\]$_DFF_PP0_/SCD}

# CLUSTERS
# logic and flop of each quadrant's flag, the status-word mux and the buffer that drives the
# flag to it, all in the south strip between the controller and the FIFO's data pins
array set logic {0 c17 1 c16 2 c18 3 c19}
array set flag {0 spare_c18_flop1 1 spare_c16_flop0 2 spare_c18_flop0 3 spare_c19_flop0}
array set word_mux {0 c21 1 c20 2 c22 3 c23}
array set flag_buffer {0 c18 1 c17 2 c20 3 c22}

# CLOCKS
# c16's flop takes the free load of the leaf beside it. c18 and c19 each get a new leaf:
# the cluster's inv_4 on the parent net nearest to it, which has room.
set leaf(c16) [pin_net [inst clkbuf_leaf_62_clk_south_tap] Y]
if {[llength [$leaf(c16) getITerms]] > $fanout_limit} {
  error "eco: [$leaf(c16) getName] has no free load"
}
foreach cluster {c18 c19} parent {clknet_5_18__f_clk_south_tap clknet_5_23__f_clk_south_tap} {
  set parent_net [$block findNet $parent]
  if {$parent_net eq "NULL" || [llength [$parent_net getITerms]] > $fanout_limit} {
    error "eco: parent $parent has no room"
  }
  hook [inst spare_${cluster}_clock] A $parent_net
  set leaf($cluster) [net eco_clock_$cluster]
  $leaf($cluster) setSigType CLOCK
  hook [inst spare_${cluster}_clock] Y $leaf($cluster)
}

# STATUS WORD SELECT
set select_flop [inst spare_c19_flop1]
set select [net u_readout.status_sel]
hook $select_flop Q $select
flop_pins $select_flop $status $leaf(c19)
set select_buffered [net eco_status_sel]
hook [inst spare_c19_buf] A $select
hook [inst spare_c19_buf] X $select_buffered

# SLOT OPENED
# The flag holds while the mux select is low, so each quadrant's select is the slot's
# complement, but for quadrant 0, whose slot opens with dump_busy and whose mux is turned.
set beat_low [net eco_beat_9_10_low]
hook [inst spare_c16_nor1] A $beat10
hook [inst spare_c16_nor1] B $beat9
hook [inst spare_c16_nor1] Y $beat_low
set beat_any [net eco_beat_9_10_any]
hook [inst spare_c16_inv1] A $beat_low
hook [inst spare_c16_inv1] Y $beat_any
set open_n(1) [net eco_slot_open_n\[1\]]
hook [inst spare_c16_o21ai] A1 $beat11
hook [inst spare_c16_o21ai] A2 $beat_any
hook [inst spare_c16_o21ai] B1 $dump_busy
hook [inst spare_c16_o21ai] Y $open_n(1)

set open_n(2) [net eco_slot_open_n\[2\]]
hook [inst spare_c18_o21ai] A1 $beat11
hook [inst spare_c18_o21ai] A2 $beat10
hook [inst spare_c18_o21ai] B1 $dump_busy
hook [inst spare_c18_o21ai] Y $open_n(2)

set beat_both_n [net eco_beat_9_10_both_n]
hook [inst spare_c19_nand1] A $beat10
hook [inst spare_c19_nand1] B $beat9
hook [inst spare_c19_nand1] Y $beat_both_n
set beat_both [net eco_beat_9_10_both]
hook [inst spare_c19_inv1] A $beat_both_n
hook [inst spare_c19_inv1] Y $beat_both
set open_n(3) [net eco_slot_open_n\[3\]]
hook [inst spare_c19_o21ai] A1 $beat11
hook [inst spare_c19_o21ai] A2 $beat_both
hook [inst spare_c19_o21ai] B1 $dump_busy
hook [inst spare_c19_o21ai] Y $open_n(3)

# PARTIAL FLAGS
foreach q {0 1 2 3} {
  set cluster $logic($q)
  set flop [inst $flag($q)]
  set partial [net u_readout.partial\[$q\]]
  hook $flop Q $partial

  # outside = quad_outside | ~run_late | ~run
  set both_run [net eco_run_n\[$q\]]
  hook [inst spare_${cluster}_nand0] A $run_late($q)
  hook [inst spare_${cluster}_nand0] B $run($q)
  hook [inst spare_${cluster}_nand0] Y $both_run
  set inside [net eco_inside\[$q\]]
  hook [inst spare_${cluster}_nor0] A $quad_outside($q)
  hook [inst spare_${cluster}_nor0] B $both_run
  hook [inst spare_${cluster}_nor0] Y $inside
  set outside [net eco_outside\[$q\]]
  hook [inst spare_${cluster}_inv0] A $inside
  hook [inst spare_${cluster}_inv0] Y $outside

  set next [net eco_partial_next\[$q\]]
  set mux [inst spare_${cluster}_mux]
  if {$q == 0} {
    hook $mux S $dump_busy
    hook $mux A0 $outside
    hook $mux A1 $partial
  } else {
    hook $mux S $open_n($q)
    hook $mux A0 $partial
    hook $mux A1 $outside
  }
  hook $mux X $next
  flop_pins $flop $next $leaf([lindex [split $flag($q) _] 1])

  # status-word mux in front of the hold chain of wr_data[21+q]
  set buffered [net eco_partial\[$q\]]
  hook [inst spare_$flag_buffer($q)_buf] A $partial
  hook [inst spare_$flag_buffer($q)_buf] X $buffered
  set head ""
  foreach iterm [$word($q) getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend head $iterm
    }
  }
  if {[llength $head] != 1} {
    error "eco: wr_data\[[expr {21 + $q}]\] has [llength $head] loads besides the chain"
  }
  set fifo [net eco_fifo_data\[[expr {21 + $q}]\]]
  set word_mux_cell [inst spare_$word_mux($q)_mux]
  hook $word_mux_cell S $select_buffered
  hook $word_mux_cell A0 $word($q)
  hook $word_mux_cell A1 $buffered
  hook $word_mux_cell X $fifo
  hook [$head getInst] [[$head getMTerm] getName] $fifo
}

# SCAN CHAIN
scan_insert [list [inst spare_c16_flop0]] {u_readout.*}
scan_insert [list [inst spare_c18_flop1] [inst spare_c18_flop0]] {u_readout.*}
scan_insert [list [inst spare_c19_flop0] [inst spare_c19_flop1]] {u_readout.*}

# ID (hclk)
# The decode of read address 0 is net7887, and net7886 its complement, as a functional
# search of the released netlist found them (scripts/find_decode_net.py). Bit 0 of the
# read data loses the ID term in front of its buffer to hrdata[0], and bit 1 gains it at
# the OR that feeds hrdata[1].
set id [$block findNet net7887]
set id_n [$block findNet net7886]
set bit0_buffer [[[reg u_ahb.hrdata\[0\]] findITerm D] getNet]
set bit0_buffer [lindex [lmap iterm [$bit0_buffer getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
set bit1_or [[reg u_ahb.hrdata\[1\]] findITerm D]
set bit1_or [lindex [lmap iterm [[$bit1_or getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
if {[[$bit0_buffer getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}
    || [[$bit1_or getMaster] getName] ne "sg13g2_or2_1"} {
  error "eco: the read data's last gates are not the released ones"
}

set bit0 [pin_net $bit0_buffer A]
set bit0_n [net eco_id_bit0_n]
hook [inst spare_c15_nand0] A $bit0
hook [inst spare_c15_nand0] B $id_n
hook [inst spare_c15_nand0] Y $bit0_n
set bit0_new [net eco_id_bit0]
hook [inst spare_c15_inv0] A $bit0_n
hook [inst spare_c15_inv0] Y $bit0_new
hook $bit0_buffer A $bit0_new

set bit1 [pin_net $bit1_or B]
set bit1_n [net eco_id_bit1_n]
hook [inst spare_c15_nor0] A $bit1
hook [inst spare_c15_nor0] B $id
hook [inst spare_c15_nor0] Y $bit1_n
set bit1_new [net eco_id_bit1]
hook [inst spare_c15_inv1] A $bit1_n
hook [inst spare_c15_inv1] Y $bit1_new
hook $bit1_or B $bit1_new
