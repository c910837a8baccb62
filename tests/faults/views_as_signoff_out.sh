#!/usr/bin/env bash
# Top views in a sign-off folder's layout
# Links the top's hand-off netlist and parasitics into FOLDER/layout/final.v
# and FOLDER/parasitics/CORNER.spef, where flat timing reads a sign-off run's.
set -euo pipefail

folder="$1"
views="${2:-build/views/melanite}"
top="${3:-$(basename "$views")}"
mkdir -p "$folder/layout" "$folder/parasitics"
ln -sfr "$views/$top.v" "$folder/layout/final.v"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  ln -sfr "$views/${top}_$corner.spef" "$folder/parasitics/$corner.spef"
done
echo "views_as_signoff_out: $views linked into $folder"
