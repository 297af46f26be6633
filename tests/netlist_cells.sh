#!/bin/sh
# ============================================================================
# netlist_cells.sh  Kit cell models for every threshold variant of a netlist
# ============================================================================

set -e
output=${1:?output folder}
netlist=${2:?netlist}
root=$(dirname "$0")/..

# Models of the variants that the RTL names
"$root"/tb/kit_cells.sh "$output" > /dev/null
reference=$(ls "$output"/*.v | head -n 1 | sed 's/.*_\([A-Z]*\)\.v$/\1/')

# The timing part of each model goes, because the scan flops declare some of
# its nets twice once the delayed pins are tied. Each variant gets its own
# primitive guards, or only the first variant read would define its
# primitives.
for variant in $(grep -oh '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  for model in "$output"/*_"$reference".v; do
    copy=$(echo "$model" | sed "s/_$reference\.v\$/_$variant.v/")
    sed -e "s/_ASAP7_75t_$reference\b/_ASAP7_75t_$variant/g" \
        -e "s/\baltos_${reference}_/altos_${variant}_/g" \
        -e "s/_udp_def_altos_/_udp_def_${variant}_altos_/g" \
        -e '/\/\/ Timing/,/endspecify/d' \
        "$model" > "$copy.tmp"
    mv "$copy.tmp" "$copy"
  done
done
ls "$output"/*.v
