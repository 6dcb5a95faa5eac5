# Damaged copy of a level with too many SLVT cells

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# swap every second LVT cell that has an SLVT twin
set swapped 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_L [$master getName]] || [$master isFiller]} continue
  if {[incr count] % 2} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "reports_slvt_swap: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUTPUT)
