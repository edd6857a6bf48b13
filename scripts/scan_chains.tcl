# Scan chain definitions

# Take the settings
foreach name {CHAINS_DB CHAINS_LEVEL CHAINS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL scan_chains: $name is not set"
    exit 1
  }
}
set level $::env(CHAINS_LEVEL)
read_db $::env(CHAINS_DB)
set block [ord::get_db_block]
puts "scan_chains: $level from $::env(CHAINS_DB)"

# Read the chains of the hardened blocks
# Each block chain is known by its own definition file, so that the top's
# chain length counts the flops inside the partitions.
set block_chains {}
if {[info exists ::env(CHAINS_BLOCK_FILE)] && $::env(CHAINS_BLOCK_FILE) ne ""} {
  set stream [open $::env(CHAINS_BLOCK_FILE)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) in \S+ out \S+ clock \S+ length (\d+) inverted ([01])$} $line -> chain length inverted]} {
      dict set block_chains $chain [list $length $inverted]
    }
  }
  close $stream
  puts "scan_chains: [dict size $block_chains] block chains from $::env(CHAINS_BLOCK_FILE)"
}

# Stop with a FAIL line
proc chains_fail {message} {
  puts "FAIL scan_chains: $message"
  exit 1
}

# Return the clock port behind a clock net, through buffers and clock gates
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  set start $net
  if {[dict exists $clock_ports $start]} {
    return [dict get $clock_ports $start]
  }
  set port none
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne "none"} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      foreach pin {A CLK} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  dict set clock_ports $start $port
  return $port
}

# Find the chain's next element on a net, through buffers and inverters.
# Returns the kind (flop, block or port), the pin or port, and the inverters
# passed on the way.
proc next_element {net} {
  set found {}
  set waiting [list [list $net 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net inverters
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $iterm $inverters]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm $inverters]
      } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend waiting [list [$output getNet] [expr {$inverters + [regexp {^(INV|CKINV)} $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# Trace each chain from its scan_in port
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
if {$chain_count == 0} {
  chains_fail "no scan_in port on $level"
}
set lines {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    chains_fail "scan_in\[$chain\] is missing or open"
  }
  set net [$port getNet]
  set elements {}
  set length 0
  set inverters 0
  set clocks {}
  set out ""
  while {$out eq ""} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      chains_fail "chain $chain: [llength $found] scan elements on net [$net getName] after [llength $elements] elements"
    }
    lassign [lindex $found 0] kind pin passed
    incr inverters $passed
    if {$kind eq "port"} {
      set out [$pin getName]
    } elseif {$kind eq "flop"} {
      set inst [$pin getInst]
      incr length
      incr inverters
      dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
      lappend elements "flop $chain [expr {[llength $elements] + 1}] [string map {\\ {}} [$inst getName]]"
      set net [[$inst findITerm QN] getNet]
    } else {
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin_name -> inner]} {
        chains_fail "chain $chain: unexpected block pin [$inst getName]/$pin_name"
      }
      if {![dict exists $block_chains $inner]} {
        chains_fail "chain $chain: no definition of block chain $inner"
      }
      lassign [dict get $block_chains $inner] inner_length inner_inverted
      incr length $inner_length
      incr inverters $inner_inverted
      dict set clocks [clock_port [[$inst findITerm clk] getNet]] 1
      lappend elements "block $chain [expr {[llength $elements] + 1}] [$inst getName] $inner $inner_length"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
    if {$net eq "NULL"} {
      chains_fail "chain $chain: open after [llength $elements] elements"
    }
  }
  if {[dict size $clocks] != 1} {
    chains_fail "chain $chain: clocked from [join [dict keys $clocks] {, }]"
  }
  set clock [lindex [dict keys $clocks] 0]
  if {$clock eq "none"} {
    chains_fail "chain $chain: a flop's clock reaches no port"
  }
  if {$out ne "scan_out\[$chain\]"} {
    chains_fail "chain $chain: scan_in\[$chain\] reaches $out"
  }
  lappend lines "chain $chain in scan_in\[$chain\] out $out clock $clock length $length inverted [expr {$inverters % 2}]"
  lappend lines {*}$elements
  incr total $length
  puts "scan_chains: chain $chain clock $clock length $length inverted [expr {$inverters % 2}]"
}

# Write the definitions
set stream [open $::env(CHAINS_FILE) w]
puts $stream "# $level scan chains, traced from its routed database"
puts $stream "#"
puts $stream "# Shift with scan_en and test_mode at 1. Each chain has one line"
puts $stream "#   chain N in SCAN_IN out SCAN_OUT clock CLOCK length FLOPS inverted 0|1"
puts $stream "# followed by its elements in shift order, position 1 next to scan_in:"
puts $stream "#   flop N POSITION INSTANCE"
puts $stream "#   block N POSITION INSTANCE BLOCK_CHAIN FLOPS   (a hardened block's own chain)"
puts $stream "# Instances are named as in the routed netlist, without escapes. Every flop"
puts $stream "# is an SDFH cell with only a QN output, so each one inverts."
puts $stream "# inverted gives the parity of all inversions from scan_in to scan_out."
puts $stream [join $lines \n]
close $stream
puts "PASS scan_chains: $level, $chain_count chains, $total flops, wrote $::env(CHAINS_FILE)"
