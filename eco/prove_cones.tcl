# Writes the fan-in cones of the changed registers' D pins in the ECO
# database as one module, and the top that holds them against the RTL's
# next-state functions (gold, every register cut by the prove script).

set work $::env(WORK)
read_db $::env(ODB)
set block [ord::get_db_block]

# registers by RTL name
# A register of the base is named as synthesis named it, less the flop
# type, and some of those names are other names of the RTL register. The
# spares carry the new registers, found by their QN nets. Every base flop
# holds its register true and gives it inverted on QN; the first stage of
# the idle synchronizer takes the inverted register, so it holds the
# inverse.
set aliases {
  u_seq.stall u_seq.stall_register
  u_core_reset_sync.reset u_core_reset_sync.sync_stage2
  u_apb_reset_sync.reset u_apb_reset_sync.sync_stage2
  u_core_reset_notice_sync.q u_core_reset_notice_sync.sync_stage2
  u_apb_regs.apb_prdata u_apb_regs.read_data
  u_apb_regs.ctrl_enable u_apb_regs.enable
}
set spare_registers {
  core_idle_n {core_idle 0}
  u_idle_sync.sync_stage1 {u_idle_sync.sync_stage1 1}
  core_idle_notice_n {u_idle_sync.sync_stage2 0}
}

# {gold wire, bit, inverted} of a flop
proc register_of {inst} {
  set qn [[$inst findITerm QN] getNet]
  if {$qn ne "NULL" && [dict exists $::spare_registers [$qn getName]]} {
    lassign [dict get $::spare_registers [$qn getName]] name inverted
    return [list $name 0 $inverted]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regsub {\$_[A-Z0-9_]+_$} $name {} name]} {
    error "prove_cones: [$inst getName] is not a register of synthesis"
  }
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  return [list $name $bit 0]
}

# targets: the changed registers
set targets {}
foreach name {{u_apb_regs.apb_prdata[0]$_SDFF_PP0_} {u_apb_regs.apb_prdata[1]$_SDFF_PP0_}} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "prove_cones: no register $name"
  }
  lappend targets $inst
}
foreach {net entry} $spare_registers {
  set found ""
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [$iterm getInst]
    }
  }
  if {$found eq ""} {
    error "prove_cones: nothing drives $net"
  }
  lappend targets $found
}

# cones
# The walk runs back from each D pin through combinational cells and ends
# at flop outputs and ports.
proc verilog_name {text} {
  return "\\[string map {\\ {}} $text] "
}

set cells [dict create]
set leaves [dict create]
set front {}
foreach inst $targets {
  lappend front [[$inst findITerm D] getNet]
}
set seen [dict create]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set leaves [$net getName] [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] ne "QN"} {
        error "prove_cones: [$inst getName] drives [$net getName] from [[$iterm getMTerm] getName]"
      }
      dict set leaves [$net getName] [list register {*}[register_of $inst]]
      continue
    }
    dict set cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend front [$input getNet]
      }
    }
  }
}
puts "prove_cones: [dict size $cells] cells and [dict size $leaves] leaves in the cones of [llength $targets] registers"

# cone module
set out [open $work/cones.v w]
set ports {}
dict for {net leaf} $leaves {
  lappend ports [verilog_name $net]
}
set outputs {}
foreach inst $targets {
  lappend outputs [verilog_name "[$inst getName]/D"]
}
puts $out "module eco_cones ([join [concat $ports $outputs] {, }]);"
foreach port $ports {
  puts $out "  input $port;"
}
foreach inst $targets output $outputs {
  puts $out "  output $output;"
  puts $out "  assign $output = [verilog_name [[[$inst findITerm D] getNet] getName]];"
}
set wires [dict create]
dict for {name inst} $cells {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $leaves [$net getName]]} {
      dict set wires [$net getName] 1
    }
    lappend connections ".[[$iterm getMTerm] getName]([verilog_name [$net getName]])"
  }
  puts $out "  [[$inst getMaster] getName] [verilog_name $name]([join $connections {, }]);"
}
foreach inst $targets {
  dict set wires [[[$inst findITerm D] getNet] getName] 1
}
dict for {net -} $wires {
  if {![dict exists $leaves $net]} {
    puts $out "  wire [verilog_name $net];"
  }
}
puts $out "endmodule"
close $out

# gold widths, from the cut RTL
set widths [dict create]
set stream [open $work/gold.v]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?\\?(\S+)\s*;} $line -> direction high name]} {
    dict set widths $name [expr {$high eq "" ? 1 : $high + 1}]
  }
}
close $stream

# top: gold and cones on shared leaves, one equality for each target
set out [open $work/prove_top.v w]
puts $out "module prove_top (output equal);"
set gold_inputs [dict create]
set bindings {}
dict for {net leaf} $leaves {
  set wire [verilog_name "leaf:$net"]
  puts $out "  wire $wire;"
  lassign $leaf kind name bit inverted
  if {$kind eq "port"} {
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set gold_port $name
    if {$bit eq ""} {
      set bit 0
    }
    set inverted 0
  } else {
    set gold_port $name.i
  }
  if {![dict exists $widths $gold_port]} {
    error "prove_cones: leaf $net ($leaf) has no gold input $gold_port"
  }
  set bit [expr {$bit eq "" ? 0 : $bit}]
  dict set gold_inputs $gold_port 1
  lappend bindings [list $gold_port $bit $wire [expr {$kind eq "register" ? 1 - $inverted : 0}]]
}
dict for {port -} $gold_inputs {
  puts $out "  wire \[[expr {[dict get $widths $port] - 1}]:0\] [verilog_name gold:$port];"
}
foreach binding $bindings {
  lassign $binding port bit wire invert
  puts $out "  assign [verilog_name gold:$port]\[$bit\] = [expr {$invert ? "~" : ""}]$wire;"
  puts "prove_cones: [string range $wire 1 end]bound to gold $port\[$bit\][expr {$invert ? ", inverted" : ""}]"
}
set connections {}
dict for {port -} $gold_inputs {
  lappend connections ".[verilog_name $port]([verilog_name gold:$port])"
}
set equalities {}
foreach inst $targets output $outputs {
  lassign [register_of $inst] name bit inverted
  set gold_wire [verilog_name gold:$name.d]
  if {![dict exists $widths $name.d]} {
    error "prove_cones: gold has no next state $name.d"
  }
  if {[lsearch -exact $connections ".[verilog_name $name.d]($gold_wire)"] < 0} {
    puts $out "  wire \[[expr {[dict get $widths $name.d] - 1}]:0\] $gold_wire;"
    lappend connections ".[verilog_name $name.d]($gold_wire)"
  }
  set revised [verilog_name revised:$output]
  puts $out "  wire $revised;"
  lappend equalities "($gold_wire\[$bit\] == [expr {$inverted ? "~" : ""}]$revised)"
  puts "prove_cones: [$inst getName]/D against gold $name.d\[$bit\][expr {$inverted ? ", inverted" : ""}]"
}
puts $out "  gold u_gold ([join $connections {, }]);"
set cone_connections {}
dict for {net leaf} $leaves {
  lappend cone_connections ".[verilog_name $net]([verilog_name leaf:$net])"
}
foreach output $outputs {
  lappend cone_connections ".$output\([verilog_name revised:$output])"
}
puts $out "  eco_cones u_cones ([join $cone_connections {, }]);"
puts $out "  assign equal = [join $equalities { & }];"
puts $out "endmodule"
close $out
