#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# metal_eco.sh  Release 1.3.1 change on the release 1.3 layout
# ----------------------------------------------------------------------------
#   metal_eco.sh BASE_DEF OUT_DIR
# The layout run (ECO_LAYOUT_RUN), views and kit files come from make.

set -euo pipefail

base=$1
out=$2
work=$out/work
final=$out/final
lefs="--lef $TECH_LEF --lef $SC_LEF"
for lef in $ADDITIONAL_LEFS; do
  lefs="$lefs --lef $lef"
done

rm -rf "$work" "$final"
mkdir -p "$work"

# Base must be release 1.3's layout, shape for shape
if ! python3 scripts/fingerprint_layout.py --lef "$TECH_LEF" "$base" \
       --out "$work/base_fingerprint.txt" --check eco/base_fingerprint.txt > "$work/base_check.log" 2>&1; then
  cat "$work/base_check.log"
  echo "metal_eco: base $base differs from the release 1.3 fingerprint, change refused"
  exit 1
fi
tail -n 1 "$work/base_check.log"

# Gate patch onto the spares, cuts and the scratch layout
python3 eco/metal_eco.py patch --base "$base" $lefs --liberty "${SLOW_LIB_FILES%% *}" \
  --out "$work" | tee "$work/patch.log"

# Branches routed one at a time with every other wire held, and spliced
python3 eco/metal_eco.py route --patched "$work/patched.def" --connections "$work/connections.txt" $lefs \
  --router "$ECO_LAYOUT_RUN eco/route_branches.tcl" --work "$work" --out "$work/routed.def"

# Fill redone on the branch layers, and the final files
python3 -c "
import json, sys
rules = json.load(open('$FILL_RULES'))
rules['layers'] = {name: layer for name, layer in rules['layers'].items() if name in sys.argv[1:]}
json.dump(rules, open('$work/fill.json', 'w'), indent=2)" $ECO_FILL_LAYERS
ECO_ROUTED_DEF=$work/routed.def FILL_RULES=$work/fill.json ECO_DIR=$work ECO_FINAL_DIR=$final \
  $ECO_LAYOUT_RUN eco/finish.tcl > "$work/finish.log" 2>&1 || {
  tail -n 20 "$work/finish.log"; echo "metal_eco: final files not written"; exit 1; }
grep -e '^fill' -e '^antenna' "$work/finish.log"
if ! grep -q '^antenna violations: 0$' "$work/finish.log"; then
  echo "metal_eco: antenna violations on the changed layout"
  exit 1
fi
cp "$work/used_spares.txt" "$work/patch.txt" "$out/"
