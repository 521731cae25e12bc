# Scan chains ordered by clock leaf once the tree is built
# Expects scan_last, patterns of flops that stay at the end of their chain.
#
# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaves, up to 100 ps apart,
# and the shift path between them needs hold buffers (3,029 of 4,433 in the
# slice). Each chain keeps its flops, its first and last flop and its tail of
# early-branch flops. The flops between are regrouped by leaf net, the leaves
# in the order in which the chain first reaches them and the flops of a leaf
# in chain order, so the shift path changes leaf once a leaf.
set block [ord::get_db_block]

proc scan_flop_on {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc restitch_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set restitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue

  # The chain as stitched, from behind the port's input buffer
  set head [$bterm getNet]
  while {$head ne "NULL" && [scan_flop_on $head] eq ""} {
    set buffer ""
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} break
    set head [[$buffer findITerm Y] getNet]
  }
  set chain {}
  set net $head
  while {[set flop [scan_flop_on $net]] ne ""} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] < 3} continue

  # Fixed ends
  set tail {}
  while {[llength $chain] > 2 &&
         [restitch_matches [string map [list \\ ""] [[lindex $chain end] getName]] $scan_last]} {
    set tail [linsert $tail 0 [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set body [lrange $chain 1 end-1]

  # Leaves in order of first visit
  set leaves {}
  foreach flop $body {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $flop
  }
  set order [list $first]
  dict for {leaf flops} $leaves {
    lappend order {*}$flops
  }
  lappend order $last {*}$tail

  # A reset synchronizer's first stage stays just ahead of its second, as the
  # stitch placed it
  foreach flop $order {
    set name [$flop getName]
    if {![string match {u_*_reset.stage\[0\]_reg} [string map [list \\ ""] $name]]} continue
    set second [$block findInst [string map [list {stage\[0\]} {stage\[1\]}] $name]]
    if {$flop eq [lindex $order end]} {
      error "scan restitch: chain $index ends on $name"
    }
    if {[lsearch -exact $order $second] < 0} {
      error "scan restitch: the second stage of $name is not in its chain"
    }
    set order [lsearch -all -inline -not -exact $order $flop]
    set order [linsert $order [lsearch -exact $order $second] $flop]
  }

  # Rewire every shift input
  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # Shift nets left with no load go
  foreach flop $order {
    set net [[$flop findITerm QN] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      [$flop findITerm QN] disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "scan chain $index: [llength $order] flops on [dict size $leaves] leaves"
  incr restitched
}
if {$restitched == 0} {
  error "no scan chain of scan flops found to order"
}
