#!/usr/bin/env bash
# Hand-off view checks on broken views

set -u
cd "$(dirname "$0")/../../.."

views=${TDI_VIEWS_DIR:-build/views/handoff}
work=${TDI_VIEWS_TEST_WORK:-$(mktemp -d)}
passed=0
failed=0

for file in tdi.lef tdi.v tdi_func.sdc tdi_shift.sdc tdi_ss_100C_1v60.lib tdi_ff_n40C_1v95.lib tdi_ss_100C_1v60.spef; do
  if [ ! -f "$views/$file" ]; then
    echo "views test: $views/$file is missing, run make views first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
views=$(cd "$views" && pwd)

# Make a copy of the views with links to the good files, for one broken file.
copy_views() {
  local name=$1
  mkdir -p "$work/$name"
  for file in "$views"/*; do
    ln -s "$file" "$work/$name/$(basename "$file")"
  done
  rm "$work/$name/$2"
}

# Run the check on one broken copy. It must fail and name every expected fault.
expect_failure() {
  local name=$1
  shift
  local options=()
  while [ "$1" != "--" ]; do
    options+=("$1")
    shift
  done
  shift
  echo "views test: $name"
  if scripts/views_check.sh --views "$work/$name" --out "$work/$name.out" "${options[@]}" > "$work/$name.log" 2>&1; then
    echo "views test: $name passes"
    failed=$((failed + 1))
    return
  fi
  if ! grep -q "^VIEWS-CHECK FAIL" "$work/$name.log"; then
    echo "views test: $name stops without a verdict"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
    return
  fi
  local expected
  for expected in "$@"; do
    if ! grep -q -- "$expected" "$work/$name.log"; then
      echo "views test: $name fails without '$expected'"
      grep "FAIL" "$work/$name.log" | head -5
      failed=$((failed + 1))
      return
    fi
    echo "views test: $name fails with '$(grep -m1 -- "$expected" "$work/$name.log")'"
  done
  passed=$((passed + 1))
}

# move one cell input pin up to met5
copy_views pin_layer tdi.lef
awk '/^  PIN in_data\[5\]$/ { inside = 1 } inside && /LAYER met3/ { sub(/met3/, "met5") }
     /^  END in_data\[5\]$/ { inside = 0 } { print }' "$views/tdi.lef" > "$work/pin_layer/tdi.lef"
expect_failure pin_layer --only abstract -- "pin in_data\[5\] has a shape on met5, above met4"

# move the lowest VDD strap 1 um off the chip's grid
copy_views strap_offset tdi.lef
sed 's/RECT  0 23.4 2849.7 26.6 ;/RECT  0 24.4 2849.7 27.6 ;/' "$views/tdi.lef" > "$work/strap_offset/tdi.lef"
expect_failure strap_offset --only abstract -- "VDD shape at y = 26.000 um reaches the edge off the chip's grid" \
  "VDD has no full-width strap at y = 25.0 um"

# make the abstract taller than the die
copy_views size tdi.lef
sed 's/^  SIZE 2849.7 BY 2042.72 ;/  SIZE 2849.7 BY 2050 ;/' "$views/tdi.lef" > "$work/size/tdi.lef"
expect_failure size --only abstract -- "size is 2849.700 x 2050.000 um"

# give one memory port input the output budget
copy_views budget tdi_func.sdc
sed '/^set_input_delay 6.0000 .* -max .*\[get_ports {mem_slot_valid}\]$/s/^set_input_delay 6.0000/set_input_delay 5.0000/' \
  "$views/tdi_func.sdc" > "$work/budget/tdi_func.sdc"
expect_failure budget --only sdc --mode func -- \
  "port mem_slot_valid has a max input delay of 5.0000 ns on clk_core, not 6.0 ns on clk_core"

# name a port that the netlist lacks
copy_views unmatched tdi_shift.sdc
sed '/-max .*\[get_ports {in_cfg}\]$/s/{in_cfg}/{in_config}/' "$views/tdi_shift.sdc" > "$work/unmatched/tdi_shift.sdc"
expect_failure unmatched --only sdc --mode shift -- "read back: .*port 'in_config' not found" \
  "port in_cfg has no max input delay"

# add a constraint that the check does not know
copy_views unknown_line tdi_func.sdc
{ cat "$views/tdi_func.sdc"; echo "set_false_path -from [get_ports {sync}]"; } > "$work/unknown_line/tdi_func.sdc"
expect_failure unknown_line --only sdc --mode func -- "unparsed line 591: set_false_path"

# break one setup figure and drop the arcs of one pin
copy_views model_arcs tdi_ss_100C_1v60.lib
if python3 tests/cases/views/break_model.py "$views/tdi_ss_100C_1v60.lib" "$work/model_arcs/tdi_ss_100C_1v60.lib"; then
  expect_failure model_arcs --only models --corner ss_100C_1v60 -- "mem_slot_valid rise setup is" \
    "in_data\[7\] has no rise setup arc in the model"
else
  echo "views test: could not write the broken model"
  failed=$((failed + 1))
fi

# hand the fast model over as the slow one
copy_views wrong_corner tdi_ss_100C_1v60.lib
sed 's/^library (tdi_ff_n40C_1v95)/library (tdi_ss_100C_1v60)/' "$views/tdi_ff_n40C_1v95.lib" > "$work/wrong_corner/tdi_ss_100C_1v60.lib"
expect_failure wrong_corner --only models --corner ss_100C_1v60 -- "mem_req_valid rise output is .* in the model and"

# give the model's earliest clock the latency of the clk_core registers alone
copy_views clock_tree tdi_ss_100C_1v60.lib
awk '/timing_type : min_clock_tree_path;/ { inside = 1 }
     inside && /values\("/ { sub(/values\("[0-9.]+"\)/, "values(\"2.16590\")"); inside = 0 } { print }' \
  "$views/tdi_ss_100C_1v60.lib" > "$work/clock_tree/tdi_ss_100C_1v60.lib"
expect_failure clock_tree --only models --corner ss_100C_1v60 -- "clk_core rise min_clock_tree_path is 2.1659 ns in the model"

# take the port's own net off one output pin of the model
copy_views pin_capacitance tdi_ss_100C_1v60.lib
awk '/pin\("scan_out\[6\]"\)/ { inside = 1 }
     inside && /capacitance :/ { sub(/capacitance : [0-9.]+;/, "capacitance : 0.0000;"); inside = 0 } { print }' \
  "$views/tdi_ss_100C_1v60.lib" > "$work/pin_capacitance/tdi_ss_100C_1v60.lib"
expect_failure pin_capacitance --only models --corner ss_100C_1v60 -- "scan_out\[6\] capacitance is 0.0000 pF in the model"

# put one output's tables back on the external load alone, so that its pin counts the wire twice
copy_views output_axis tdi_ss_100C_1v60.lib
python3 - "$views/tdi_ss_100C_1v60.lib" "$work/output_axis/tdi_ss_100C_1v60.lib" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("dm_data[11]")')
end = text.index('pin(', start + 1)
pin = text[start:end]
capacitance = float(re.search(r"capacitance : ([0-9.]+);", pin).group(1))
def back(match):
    values = [float(value) - capacitance for value in match.group(1).split(",")]
    return 'index_1("' + ",  ".join(f"{value:.5f}" for value in values) + '")'
open(sys.argv[2], "w").write(text[:start] + re.sub(r'index_1\("([^"]*)"\)', back, pin) + text[end:])
PYTHON
expect_failure output_axis --only models --corner ss_100C_1v60 -- "dm_data\[11\] rise output is .* in the model and"

# break the Liberty syntax of one line
copy_views model_syntax tdi_ss_100C_1v60.lib
sed '0,/timing_type : setup_rising;/s//timing_type setup_rising;/' "$views/tdi_ss_100C_1v60.lib" > "$work/model_syntax/tdi_ss_100C_1v60.lib"
expect_failure model_syntax --only models --corner ss_100C_1v60 -- "unparsed line [0-9]* of tdi_ss_100C_1v60.lib: timing_type setup_rising;"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
