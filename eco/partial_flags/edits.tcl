# The change as edits of the released netlist: every cell is a spare of release 1.4, every
# other pin keeps its net but for the pins that the change rewires. Written by hand from the
# patched RTL (ccr_readout, ccr_top and ccr_ahb_slave), and proved equal to it by sign-off's
# equivalence check against the patched RTL synthesized whole.

# FREE LOADS
# A net with fewer pins than the library's fanout limit takes a new load. Candidates are
# the nets on pin of flops whose names match one of the scope's patterns and none of the
# excluded ones, and the nearest to the flop wins.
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

proc free_net {flop pin scope {outside_scope {}}} {
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  dict for {name inst} $::instances {
    if {![in_scope $name $scope] || [in_scope $name $outside_scope] || [$inst findITerm $pin] eq "NULL"
        || [string match spare_* $name]} {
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
  hook $flop RESET_B [free_net $flop RESET_B {u_readout.* u_ctrl.* u_rate_est.*} {u_readout.u_fifo.*}]
  hook $flop SCE [free_net $flop SCE {*}]
}

# RELEASED SIGNALS
set dump_busy [pin_net [reg u_readout.dump_busy] Q]
set beat10 [pin_net [reg u_readout.beat\[10\]] Q]
set beat11 [pin_net [reg u_readout.beat\[11\]] Q]
set status [pin_net [reg u_readout.tag5\[2\]] Q]
foreach q {0 1 2 3} {
  set quad_outside($q) [pin_net [reg u_ctrl.quad_outside\[$q\]] Q]
  set word($q) [pin_net [reg u_readout.wr_data\[[expr {21 + $q}]\]] Q]
}

# DECODES AND COPIES IN THE RELEASE
# Named by the cell that drives them. Their function is checked by sign-off's equivalence.
proc driven_by {name pin} {
  return [pin_net [inst $name] $pin]
}
set beat11_n [driven_by _16203_ Y]     ;# ~beat[11]
set beat_9_10_none [driven_by _16206_ Y] ;# ~(beat[10] | beat[9])
set beat_9_10_both [driven_by _16247_ X] ;# beat[10] & beat[9]
set run_n(0) [driven_by rebuffer7334 Y]  ;# ~quad_run[0], west copy
set run(1) [driven_by rebuffer7425 Y]    ;# quad_run[1]
set run(2) [driven_by _14882_ Y]         ;# quad_run[2]
set run_n(3) [driven_by _16252_ Y]       ;# ~quad_run[3]
set quad_outside_n(3) [driven_by _13425_ Y] ;# ~quad_outside[3]

# CLOCKS
# Each flag cluster's inv_4 is a new leaf on the parent net next to it, which has room.
foreach cluster {c17 c19 c20} parent {clknet_5_11__f_clk_south_tap clknet_5_23__f_clk_south_tap
                                      clknet_5_25__f_clk_south_tap} {
  set parent_net [$block findNet $parent]
  if {$parent_net eq "NULL" || [llength [$parent_net getITerms]] > $fanout_limit} {
    error "eco: parent $parent has no room"
  }
  hook [inst spare_${cluster}_clock] A $parent_net
  set leaf($cluster) [net eco_clock_$cluster]
  $leaf($cluster) setSigType CLOCK
  hook [inst spare_${cluster}_clock] Y $leaf($cluster)
}

proc gate {cell pins} {
  foreach {pin net} $pins {
    hook [inst $cell] $pin $net
  }
}

set partial_net(0) [net u_readout.partial\[0\]]
set partial_net(1) [net u_readout.partial\[1\]]
set partial_net(2) [net u_readout.partial\[2\]]
set partial_net(3) [net u_readout.partial\[3\]]
set select [net u_readout.status_sel]

# REPEATERS
# Quadrant 0's flag is at c17, beside quad_outside[0] and the west copy of ~quad_run[0]. The
# other flags are at c19 and c20, beside the run decodes of ccr_ctrl and 200 to 500 um east of
# quad_outside[1] and [2] and of dump_busy. Every hop beyond about 250 um has a repeater.
set quad_outside_far(1) [net eco_quad_outside_far\[1\]]
gate spare_c17_buf [list A $quad_outside(1) X $quad_outside_far(1)]
set quad_outside_n(1) [net eco_quad_outside_n\[1\]]
gate spare_c19_inv1 [list A $quad_outside_far(1) Y $quad_outside_n(1)]
set quad_outside_n(2) [net eco_quad_outside_n\[2\]]
gate spare_c19_inv0 [list A $quad_outside(2) Y $quad_outside_n(2)]
set dump_busy_far [net eco_dump_busy]
gate spare_c18_buf [list A $dump_busy X $dump_busy_far]
set dump_busy_n [net eco_dump_busy_n]
gate spare_c18_inv1 [list A $dump_busy_far Y $dump_busy_n]

# SLOT OPENED
# Decoded at c20, the only cluster that beat[11:9] reach. Quadrant 2's flag is beside the
# decode and takes it as is, quadrants 1 and 3 get it inverted across to c19.
set dump_busy_n_c20 [net eco_dump_busy_n_c20]
gate spare_c20_nand1 [list A $dump_busy_far B $dump_busy_far Y $dump_busy_n_c20]
set opened(1) [net eco_slot_opened\[1\]]
gate spare_c20_a21oi [list A1 $beat11_n A2 $beat_9_10_none B1 $dump_busy_n_c20 Y $opened(1)]
set open_n(1) [net eco_slot_open_n\[1\]]
gate spare_c20_inv1 [list A $opened(1) Y $open_n(1)]

set open_n(2) [net eco_slot_open_n\[2\]]
gate spare_c20_o21ai [list A1 $beat11 A2 $beat10 B1 $dump_busy_far Y $open_n(2)]

set beat_low(3) [net eco_beat_below\[3\]]
gate spare_c20_nor1 [list A $beat11 B $beat_9_10_both Y $beat_low(3)]
set opened(3) [net eco_slot_opened\[3\]]
gate spare_c20_nor0 [list A $dump_busy_n_c20 B $beat_low(3) Y $opened(3)]
set open_n(3) [net eco_slot_open_n\[3\]]
gate spare_c20_inv0 [list A $opened(3) Y $open_n(3)]

# PARTIAL FLAGS
# next = opened ? partial : quad_outside | ~quad_run, in whichever gates the cluster has left.
# Quadrant 3 uses a21oi(open_n, inside, nor(open_n, partial)), which is the same function,
# and rebuilds quad_outside[3] from its complement, since the register's net has five loads.
set inside(0) [net eco_inside\[0\]]
gate spare_c17_nor0 [list A $quad_outside(0) B $run_n(0) Y $inside(0)]
set outside(0) [net eco_outside\[0\]]
gate spare_c17_inv0 [list A $inside(0) Y $outside(0)]
set next(0) [net eco_partial_next\[0\]]
gate spare_c17_mux [list S $dump_busy_n A0 $partial_net(0) A1 $outside(0) X $next(0)]

set outside(1) [net eco_outside\[1\]]
gate spare_c19_nand0 [list A $quad_outside_n(1) B $run(1) Y $outside(1)]
set next(1) [net eco_partial_next\[1\]]
gate spare_c19_mux [list S $open_n(1) A0 $partial_net(1) A1 $outside(1) X $next(1)]

set outside(2) [net eco_outside\[2\]]
gate spare_c20_nand0 [list A $quad_outside_n(2) B $run(2) Y $outside(2)]
set next(2) [net eco_partial_next\[2\]]
gate spare_c20_mux [list S $open_n(2) A0 $partial_net(2) A1 $outside(2) X $next(2)]

set quad_outside_c19(3) [net eco_quad_outside_c19\[3\]]
gate spare_c19_o21ai [list A1 $quad_outside_n(3) B1 $quad_outside_n(3) Y $quad_outside_c19(3)]
set inside(3) [net eco_inside\[3\]]
gate spare_c19_nor1 [list A $quad_outside_c19(3) B $run_n(3) Y $inside(3)]
set hold_term(3) [net eco_partial_hold\[3\]]
gate spare_c19_nor0 [list A $open_n(3) B $partial_net(3) Y $hold_term(3)]
set next(3) [net eco_partial_next\[3\]]
gate spare_c19_a21oi [list A1 $open_n(3) A2 $inside(3) B1 $hold_term(3) Y $next(3)]

# One flop a cluster, so that every cluster keeps a spare flop and the registers around it
# keep their reach. Quadrant 1's flag sits at c18 and quadrant 2's at c21, each clocked by the
# new leaf of the cluster whose mux feeds it.
array set flag {0 spare_c17_flop0 1 spare_c18_flop0 2 spare_c21_flop0 3 spare_c19_flop1}
array set flag_clock {0 c17 1 c19 2 c20 3 c19}
foreach q {0 1 2 3} {
  set flop [inst $flag($q)]
  hook $flop Q $partial_net($q)
  flop_pins $flop $next($q) $leaf($flag_clock($q))
}

# STATUS WORD SELECT
set select_flop [inst spare_c20_flop1]
hook $select_flop Q $select
flop_pins $select_flop $status $leaf(c20)
set select_n [net eco_status_sel_n]
gate spare_c21_inv1 [list A $select Y $select_n]
set select_c22 [net eco_status_sel]
gate spare_c22_inv0 [list A $select_n Y $select_c22]

# FLAGS TO THE FIFO
# A spare flop's Q reaches about 250 um, so each flag leaves its cluster through a repeater
# beside it. spare_c21_buf/X has no pin access, so quadrant 1's flag crosses c21 and c22
# through a pair of inv_4 instead. A net from spare_c18_inv0 towards c17 takes a Via4 up to
# Metal5, which the ECO may not change, so c18's nor2 stands in for that inverter.
set near_n(0) [net eco_partial_c17_n\[0\]]
gate spare_c17_inv1 [list A $partial_net(0) Y $near_n(0)]
set near(0) [net eco_partial_c18\[0\]]
gate spare_c18_nor0 [list A $near_n(0) B $near_n(0) Y $near(0)]
set far_n(0) [net eco_partial_n\[0\]]
gate spare_c18_clock [list A $near(0) Y $far_n(0)]
set far(0) [net eco_partial\[0\]]
gate spare_c21_nand0 [list A $far_n(0) B $far_n(0) Y $far(0)]
set mid(1) [net eco_partial_c21\[1\]]
gate spare_c19_buf [list A $partial_net(1) X $mid(1)]
set far_n(1) [net eco_partial_n\[1\]]
gate spare_c21_clock [list A $mid(1) Y $far_n(1)]
set far(1) [net eco_partial\[1\]]
gate spare_c22_clock [list A $far_n(1) Y $far(1)]
set mid(2) [net eco_partial_n\[2\]]
gate spare_c21_inv0 [list A $partial_net(2) Y $mid(2)]
set far(2) [net eco_partial\[2\]]
gate spare_c22_inv1 [list A $mid(2) Y $far(2)]
set far(3) [net eco_partial\[3\]]
gate spare_c20_buf [list A $partial_net(3) X $far(3)]

# STATUS-WORD MUXES
# Each bit's mux goes in front of its wr_data hold chain, but for bit 23, whose chain starts
# with a buffer 70 um from the spares and takes the mux after it. The paths from status_sel
# and the flags must pass every delay gate of the chain: with bit 24's mux after the chain's
# first two cells, A_DIN[24] had -0.02 ns of hold at the fast corner. Bits 22 and 23 are nor2
# and nand2 muxes from c22's gates, c22 having one mux2 only.
proc chain_load {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne $skip} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "eco: [$net getName] has [llength $loads] loads besides the chain"
  }
  return [lindex $loads 0]
}
proc splice {net fifo} {
  set load [chain_load $net SCD]
  hook [$load getInst] [[$load getMTerm] getName] $fifo
}

set fifo(0) [net eco_fifo_data\[21\]]
splice $word(0) $fifo(0)
gate spare_c21_mux [list S $select_c22 A0 $word(0) A1 $far(0) X $fifo(0)]

set fifo(1) [net eco_fifo_data\[22\]]
splice $word(1) $fifo(1)
set word_half(1) [net eco_word_nor\[22\]]
gate spare_c22_nor0 [list A $word(1) B $select_c22 Y $word_half(1)]
set flag_half(1) [net eco_flag_nor\[22\]]
gate spare_c22_nor1 [list A $far(1) B $select_n Y $flag_half(1)]
gate spare_c22_a21oi [list A1 $word_half(1) A2 $word_half(1) B1 $flag_half(1) Y $fifo(1)]

set chain(2) [pin_net [inst rebuffer6330] X]
if {[[chain_load $word(2) SCD] getInst] ne [inst rebuffer6330]} {
  error "eco: the hold chain of wr_data\[23\] is not the released one"
}
set fifo(2) [net eco_fifo_data\[23\]]
splice $chain(2) $fifo(2)
set word_half(2) [net eco_word_nand\[23\]]
gate spare_c22_nand0 [list A $chain(2) B $select_n Y $word_half(2)]
set flag_half(2) [net eco_flag_nand\[23\]]
gate spare_c22_nand1 [list A $far(2) B $select_c22 Y $flag_half(2)]
gate spare_c22_o21ai [list A1 $word_half(2) B1 $flag_half(2) Y $fifo(2)]

set fifo(3) [net eco_fifo_data\[24\]]
splice $word(3) $fifo(3)
gate spare_c22_mux [list S $select_c22 A0 $word(3) A1 $far(3) X $fifo(3)]

# SCAN CHAIN
# The FIFO's registers next to c20 are on the read clock's chain and reset, so c20's flops
# join the chain of the wr_data registers beside them and take no reset net of u_fifo.
scan_insert [list [inst spare_c17_flop0]] {u_ctrl.*}
scan_insert [list [inst spare_c18_flop0]] {u_ctrl.*}
scan_insert [list [inst spare_c19_flop1]] {u_ctrl.*}
scan_insert [list [inst spare_c20_flop1] [inst spare_c21_flop0]] {u_readout.wr_data*}

# ID (hclk)
# The decode of read address 0 is _01132_, whose copy net7887 serves the read mux further
# west. Bit 0 of the read data is cleared in front of its buffer to hrdata[0], and bit 1 is
# set at the other input of the OR that feeds hrdata[1], whose gate is beside c16.
set id [driven_by _09377_ Y]
set bit0_buffer [[[reg u_ahb.hrdata\[0\]] findITerm D] getNet]
set bit0_buffer [lindex [lmap iterm [$bit0_buffer getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
set bit1_or [[reg u_ahb.hrdata\[1\]] findITerm D]
set bit1_or [lindex [lmap iterm [[$bit1_or getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
if {[[$bit0_buffer getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}
    || [[$bit1_or getMaster] getName] ne "sg13g2_or2_1"} {
  error "eco: the read data's last gates are not the released ones"
}

set bit0 [pin_net $bit0_buffer A]
set bit0_new [net eco_id_bit0]
gate spare_c16_mux [list S $id A0 $bit0 X $bit0_new]
hook $bit0_buffer A $bit0_new

set bit1 [pin_net $bit1_or A]
set bit1_n [net eco_id_bit1_n]
gate spare_c16_nor0 [list A $bit1 B $id Y $bit1_n]
set bit1_new [net eco_id_bit1]
gate spare_c16_inv0 [list A $bit1_n Y $bit1_new]
hook $bit1_or A $bit1_new
