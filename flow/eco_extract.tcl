# Mulanje-TDI extraction for the slew ECO

source flow/load.tcl
source flow/settings.tcl
tdi_open antenna

# extract each corner
# The extraction rewrites the routed wires, and the detailed router then stops on them
# (DRT-1010, non-orthogonal wire), so the ECO reads these files in a session of its own.
# The cuts get the kit's resistances, which the technology LEF leaves out.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $tdi_build/eco_$corner.spef
  puts "flow: wrote $tdi_build/eco_$corner.spef"
}
