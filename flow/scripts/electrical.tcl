# ==============================================================================
# electrical.tcl       Slew and load repair on routed nets
# ==============================================================================

# Pins over their slew or capacitance limit, from the violator report
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unread violator line: $line"
    }
  }
  lsort -unique $pins
}

# repair_design sizes a routed net from placement estimates, which run
# straight across a macro, while the route goes round it. Such nets keep
# their slew and load misses after the repair rounds. A macro input over its
# slew limit gets a buffer beside the macro's edge at the pin. Any other
# violating net gets buffers beside its driver that take its loads, so that
# the driver sees short nets. A macro's output pin takes the place of the
# driver's origin there. Returns the number of buffers.
proc buffer_routed_violators {cell} {
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set nets {}
  set inserted 0
  foreach name [electrical_violators] {
    # A register's name keeps its brackets literal, a macro's bus pin does not
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      set pin [get_pins -quiet $name]
    }
    if {![llength $pin]} {
      error "no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue

    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      set box [$inst getBBox]
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y >= ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $halo : [$box yMin] - $halo}]
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name pin_buffer -net_name pin_buffered
      incr inserted
      continue
    }

    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    lassign [[$driver getInst] getLocation] x y
    if {[[[$driver getInst] getMaster] isBlock]} {
      set box [[$driver getInst] getBBox]
      lassign [$driver getAvgXY] found x y
      set y [expr {$y >= ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $halo : [$box yMin] - $halo}]
    }

    # Loads go in groups within the kit's fanout limit of 8, split along x
    set loads [lsort -real -index 0 [lmap pin $loads {list [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1] $pin}]]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set share  [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set pins [lmap pair [lrange $loads [expr {$group * $share}] [expr {($group + 1) * $share - 1}]] {lindex $pair 1}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name drive_buffer -net_name drive_buffered
      incr inserted
    }
  }
  return $inserted
}

# Clock pins must see a sharp edge (sign-off allows 150 ps at the typical
# corner), which the tree builder does not check after routing. The slow
# leaves found after routing had drivers with a 0.1 ns edge and lost the rest
# on the wire to sinks that legalization had put far away. A tree buffer
# driving such pins becomes the largest one, and the slow pins get a buffer
# of their own at their centre. A partition's clock pin is left out: its view
# gives it the input load of its whole port net (0.46 pF on core_clk), so no
# buffer meets the limit there, and in run top_align each routed round put
# one more in front of every pin (0.55 ns at the slow corner after three).
# Returns the number of buffers added.
proc repair_slow_clock_leaves {cell limit} {
  set master [[ord::get_db] findMaster $cell]
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "ior_lane"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    dict lappend slow [$net getName] $iterm
  }

  set added 0
  dict for {name iterms} $slow {
    set net [$::block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      $driver swapMaster $master
    }
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name leaf_buffer -net_name leaf_clock
    [[lindex $iterms 0] getNet] setSigType CLOCK
    incr added
  }
  return $added
}

# A partition's output pin drives the top's wire through its own port buffer,
# and its view times the whole wire's load there: in run top_align
# u_lane3/head_floor_valid left the partition 3.17 ns after its clock with
# 0.44 pF on the pin, and the merge's head_pop missed setup by 0.51 ns. Each
# output of a hardened block whose net runs further than min_um (half
# perimeter) and reaches no top port gets a buffer just outside the block's
# nearest edge, which then drives the wire. Returns the number added.
proc buffer_block_outputs {cell min_um} {
  set block  [ord::get_db_block]
  set halo   [ord::microns_to_dbu $::env(MACRO_HALO)]
  set limit  [ord::microns_to_dbu $min_um]
  set inserted 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getBTerms]]} continue
      set loads {}
      set xs {}
      set ys {}
      lassign [$iterm getAvgXY] found px py
      lappend xs $px
      lappend ys $py
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        lassign [[$load getInst] getLocation] lx ly
        lappend xs $lx
        lappend ys $ly
      }
      if {![llength $loads]} continue
      set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$hpwl < $limit} continue
      # Nearest edge of the block, then just outside it
      set x $px
      set y $py
      set edges [list [expr {$py - [$box yMin]}] S [expr {[$box yMax] - $py}] N \
                      [expr {$px - [$box xMin]}] W [expr {[$box xMax] - $px}] E]
      set edge [lindex [lsort -stride 2 -integer $edges] 1]
      switch $edge {
        S { set y [expr {[$box yMin] - $halo}] }
        N { set y [expr {[$box yMax] + $halo}] }
        W { set x [expr {[$box xMin] - $halo}] }
        E { set x [expr {[$box xMax] + $halo}] }
      }
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name block_out_buffer -net_name block_out_buffered
      incr inserted
    }
  }
  return $inserted
}

# Register inputs behind a net's buffers and delay cells
proc buffered_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend pins {*}[buffered_loads [[$inst findITerm X] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Each register fed from one of the given input ports with less than
# ECO_PORT_HOLD_SLACK of hold slack gets an ECO_PORT_HOLD_CELL at its D pin.
# Returns the number of delay cells.
proc delay_port_registers {ports} {
  set delayed 0
  foreach bterm [$::block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} port
    if {$port ni $ports} continue
    foreach iterm [buffered_loads [$bterm getNet]] {
      if {[[$iterm getMTerm] getName] ne "D"} continue
      set pin [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/D]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $::env(ECO_PORT_HOLD_SLACK)} continue
      set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]

      # A ready crossing's net keeps its do-not-touch mark, lifted for the edit
      set net [$iterm getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_CELL) -load_pins $pin -location $location \
        -buffer_name port_hold -net_name port_hold_net
      $net setDoNotTouch $held
      puts [format "%s: hold slack %.3f ns" [get_full_name $pin] $slack]
      incr delayed
    }
  }
  return $delayed
}

# The partition port whose tree clocks a register clock pin: the clock path
# is followed up through buffers, gates (CLK) and muxes (A0) to the net that
# a port drives.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 200 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set iterm "NULL"
    foreach name {A CLK A0} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} break
    }
  }
  return ""
}

# In shift mode every tree runs on scan_clk, and a register launched from one
# of the partition's clock ports into a register of another sees the top's
# own difference between the two pins on top of the partition's hold slack.
# Each register D pin whose worst hold path comes from a register of another
# clock port, with less than threshold of hold slack, gets a cell in front of
# it. Returns the number of cells.
proc delay_crossing_registers {threshold cell} {
  set delayed 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $threshold] {
    set end   [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_iterm [sta::sta_to_db_pin $end]
    if {$end_iterm eq "NULL" || [[$end_iterm getMTerm] getName] ne "D"} continue
    set start_iterm [sta::sta_to_db_pin $start]
    if {$start_iterm eq "NULL" || ![[[$start_iterm getInst] getMaster] isSequential]} continue
    set start_clock [[$start_iterm getInst] findITerm CLK]
    set end_clock   [[$end_iterm getInst] findITerm CLK]
    if {$start_clock eq "NULL" || $end_clock eq "NULL"} continue
    set from [clock_port $start_clock]
    set to   [clock_port $end_clock]
    if {$from eq "" || $to eq "" || $from eq $to} continue
    set name [get_full_name $end]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set slack [get_property $path slack]
    set location [lmap value [[$end_iterm getInst] getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell $cell -load_pins $end -location $location \
      -buffer_name cross_hold -net_name cross_hold_net
    puts [format "%s (%s to %s): hold slack %.3f ns" $name $from $to $slack]
    incr delayed
  }
  return $delayed
}
