# Late clock on one register

read_db $::env(TDI_GOOD_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

# pick the first clk_core register on a leaf of the tree
set victim ""
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {![string match *dfxtp* [[$inst getMaster] getName]] && ![string match *sdfxtp* [[$inst getMaster] getName]]} continue
  set victim $inst
  break
}
if {$victim eq ""} { error "make_bad: no register on the tree" }

# put four delay cells in front of its clock pin
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$victim getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $delay_cell bad_clock_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block bad_clock_delay_${stage}_net]
  $net setSigType CLOCK
  [$delay findITerm X] connect $net
}
$clock_pin connect $net
puts "make_bad: four delay cells ahead of [$victim getName]/CLK"
write_db $::env(TDI_BAD_DB)
