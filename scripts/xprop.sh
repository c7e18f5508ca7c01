#!/bin/bash
# Four-state RTL simulation in Icarus: scripts/xprop.sh WORK_DIR [PATCH]
set -euo pipefail

work=$1
patch=${2:-}
rm -rf "$work/rtl"
mkdir -p "$work/rtl"

# RTL copy, in the order of the design description
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/talc_fas.json"))["files"]))')
for file in $files; do
  mkdir -p "$work/rtl/$(dirname "$file")"
  cp "$file" "$work/rtl/$file"
done
if [ -n "$patch" ]; then
  patch -s -d "$work/rtl" -p1 < "$patch"
fi

# Icarus 13 reads a constant imported with talc_slice_pkg::* as unknown where it stands in a port
# connection, so the copy names the package at every use in the files that import it.
package=rtl/slice/talc_slice_pkg.sv
names=$(grep -oP '^\s*(localparam|parameter)\s+[^=]*?\b\K[A-Z_][A-Z0-9_]*(?=\s*=)' "$package" | paste -sd'|')
for file in $files; do
  if [ "$file" != "$package" ] && grep -q "import talc_slice_pkg::\*" "$work/rtl/$file"; then
    perl -pi -e "s/(?<![.\w:])\b($names)\b/talc_slice_pkg::\$1/g" "$work/rtl/$file"
  fi
done

# The kit's clock gate model and its latch primitive, read as they are. The primitive is
# defined twice in that file, so only the first copy is taken.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
awk '/^primitive altos_latch \(/ && !seen { copy = 1 } copy { print } /^endprimitive/ && copy { copy = 0; seen = 1 }' "$kit" > "$work/icg.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit" >> "$work/icg.v"
grep -q "^module ICGx1_ASAP7_75t_R " "$work/icg.v" || { echo "xprop: no ICGx1 model in $kit"; exit 1; }

# Build and run
sources=()
for file in $files; do
  sources+=("$work/rtl/$file")
done
if ! iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb "${sources[@]}" scripts/fakeram_256x128.v "$work/icg.v" \
    scripts/xprop_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "constant selects" "$work/compile.log" | tail -20
  echo "xprop: compile failed"
  exit 1
fi
vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1 || true
grep -v "finish called" "$work/sim.log" | tail -15
grep -q "^XPROP PASS" "$work/sim.log"
