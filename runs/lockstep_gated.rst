Lockstep of the gated RTL with release 1.1
==========================================

``make lockstep`` runs the RTL of the working tree beside release 1.1's
(commit a1aee8f) under the same stimulus and compares every output port of
``tdi`` at every falling clk_core edge with four-state equality
(scripts/lockstep.sh, tests/cases/lockstep/tdi_lockstep.sv). The stimulus
is every run of the testbench (Verilator, the kit cells as sign-off models
them) and the handover and four-state benches (Icarus, the kit's own
Verilog). Each bench must also pass on its own terms.

It was run on the gated RTL of release 1.2 (157 register gates, core_word
ungated), on 4 threads:

=================== ============ ========= ========
run                  simulator    cycles    result
=================== ============ ========= ========
handover hti         Icarus         14,133   pass
handover cti         Icarus          7,637   pass
four_state           Icarus            608   pass
workload             Verilator      76,922   pass
latency              Verilator      11,082   pass
cti                  Verilator      38,009   pass
backpressure         Verilator     312,442   pass
switch               Verilator     120,638   pass
refused              Verilator      73,342   pass
fec5                 Verilator     118,062   pass
reset                Verilator      19,657   pass
sync                 Verilator      21,426   pass
queues               Verilator      74,246   pass
frames               Verilator      43,634   pass
hti_full             Verilator     348,418   pass
=================== ============ ========= ========

::

  lockstep: reference a1aee8f, 15 runs, 0 failed (0 with a mismatch), 104 s in all
  LOCKSTEP PASS

No port differed in any of the 1,263,560 compared cycles. ``make
lockstep-broken`` inverts bit 0 of mem_req_wdata on writes to bank 3 in
the run-time copy, and every run then ends in a mismatch (for example
``MISMATCH in cycle 781 (9763000): mem_req_wdata is 4100004b, the
reference gives 4100004a`` in the workload run) and LOCKSTEP FAIL.

What the lockstep does not cover: Verilator has no unknown values, so
four-state differences are seen only in the three Icarus runs; scan_en is
low in every bench, so scan shift is covered only by the scan shift run on
the final netlist; the benches change inputs at the falling edge, so a
combinational path from an input to an output would be missed (the block
has none by its interface specification).

The testbench itself (``signoff run --only lock,design,bench``) passed on
the same RTL with every run's log equal to 1.1's line for line, apart from
Verilator's time and path lines: workload 8.165 and 8.061 cycles per cell,
latency 9, and every throughput window the same. ``make four-state`` and
``make handover`` passed.
