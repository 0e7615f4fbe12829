source flow/common/libs.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# CONSTRAINTS AS READ
# Every message while the SDC is read counts, so a name that matches nothing fails.
set sdc_files [list $::env(SDC_FILE)]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(EXTRA_SDC)
}
set messages {}
foreach sdc $sdc_files {
  sta::redirect_string_begin
  set error [catch {read_sdc $sdc} result]
  set text [sta::redirect_string_end]
  if {$error} {
    lappend messages "$sdc: $result"
  }
  foreach line [split $text \n] {
    if {[regexp {Warning|Error|not found|STA-[0-9]+} $line]} {
      lappend messages $line
    }
  }
}
verdict "sdc read" [expr {[llength $messages] == 0}] \
  "[join $sdc_files {, }]: [llength $messages] messages [join [lrange $messages 0 4] {; }]"

# UNCONSTRAINED
source $::env(SETRC_TCL)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
set lines [split $text \n]
verdict "check_setup" [expr {$text eq ""}] "[llength $lines] lines [join [lrange $lines 0 5] {; }]"

# PLACEMENT AND MACROS
set error [catch {check_placement -verbose} result]
verdict "check_placement" [expr {!$error}] [expr {$error ? $result : "legal"}]

set core [$block getCoreArea]
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros [$inst getName]
  }
}
verdict "macros" [expr {[llength $bad_macros] == 0}] "[llength $bad_macros] macros unfixed or outside the core $bad_macros"

# SUPPLY
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
verdict "supply pins" [expr {[llength $open_supply] == 0}] "[llength $open_supply] open [lrange $open_supply 0 4]"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set error [catch {check_power_grid -net [$net getName]} result]
  verdict "power grid [$net getName]" [expr {!$error}] [expr {$error ? $result : "connected"}]
}

# PORT NETS
# A port must sit on its own net, and no other net may carry its name. Where two ports shared
# a net, port buffering left the port's name on the internal net, and write_verilog then put
# the port on the internal driver.
set shared_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set namesake [$block findNet [$bterm getName]]
  if {[llength [$net getBTerms]] > 1 || ($namesake ne "NULL" && $namesake ne $net)} {
    lappend shared_ports [$bterm getName]
  }
}
verdict "port nets" [expr {[llength $shared_ports] == 0}] "[llength $shared_ports] ports share their net or their name [lrange $shared_ports 0 4]"

puts "gate: [expr {$failures ? {FAIL} : {PASS}}] with $failures failures"
if {$failures} {
  exit 1
}
