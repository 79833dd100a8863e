# Mulanje-TDI global placement

source flow/load.tcl
source flow/settings.tcl
tdi_open pdn

set block [ord::get_db_block]

# replace flops by scan flops
# Chains are stitched after the tree. Until then each scan flop takes scan_en on its
# enable and its own output on its scan input, so that no input floats and the enable
# net is buffered as it will be.
scan_replace
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  set output [$inst findITerm Q]
  if {$scan_input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  $scan_input connect [$output getNet]
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
set plain_flops [llength [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*df*" ]]
puts "flow: $scan_flops scan flops of $plain_flops flops"

# copy each register gate for every few of its registers
# A copy of a gate drives only a few registers in the tree (flow/cts.tcl), so the
# registers of a copy must be placed together. Placed by its one large net, a gate's
# registers spread out: in the first gated placement a copy found 2.2 registers on
# average within 25 um, and the 2,524 copies loaded the taps late. Each copy made here
# clocks cts_gate_cluster_size registers in name order (the bits of one register lie
# together), and its small clock net keeps them together in placement.
set copy_master [[ord::get_db] findMaster $cts_gate_copy_cell]
set placed_copies 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  if {[string match u_clocking* [$inst getName]] || [string match *u_exchange_* [$inst getName]]} continue
  set gate_net [[$inst findITerm GCLK] getNet]
  set registers [lsort -dictionary -index 0 [lmap iterm [$gate_net getITerms] {
    expr {[$iterm isInputSignal] ? [list [[$iterm getInst] getName] $iterm] : [continue]}
  }]]
  set index 0
  for {set first $cts_gate_cluster_size} {$first < [llength $registers]} {incr first $cts_gate_cluster_size} {
    incr index
    set copy [odb::dbInst_create $block $copy_master [$inst getName]_copy$index]
    foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set copy_net [odb::dbNet_create $block [$inst getName]_copy${index}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach entry [lrange $registers $first [expr {$first + $cts_gate_cluster_size - 1}]] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr placed_copies
  }
}
puts "flow: $placed_copies copies of the register gates before placement"

# check the constraints and supplies
tdi_check_constraints global_place
global_connect
tdi_check_supplies

# place
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# connect the placer's repair buffers
global_connect
tdi_check_supplies

tdi_save global_place
