{
  "top": "tdi",
  "files": [
    "rtl/tdi_pkg.sv",
    "rtl/tdi_sram_512x32.sv",
    "rtl/tdi_clock_gate.sv",
    "rtl/tdi_register_gate.sv",
    "rtl/tdi_clocking.sv",
    "rtl/tdi_input.sv",
    "rtl/tdi_write_engine.sv",
    "rtl/tdi_pointer_table.sv",
    "rtl/tdi_read_engine.sv",
    "rtl/tdi_bank_scheduler.sv",
    "rtl/tdi_release.sv",
    "rtl/tdi.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tdi_tb",
    "files": ["tb/tdi_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=cti", "+test=backpressure", "+test=switch",
                 "+test=refused", "+test=fec5", "+test=reset", "+test=sync", "+test=queues", "+test=frames",
                 "+test=hti_full"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tdi_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_release_cycles_per_cell", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
