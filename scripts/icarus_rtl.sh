# RTL and SRAM model for Icarus runs, sourced by the RTL simulation scripts
# The caller sets PDK_ROOT, works from the project root and has made $out/rtl
# and $out/models.

sram_model="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
cells_dir="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# Copy the RTL named in design.json into $1/rtl and list it in sources
# A file of the same name in folder $2, when given, replaces the one in rtl/.
icarus_collect_rtl() {
  local out=$1
  local override=$2
  sources=()
  for file in $(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); do
    local name
    name=$(basename "$file")
    if [ -n "$override" ] && [ -f "$override/$name" ]; then
      cp "$override/$name" "$out/rtl/$name"
      echo "icarus_rtl: $name from $override"
    else
      cp "$file" "$out/rtl/$name"
    fi
    sources+=("$out/rtl/$name")
  done
}

# Write the SRAM model that Icarus can compile into $1/models
# The model uses mem in a $display before declaring it, which Icarus cannot
# bind, so the run-time copy declares it first. VERBOSE 0 drops the access log.
icarus_sram_model() {
  local out=$1
  local declaration='reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];'
  grep -qF "$declaration" "$sram_model"
  grep -vF "$declaration" "$sram_model" \
    | sed -e "s/^\(  parameter T_HOLD = .*\)$/\1\n  $declaration/" \
          -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    > "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  grep -qF "$declaration" "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
}
