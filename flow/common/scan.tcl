# SCAN FLOP SWAP
# Every plain flop becomes its scan twin with the enable on SCAN_ENABLE. SI stays open here
# and is joined by the chain stitch after global placement, so that no tie net of a thousand
# loads pulls on the placer.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set twins [dict create]
foreach {flop twin} $::env(SCAN_FLOPS) {
  dict set twins $flop [[ord::get_db] findMaster $twin]
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins $master] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped for their scan twins, $plain plain flops left"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}
