read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set failures 0
proc report {passed item detail} {
  if {!$passed} {
    incr ::failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
}

# scan flops: every SDFH except the spares, whose SE is tied low
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm SE] getNet]
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    dict set scan_flops [$inst getName] 0
  }
}

# from a net through buffers and inverters to the SI pins and ports it reaches
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count $::env(SCAN_CHAINS)
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    report 0 chain "scan_in\[$chain\] is missing or open"
    lappend traced {}
    continue
  }
  set members {}
  set net [$port getNet]
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [llength $members] flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {![dict exists $scan_flops $name]} {
      set end "$name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      set end "$name a second time"
      break
    }
    dict set scan_flops $name 1
    lappend members $name
    set net [[$object findITerm QN] getNet]
  }
  set wanted "scan_out\[$chain\]"
  report [expr {$end eq $wanted}] chain "$chain: [llength $members] flops from scan_in\[$chain\] to $end"
  lappend traced $members
}

# The base chains differ in length by at most one. A revision (SCAN_BASE_LIST,
# the chain listing of the frozen base) keeps every base flop that it does not
# sweep in its chain and order, and adds its new flops to chains, so its chains
# may differ by one plus the flops it added and swept.
set allowed 1
if {[info exists ::env(SCAN_BASE_LIST)]} {
  set base_chains [dict create]
  set file [open $::env(SCAN_BASE_LIST)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[string match "#*" $line]} continue
    lassign [split $line] chain order name
    dict lappend base_chains $chain $name
  }
  close $file
  set base_flops [dict create]
  dict for {chain members} $base_chains {
    foreach name $members {
      dict set base_flops $name $chain
    }
  }
  set added 0
  set kept 0
  set moved 0
  set disordered 0
  for {set chain 0} {$chain < [llength $traced]} {incr chain} {
    set order {}
    foreach name [lindex $traced $chain] {
      if {![dict exists $base_flops $name]} {
        incr added
      } elseif {[dict get $base_flops $name] != $chain} {
        incr moved
        puts "  $name left base chain [dict get $base_flops $name] for chain $chain"
      } else {
        incr kept
        lappend order $name
      }
    }
    set base_order [expr {[dict exists $base_chains $chain] ? [dict get $base_chains $chain] : {}}]
    set base_kept [lmap name $base_order {expr {$name in $order ? $name : [continue]}}]
    if {$base_kept ne $order} {
      incr disordered
      puts "  chain $chain: its base flops are not in their base order"
    }
  }
  set swept [expr {[dict size $base_flops] - $kept - $moved}]
  set allowed [expr {1 + $added + $swept}]
  report [expr {$moved == 0 && $disordered == 0}] revision "$kept base flops in their base chains,\
    $added added, $swept swept, $moved in another chain, $disordered chains out of base order,\
    against $::env(SCAN_BASE_LIST)"
}
set lengths [lmap members $traced {llength $members}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
report [expr {$spread <= $allowed}] lengths "$lengths, spread $spread, allowed $allowed"

set missing [dict keys [dict filter $scan_flops value 0]]
report [expr {[llength $missing] == 0}] coverage "[dict size $scan_flops] scan flops, [llength $missing] in no chain"
foreach name [lrange $missing 0 9] {
  puts "  not in a chain: $name"
}

# the reset synchronizer is in no chain, and keeps its plain flops
set synchronizer 0
foreach inst [$block getInsts] {
  foreach pattern $::env(SCAN_EXCLUDED) {
    if {[string match "$pattern.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      incr synchronizer
      report [expr {![dict exists $scan_flops [$inst getName]]}] excluded \
        "[$inst getName] ([[$inst getMaster] getName]) is kept out of the chains"
    }
  }
}
report [expr {$synchronizer > 0}] excluded "$synchronizer registers under $::env(SCAN_EXCLUDED)"

# the listing that the shift simulation reads must match the netlist
set listed [lrepeat $chain_count {}]
set path [file join [file dirname $::env(CHECK_ODB)] scan_chains.txt]
if {[file exists $path]} {
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[string match "#*" $line]} continue
    lassign [split $line] chain order name
    lset listed $chain [concat [lindex $listed $chain] [list $name]]
  }
  close $file
  set differing 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $listed $chain] ne [lindex $traced $chain]} {
      incr differing
    }
  }
  report [expr {$differing == 0}] listing "$differing chains differ from $path"
} else {
  report 0 listing "$path is missing"
}

if {$failures} {
  puts "scan check: $failures failures"
  exit 1
}
puts "scan check: all passed"
