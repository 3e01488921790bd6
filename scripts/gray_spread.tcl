# ==============================================================================
# gray_spread.tcl      Gray bus delay and bit-to-bit spread, flat
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

if {$mode ne "func"} {
  fail "Gray buses are timed in func mode, not $mode"
}
set label "gray $corner"

# Synchronizers of each partition that carry a Gray count
#   bus       first stage (ior_sync)             bits  launch      capture
set buses {
  time      u_rx.u_time_sync.u_gray_sync         32    core_clk    rx_clk
  word_wr   u_elastic.u_word_wr_sync             9     rx_clk      core_clk
  word_rd   u_elastic.u_word_rd_sync             9     core_clk    rx_clk
  record_wr u_elastic.u_rec_wr_sync              6     rx_clk      core_clk
  record_rd u_elastic.u_rec_rd_sync              6     core_clk    rx_clk
}

proc clock_name {lane generic} {
  expr {$generic eq "rx_clk" ? "lane${lane}_rx_clk" : $generic}
}

# Late clock arrival at a register clock pin, in ns
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# ------------------------------------------------------------------------------
# Each bit
# ------------------------------------------------------------------------------

# Delay runs from the launching register's clock pin to the D pin of the
# first stage, as the crossing bound times it without clock latency. The
# spread adds the launch clock arrival and takes off the capture clock
# arrival, both late, so every bit is seen at the same derate.
set detail_report $report_dir/gray_bits.rpt
set detail [open $detail_report w]
puts $detail [format "%-5s %-10s %4s  %-48s %9s %9s %9s %9s" lane bus bit launch "delay ns" "launch ns" \
  "capture ns" "relative ns"]

set rows {}
set failures 0
foreach lane $lanes {
  foreach {bus sync width launch_clock capture_clock} $buses {
    set launch_clock  [clock_name $lane $launch_clock]
    set capture_clock [clock_name $lane $capture_clock]
    set stages [get_cells -quiet u_lane$lane/$sync.stage1*]
    set found {}
    foreach inst $stages {
      if {![regexp {\.stage1\[(\d+)\]} [get_full_name $inst] -> bit]} {
        fail "lane $lane $bus: unexpected first stage [get_full_name $inst]"
      }
      dict set found $bit $inst
    }
    set expected {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend expected $bit
    }
    if {[lsort -integer [dict keys $found]] ne $expected} {
      fail "lane $lane $bus: first stage holds bits [lsort -integer [dict keys $found]], not 0 to [expr {$width - 1}]"
    }

    set delays {}
    set skewed {}
    for {set bit 0} {$bit < $width} {incr bit} {
      set inst [dict get $found $bit]
      set data [$inst find_pin D]
      set clock [$inst find_pin CLK]
      if {$data eq "NULL" || $clock eq "NULL"} {
        fail "lane $lane $bus bit $bit: [get_full_name $inst] has no D or CLK pin"
      }
      set capture_clocks [lmap item [get_property $clock clocks] {get_name $item}]
      if {$capture_clocks ne [list $capture_clock]} {
        fail "lane $lane $bus bit $bit: first stage clocked by {$capture_clocks}, not $capture_clock"
      }

      # The time count must come from the top through the partition pin.
      set through {}
      if {$bus eq "time"} {
        set port [sta::find_pin "u_lane$lane/time_gray\[$bit\]"]
        if {$port eq "NULL"} {
          fail "lane $lane: partition pin time_gray\[$bit\] is missing"
        }
        set through [list -through $port]
      }
      set ends [find_timing_paths {*}$through -to $data -path_delay max -group_path_count 5 \
        -endpoint_path_count 5]
      if {![llength $ends]} {
        fail "lane $lane $bus bit $bit: no path to [get_full_name $data]"
      }
      set starts {}
      foreach path_end $ends {
        if {![$path_end is_path_delay]} {
          fail "lane $lane $bus bit $bit: the path to [get_full_name $data] has no crossing bound"
        }
        dict set starts [get_full_name [[[[$path_end path] start_path] pin] instance]] 1
      }
      set path_end [lindex $ends 0]
      set delay [expr {[$path_end data_arrival_time] * 1e9}]
      set launch_inst [[[[$path_end path] start_path] pin] instance]
      if {[dict size $starts] != 1} {
        fail "lane $lane $bus bit $bit: launched by [dict size $starts] registers ([join [dict keys $starts] {, }])"
      }
      if {$bus eq "time" && [string match u_lane* [get_full_name $launch_inst]]} {
        fail "lane $lane time bit $bit: launched inside the partition by [get_full_name $launch_inst]"
      }
      set launch_pin [$launch_inst find_pin CLK]
      if {$launch_pin eq "NULL"} {
        fail "lane $lane $bus bit $bit: launching cell [get_full_name $launch_inst] has no CLK pin"
      }
      set launch_clocks [lmap item [get_property $launch_pin clocks] {get_name $item}]
      if {$launch_clocks ne [list $launch_clock]} {
        fail "lane $lane $bus bit $bit: launched by {$launch_clocks}, not $launch_clock"
      }
      set launch_arrival  [clock_arrival $launch_pin]
      set capture_arrival [clock_arrival $clock]
      set value [expr {$launch_arrival + $delay - $capture_arrival}]
      lappend delays $delay
      lappend skewed $value
      puts $detail [format "%-5d %-10s %4d  %-48s %9.3f %9.3f %9.3f %9.3f" $lane $bus $bit \
        [get_full_name $launch_inst] $delay $launch_arrival $capture_arrival $value]
    }

    set worst  [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$skewed] - [tcl::mathfunc::min {*}$skewed]}]
    set result PASS
    if {$worst > $limit(gray_delay) || $spread > $limit(gray_spread)} {
      set result FAIL
      incr failures
    }
    lappend rows [list $lane $bus "$launch_clock to $capture_clock" $width $worst $spread $result]
  }
}
close $detail

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set lines {}
lappend lines "=== $label: delay limit $limit(gray_delay) ns, spread limit $limit(gray_spread) ns ==="
lappend lines [format "%-5s %-10s %-30s %5s %10s %10s  %s" lane bus clocks bits "worst ns" "spread ns" result]
foreach row $rows {
  lappend lines [format "%-5d %-10s %-30s %5d %10.3f %10.3f  %s" {*}$row]
}
puts [join $lines \n]
set channel [open $report_dir/gray_spread.txt w]
puts $channel [join $lines \n]
close $channel
puts "bits: $detail_report"

if {$failures} {
  fail "$label: $failures of [llength $rows] Gray buses over their limits"
}
puts "PASS $label"
