#!/bin/sh
# ============================================================================
# kit_cells.sh  Simulation models of the kit cells that the RTL names
# ============================================================================
#
# The kit ships Verilog models for its RVT cells only, and their flops take D
# and CLK through nets that only timing checks drive. The models for the
# threshold variants named in rtl/ are made from them in the folder given, with
# those nets tied to the pins and the timing checks left out.

set -e
output=${1:?output folder}
source=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell
root=$(dirname "$0")/..
mkdir -p "$output"

# Threshold variants in use
variants=$(grep -oh '_ASAP7_75t_[A-Z]*\b' "$root"/rtl/*.sv | sort -u | sed 's/_ASAP7_75t_//')

for variant in $variants; do
  for library in "$source"/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$library" .v)
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$variant/g" \
        -e "s/\baltos_\([a-z0-9_]*\)/altos_${variant}_\1/g" \
        -e 's/\bdelayed_\([A-Za-z0-9]*\)/\1/g' \
        -e '/\$setuphold\|\$width\|\$recrem\|\$recovery\|\$removal\|\$setup\|\$hold\|\$period/d' \
        "$library" > "$output/${name}_$variant.v"
  done
done
ls "$output"/*.v
