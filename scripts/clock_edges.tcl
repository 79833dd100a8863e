# Mulanje-TDI clock latency of a register clock pin at the edge that opens it
#
# A flip-flop's CLK and an SRAM's clk0 and clk1 take the rising edge. A lockup latch
# (dlxtn) is open while GATE_N is low, so it opens at the clock's falling edge, and its
# latency is counted there, as sign-off's clock figures count it. The latency is the
# arrival at that edge less the edge's time in the clock's waveform. A pin of any other
# kind stops the caller, so that no new sink is counted at the wrong edge.

proc tdi_opening_edge {pin} {
  set port [get_property $pin lib_pin_name]
  switch -- $port {
    CLK - clk0 - clk1 { return rise }
    GATE_N { return fall }
    default { error "clock_edges: no opening edge is known for [get_full_name $pin] (pin $port)" }
  }
}

# The latency at the opening edge, or "" when the pin has no single clock or no arrival.
proc tdi_sink_latency {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return "" }
  set edge [tdi_opening_edge $pin]
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || $arrival eq "INF"} { return "" }
  # The arrival updates the timing, which gives a generated clock its waveform; the
  # edge's time is in seconds and the arrival in the user's unit (ns).
  return [expr {$arrival - [sta::time_sta_ui [[lindex $clocks 0] time $edge]]}]
}
