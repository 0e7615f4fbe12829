read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

# SLVT ABOVE ITS SHARE
# Every third LVT cell takes its SLVT twin.
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    continue
  }
  if {[incr count] % 3} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# CORE TOO SMALL
# The core loses its upper fifth, so the same cells fill less area.
set core [$block getCoreArea]
set top [expr {[$core yMax] - [$core dy] / 5}]
$block setCoreArea [odb::Rect smaller_core [$core xMin] [$core yMin] [$core xMax] $top]

write_db $::env(OUT)
