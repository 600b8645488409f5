# ================================================================
# scan_shift.tcl - shift simulation through every scan chain
# ================================================================

# Usage: SCAN_LEVEL=bfc_part|bfc_top SCAN_DB=<.odb> or SCAN_NETLIST=<.v>
#   SCAN_DIR=<work folder> [SCAN_PART_DB=<partition .odb>] [SCAN_PART_LEF=<.lef>]
#   FLOW_HOME=<ORFS flow> openroad -exit -no_init scripts/scan_shift.tcl
# At the top each partition stands in as a shift register per chain, with
# the lengths and inversions traced in the partition's own database.

set level    $::env(SCAN_LEVEL)
set work     [file normalize $::env(SCAN_DIR)]
set root     [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
file mkdir $work

# ----------------------------------------------------------------
# Chain allocation
# ----------------------------------------------------------------

# First port, chain count and clock domain of each group of chains
set allocation {
  bfc_part {
    {0  21 clk}
  }
  bfc_top {
    {0  44 clk}
    {44 3  fab_clk}
    {47 1  reg_clk}
    {48 84 partition}
  }
}
set max_flops 512
if {![dict exists $allocation $level]} {
  error "unknown level $level"
}

set failed 0
proc fail {message} {
  global failed
  incr failed
  puts "FAIL $message"
}

# ----------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[$cell getMaster] getName]]} break
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The chain elements behind a net, each with the inversion picked up on the
# way: a scan flop's SI, a partition's scan_in pin or a scan_out port.
proc chain_next {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        lappend found [list flop $inst $parity]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list partition [list $inst $bit] $parity]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [output_net $inst] $parity
      } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
        lappend pending [output_net $inst] [expr {!$parity}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} {
        lappend found [list port $port $parity]
      }
    }
  }
  return $found
}

# Follow chain k from scan_in[k]. The result holds the flop count, the
# inversions, the clock domains, the partition chains passed and a fault
# (empty for a whole chain). Flops are marked in the array named by seen.
proc trace_chain {block port part_chains seen_name} {
  upvar $seen_name seen
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops 0
  set parity 0
  set domains {}
  set partitions {}
  set fault ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] == 0} {
      set fault "breaks after $flops flops"
      break
    }
    if {[llength $next] > 1} {
      set fault "splits after $flops flops"
      break
    }
    lassign [lindex $next 0] kind object step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {$object != $port} {
        set fault "ends at scan_out\[$object\]"
      }
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[info exists seen($name)]} {
        set fault "loops at $name"
        break
      }
      set seen($name) $port
      incr flops
      set parity [expr {!$parity}]
      lappend domains [clock_root [$object findITerm CLK]]
      set net [[$object findITerm QN] getNet]
      continue
    }
    lassign $object inst bit
    set key "[$inst getName] $bit"
    if {![dict exists $part_chains $bit]} {
      set fault "enters $key, which has no traced chain"
      break
    }
    if {[info exists seen($key)]} {
      set fault "loops at $key"
      break
    }
    set seen($key) $port
    lassign [dict get $part_chains $bit] part_flops part_parity
    incr flops $part_flops
    set parity [expr {$parity ^ $part_parity}]
    lappend domains [clock_root [$inst findITerm clk]]
    lappend partitions $key
    set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
  }
  return [list $flops $parity [lsort -unique $domains] $partitions $fault]
}

proc scan_ports {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------

# Bit -> {flops inversion} of the partition's chains; whole chains only
set part_chains {}
if {$level eq "bfc_top"} {
  set part_database [odb::dbDatabase_create]
  odb::read_db $part_database $::env(SCAN_PART_DB)
  set part_block [[$part_database getChip] getBlock]
  array set part_seen {}
  set part_flops 0
  for {set bit 0} {$bit < [scan_ports $part_block]} {incr bit} {
    lassign [trace_chain $part_block $bit {} part_seen] flops parity domains - fault
    if {$fault ne ""} {
      fail "partition chain $bit $fault"
      continue
    }
    dict set part_chains $bit [list $flops $parity]
    incr part_flops $flops
  }
  puts "Partition: [dict size $part_chains] chains, $part_flops flops, from $::env(SCAN_PART_DB)"
}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------

if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
  read_db $::env(SCAN_DB)
  set netlist [file join $work netlist.v]
  write_verilog $netlist
} else {
  set netlist [file normalize $::env(SCAN_NETLIST)]
  read_lef [file join $platform lef asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach lef [glob [file join $platform lef fake*.lef]] {
    read_lef $lef
  }
  if {$level eq "bfc_top"} {
    read_lef $::env(SCAN_PART_LEF)
  }
  read_verilog $netlist
  link_design $level
}
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Own chains
# ----------------------------------------------------------------

set ports [scan_ports $block]
set expected 0
foreach group [dict get $allocation $level] {
  incr expected [lindex $group 1]
}
if {$ports != $expected} {
  fail "$ports scan_in ports, the allocation has $expected"
}
if {$ports == 0} {
  puts "SCAN SHIFT FAIL"
  exit 1
}

array set seen {}
set lengths {}
set inversions {}
set broken 0
set report [open [file join $work chains.txt] w]
puts $report [format "%-6s %-10s %6s %9s  %s" port domain flops inverted result]
for {set port 0} {$port < $ports} {incr port} {
  lassign [trace_chain $block $port $part_chains seen] flops parity domains partitions fault

  set domain unallocated
  set first 0
  foreach group [dict get $allocation $level] {
    lassign $group start count name
    if {$port >= $start && $port < $start + $count} {
      set domain $name
      set first $start
    }
  }

  set faults {}
  if {$fault ne ""} {
    lappend faults $fault
    incr broken
  }
  if {$flops == 0 && $fault eq ""} {
    lappend faults "holds no flops"
  }
  if {$flops > $max_flops} {
    lappend faults "holds $flops flops, more than $max_flops"
  }
  if {[llength $domains] > 1} {
    lappend faults "crosses clock domains [join $domains {, }]"
  }
  if {$domain eq "partition"} {
    set part [expr {($port - $first) / 20}]
    set bit  [expr {($port - $first) % 20}]
    if {$partitions ne [list "u_part$part $bit"]} {
      lappend faults "passes [list $partitions], not u_part$part chain $bit alone"
    }
    if {$domains ne {} && $domains ne {clk}} {
      lappend faults "partition clocked from $domains"
    }
  } elseif {$domains ne {} && $domains ne [list $domain]} {
    lappend faults "on $domains, allocated to $domain"
  }
  if {[llength $partitions] && $domain ne "partition"} {
    lappend faults "passes partition chains $partitions"
  }

  foreach message $faults {
    fail "chain $port $message"
  }
  lappend lengths $flops
  lappend inversions $parity
  puts $report [format "%-6d %-10s %6d %9d  %s" $port $domain $flops $parity \
    [expr {[llength $faults] ? [join $faults {; }] : "traced"}]]
}
close $report

set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![info exists seen([$inst getName])]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $off_chain]} {
  fail "[llength $off_chain] scan flops off the chains: [lrange $off_chain 0 4]"
}
set unused {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bfc_part"} continue
  dict for {bit -} $part_chains {
    set key "[$inst getName] $bit"
    if {![info exists seen($key)]} {
      lappend unused $key
    }
  }
}
if {[llength $unused]} {
  fail "[llength $unused] partition chains off the top's chains: [lrange $unused 0 4]"
}
puts "Trace: $ports chains, $scan_flops own scan flops, [llength $off_chain] off the chains,\
 lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

if {$broken} {
  puts "FAIL $broken chains cannot be traced, so the shift is not simulated"
  puts "SCAN SHIFT FAIL"
  exit 1
}

# ----------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------

# Standard cells from the kit's slow Liberty. read_liberty leaves out the
# clock gates (their function is a state table), so each one used gets the
# project's own ICG model under its name.
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
  }
}
set cells [file join $work cells.v]
exec yosys -q -p "[join [lmap library $libraries {list read_liberty -ignore_miss_func $library}] {; }]; write_verilog -noattr $cells" >@ stdout 2>@ stderr

set file [open $cells]
set modeled {}
foreach {- name} [regexp -all -inline -line {^module\s+(\w+)} [read $file]] {
  dict set modeled $name 1
}
close $file

set macro_models [lsort [glob [file join $root sim macros *.v]]]
foreach model $macro_models {
  dict set modeled [file rootname [file tail $model]] 1
}

set file [open [file join $root sim cells ICGx1_ASAP7_75t_R.v]]
set gate_model [read $file]
close $file

set extra [open [file join $work extra_cells.v] w]
set missing {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
dict for {master -} $masters {
  set name [$master getName]
  if {[dict exists $modeled $name] || ($level eq "bfc_top" && $name eq "bfc_part")} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    puts $extra "module $name;\nendmodule\n"
  } elseif {[string match ICG* $name]} {
    puts $extra [regsub {module ICGx1_ASAP7_75t_R} $gate_model "module $name"]
  } else {
    lappend missing $name
  }
}
close $extra
if {[llength $missing]} {
  fail "no simulation model for [join $missing {, }]"
  puts "SCAN SHIFT FAIL"
  exit 1
}

# ----------------------------------------------------------------
# Partition stand-in
# ----------------------------------------------------------------

# Port declarations of a master's or block's terminals, buses gathered
# from their bits
proc port_list {terminals} {
  set widths {}
  set directions {}
  foreach terminal $terminals {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    set name [$terminal getName]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set width [expr {$bit + 1}]
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
      dict set widths $name $width
    }
    dict set directions $name [string tolower [$terminal getIoType]]
  }
  set ports {}
  dict for {name width} $widths {
    lappend ports [list $name [dict get $directions $name] $width]
  }
  return [lsort -index 0 $ports]
}

set part_model {}
if {$level eq "bfc_top"} {
  set part_model [file join $work part_model.v]
  set part_master [[ord::get_db] findMaster bfc_part]
  set file [open $part_model w]
  set part_ports [port_list [$part_master getMTerms]]
  puts $file "module bfc_part ([join [lmap port $part_ports {lindex $port 0}] {, }]);"
  foreach port $part_ports {
    lassign $port name direction width
    puts $file [format "  %-6s %-8s %s;" $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\]" : ""}] $name]
    if {$direction eq "output" && $name ne "scan_out"} {
      puts $file "  assign $name = '0;"
    }
  }
  # Each stage inverts, as an SDFH's QN does
  dict for {bit chain} $part_chains {
    lassign $chain flops parity
    set extra [expr {$parity ^ ($flops % 2)}]
    puts $file "  reg \[[expr {$flops - 1}]:0\] chain$bit;"
    puts $file "  always @(posedge clk) if (scan_en) chain$bit <= ~{chain$bit, scan_in\[$bit\]};"
    puts $file "  assign scan_out\[$bit\] = chain$bit\[[expr {$flops - 1}]\] ^ 1'b$extra;"
  }
  puts $file "endmodule"
  close $file
}

# ----------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------

# Every clock runs from the bench clock and every reset and scan control is
# held high; other inputs are tied low.
set clocks {clk fab_clk reg_clk}
set high   {rst_n fab_rst_n reg_rst_n test_mode scan_en}
set connections {}
foreach port [port_list [$block getBTerms]] {
  lassign $port name direction
  if {$name in $clocks} {
    lappend connections ".${name}(clock)"
  } elseif {$name in $high} {
    lappend connections ".${name}(1'b1)"
  } elseif {$name in {scan_in scan_out}} {
    lappend connections ".${name}($name)"
  } elseif {$direction eq "input"} {
    lappend connections ".${name}('0)"
  } else {
    lappend connections ".${name}()"
  }
}

set file [open [file join $work scan_shift_dut.svh] w]
puts $file "localparam int CHAINS = $ports;"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
foreach {function type values} [list chain_length int $lengths chain_inverted bit $inversions] {
  puts $file "function automatic $type $function\(input int chain\);"
  puts $file "  case (chain)"
  set index 0
  foreach value $values {
    puts $file "    $index: return $value;"
    incr index
  }
  puts $file "    default: return 0;"
  puts $file "  endcase"
  puts $file "endfunction"
}
puts $file "logic \[CHAINS-1:0\] scan_in;"
puts $file "wire  \[CHAINS-1:0\] scan_out;"
puts $file "$level dut (\n  [join $connections ",\n  "]\n);"
close $file

# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------

set sources [list $cells [file join $work extra_cells.v] {*}$macro_models $netlist {*}$part_model \
  [file join $root scripts scan_shift_tb.sv]]
set program [file join $work shift.vvp]
set start [clock seconds]
if {[catch {exec iverilog -g2012 -s scan_shift_tb -I$work -o $program {*}$sources \
    > [file join $work iverilog.log] 2>@1} message]} {
  fail "iverilog: [lindex [split $message \n] 0], see [file join $work iverilog.log]"
  puts "SCAN SHIFT FAIL"
  exit 1
}
set built [clock seconds]
catch {exec vvp -n $program 2>@1} output
set finished [clock seconds]
set file [open [file join $work simulation.log] w]
puts $file $output
close $file
puts $output
puts "Simulation: compiled in [expr {$built - $start}] s, ran in [expr {$finished - $built}] s"
if {![regexp -line {^SHIFT PASS} $output]} {
  fail "shift simulation, see [file join $work simulation.log]"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {$failed} {
  puts "SCAN SHIFT FAIL"
  exit 1
}
puts "SCAN SHIFT PASS"
