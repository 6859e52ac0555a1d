# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by location before the tree existed, so neighbours in a chain often sat on
# different leaves, and in run close1 four fifths of the hold buffers were on shift paths. Each chain
# keeps its flops and its ends, but its flops are regrouped so that flops on one leaf net follow one
# another. Groups keep the chain's course, ordered by the mean of their old positions, and flops
# keep their old order inside a group.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# The chains are read from the netlist, from each scan_in port across buffers to one scan input,
# and on from that flop's QN, so that a chain file older than the netlist cannot mislead.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set names {}
  set net [[$block findBTerm $scan_in] getNet]
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      utl::error FLW 940 "Chain $index: [llength $sinks] scan loads after [llength $names] flops"
    }
    set sink [lindex $sinks 0]
    if {[$sink getName] eq $scan_out} {
      break
    }
    if {[string match *dbBTerm* $sink] || [llength $names] > 20000} {
      utl::error FLW 941 "Chain $index: reaches [$sink getName] instead of $scan_out"
    }
    lappend names [[$sink getInst] getName]
    set net [[[$sink getInst] findITerm QN] getNet]
  }
  lappend chains [list $index $scan_in $scan_out [llength $names] $names]
}

proc scan_output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

set groups_total 0
set chain_path $::env(RESULTS_DIR)/scan_chains.txt
set chain_file [open $chain_path w]
foreach chain $chains {
  lassign $chain index scan_in scan_out length names
  set flops [lmap name $names {$block findInst $name}]
  set head [[[lindex $flops 0] findITerm SI] getNet]

  set positions [dict create]
  set position 0
  foreach flop $flops {
    dict lappend positions [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }
  set groups {}
  dict for {leaf members} $positions {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend groups [list $mean [lmap member $members {lindex $member 1}]]
  }
  # The last flop stays last, so that the path to scan_out keeps its driver. That path may share a
  # buffer with functional loads, and moving the buffer's input broke the function in run close3.
  set last [lindex $flops end]
  set order {}
  foreach group [lsort -real -index 0 $groups] {
    foreach flop [lindex $group 1] {
      if {$flop ne $last} {
        lappend order $flop
      }
    }
  }
  lappend order $last
  incr groups_total [llength $groups]

  set previous $head
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [scan_output_net $flop]
  }

  puts $chain_file "chain $index $scan_in $scan_out $length"
  foreach flop $order {
    puts $chain_file "  [$flop getName]"
  }
  puts "Scan order: chain $index, $length flops on [llength $groups] clock leaves"
}
close $chain_file

# Buffers that fed only scan inputs of the old order are left without a load and removed.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
puts "Scan order: [llength $chains] chains on $groups_total leaf groups, $removed unloaded buffers removed"
