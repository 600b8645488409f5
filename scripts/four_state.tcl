# ================================================================
# four_state.tcl - four-state reset simulation of the top
# ================================================================

# Usage: FOUR_STATE_DIR=<work folder> [FOUR_STATE_PATCH=<patch of rtl/>]
#   [FOUR_STATE_NETLIST=<top netlist> FOUR_STATE_PART_NETLIST=<partition netlist>
#    FLOW_HOME=<ORFS flow>] tclsh scripts/four_state.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set work [file normalize $::env(FOUR_STATE_DIR)]
file delete -force $work
file mkdir $work

proc finish {verdict} {
  puts "FOUR STATE $verdict"
  exit [expr {$verdict ne "PASS"}]
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Hierarchical names of the cells of the given types below a module, with
# escaped names closed by a space
proc flop_paths {instances module path types} {
  set paths {}
  foreach {type name} [dict get $instances $module] {
    set step [expr {[string index $name 0] eq "\\" ? "$name " : $name}]
    if {$type in $types} {
      lappend paths "$path.$step"
    } elseif {[dict exists $instances $type]} {
      lappend paths {*}[flop_paths $instances $type "$path.$step" $types]
    }
  }
  return $paths
}

set models [list {*}[lsort [glob [file join $root sim macros *.v]]]]
set trial_flops {}

if {[setting FOUR_STATE_NETLIST] eq ""} {

  # --------------------------------------------------------------
  # RTL
  # --------------------------------------------------------------

  # The file list of the sign-off design, copied so that a patch applies
  # to the copy only
  set file [open [file join $root designs bfc_top.json]]
  set sources [regexp -all -inline {rtl/[\w.]+\.sv} [read $file]]
  close $file
  if {![llength $sources]} {
    puts "FAIL no RTL listed in designs/bfc_top.json"
    finish FAIL
  }
  file mkdir [file join $work rtl]
  foreach source $sources {
    file copy [file join $root $source] [file join $work rtl]
  }
  if {[setting FOUR_STATE_PATCH] ne ""} {
    set patch [file normalize [setting FOUR_STATE_PATCH]]
    if {[catch {exec patch -d $work -p1 -i $patch} message]} {
      puts "FAIL patch $patch: $message"
      finish FAIL
    }
    puts "Patched with $patch"
  }

  # Icarus does not read assignment patterns of structs, so the slang
  # frontend elaborates the RTL to plain Verilog first. Registers, memories
  # and their resets stay as written, but a condition that is unknown now
  # drives a mux that merges both branches, which is more pessimistic than
  # an if statement.
  lappend models [file join $root sim cells ICGx1_ASAP7_75t_R.v]
  set design [file join $work bfc_top_elaborated.v]
  set script [list \
    "read_verilog -lib [join $models]" \
    "read_slang --keep-hierarchy --ignore-assertions --top bfc_top [join [lmap source $sources {file join $work $source}]]" \
    "hierarchy -top bfc_top" \
    "proc" \
    "bwmuxmap" \
    "setattr -unset init" \
    "write_verilog -noattr $design"]
  if {[catch {exec yosys -q -m slang -p [join $script {; }] > [file join $work yosys.log] 2>@1} message]} {
    puts "FAIL elaboration: [lindex [split $message \n] 0], see [file join $work yosys.log]"
    finish FAIL
  }

} else {

  # --------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------

  if {[setting FOUR_STATE_PART_NETLIST] eq ""} {
    puts "FAIL FOUR_STATE_PART_NETLIST is not set"
    finish FAIL
  }
  set design [list [file normalize [setting FOUR_STATE_NETLIST]] [file normalize [setting FOUR_STATE_PART_NETLIST]]]

  # Standard cells from the kit's slow Liberty. read_liberty leaves out the
  # clock gates, so each gate of the kit gets the project's ICG model under
  # its name, and cells without signal pins get an empty module. The
  # positive-edge flops get the project's trial models in place of the
  # Liberty ones.
  set names {}
  foreach netlist $design {
    set input [open $netlist]
    lappend names {*}[regexp -all -inline -line {^\s*(?:ICG|TAPCELL|FILLER|DECAP|DFFHQNx\d|SDFHx\d)\w*_ASAP7_75t_\w+} [read $input]]
    close $input
  }
  set names [lsort -unique [lmap name $names {string trim $name}]]
  set flop_types [lsearch -all -inline -regexp $names {^(DFFHQN|SDFH)}]

  set platform [file join $::env(FLOW_HOME) platforms asap7]
  set libraries {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      lappend libraries {*}[glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    }
  }
  set cells [file join $work cells.v]
  set script [lmap library $libraries {list read_liberty -ignore_miss_func $library}]
  if {[llength $flop_types]} {
    lappend script "delete [join $flop_types]"
  }
  lappend script "write_verilog -noattr $cells"
  if {[catch {exec yosys -q -p [join $script {; }] > [file join $work yosys.log] 2>@1} message]} {
    puts "FAIL cell models: [lindex [split $message \n] 0], see [file join $work yosys.log]"
    finish FAIL
  }

  set extra [file join $work extra_cells.v]
  set file [open $extra w]
  foreach name $names {
    if {[regexp {^(ICG|DFFHQN|SDFH)} $name - family]} {
      set template [dict get {ICG ICGx1_ASAP7_75t_R DFFHQN DFFHQNx1_ASAP7_75t_R SDFH SDFHx1_ASAP7_75t_R} $family]
      set input [open [file join $root sim cells $template.v]]
      puts $file [regsub "module $template" [read $input] "module $name"]
      close $input
    } else {
      puts $file "module $name;\nendmodule\n"
    }
  }
  close $file

  # Instances of every module, to find the path of each trial flop
  set instances [dict create]
  foreach netlist $design {
    set input [open $netlist]
    set text [read $input]
    close $input
    foreach body [lrange [split [string map [list "\nendmodule" \x01] $text] \x01] 0 end-1] {
      if {![regexp {(?:^|\n)\s*module\s+(\\\S+|[\w$]+)} $body - module]} {
        continue
      }
      set members {}
      foreach {- type name} [regexp -all -inline -line {^\s*(\\?[\w$.\[\]]+)\s+(\\\S+|[\w$]+)\s*\(} $body] {
        if {$type ne "module"} {
          lappend members $type $name
        }
      }
      dict set instances $module $members
    }
  }
  set trial_flops [flop_paths $instances bfc_top four_state_tb.dut $flop_types]
  puts "Trial flops: [llength $trial_flops]"
  lappend models $cells $extra
}

# ----------------------------------------------------------------
# Trial driver
# ----------------------------------------------------------------

# The testbench calls resolve just before every clock edge. It is empty for
# the RTL.
set trial [file join $work four_state_trial.v]
set file [open $trial w]
puts $file "module four_state_trial;\n"
puts $file "  longint trials;"
puts $file "  longint resolved;\n"
puts $file "  task automatic count(input hint);"
puts $file "    trials++;"
puts $file "    resolved += (hint !== 1'bx);"
puts $file "  endtask\n"
puts $file "  task automatic resolve;"
foreach path $trial_flops {
  puts $file "    if (${path}.state === 1'bx && ${path}.next_state === 1'bx) begin ${path}.trial; count(${path}.hint); end"
}
puts $file "  endtask\n"
puts $file "endmodule"
close $file

# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------

set program [file join $work four_state.vvp]
set start [clock seconds]
if {[catch {exec iverilog -g2012 -s four_state_tb -s four_state_trial -o $program {*}$design {*}$models $trial \
    [file join $root scripts four_state_tb.sv] > [file join $work iverilog.log] 2>@1} message]} {
  puts "FAIL iverilog: [lindex [split $message \n] 0], see [file join $work iverilog.log]"
  finish FAIL
}
set built [clock seconds]
catch {exec vvp -n $program 2>@1} output
set finished [clock seconds]
set file [open [file join $work simulation.log] w]
puts $file $output
close $file
puts $output
puts "Simulation: compiled in [expr {$built - $start}] s, ran in [expr {$finished - $built}] s"

finish [expr {[regexp -line {^CHECK PASS} $output] ? "PASS" : "FAIL"}]
