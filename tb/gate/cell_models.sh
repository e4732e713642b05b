#!/bin/bash
# Cell models of every threshold flavour

set -eu
folder=$1
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
       asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v"
mkdir -p "$folder"
: > "$folder/cells.f"

for file in $files; do
    if [ ! -f "$stdcell/$file" ]; then
        echo "cell_models: missing $stdcell/$file"
        exit 1
    fi
    echo "$stdcell/$file" >> "$folder/cells.f"

    # Rename each RVT model for the LVT and SLVT cells
    # The kit has Verilog models for its RVT cells only, and the other flavours have the same functions.
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$stdcell/$file" > "$folder/${file%.v}_$flavour.v"
        echo "$folder/${file%.v}_$flavour.v" >> "$folder/cells.f"
    done
done
echo "cell_models: $(cat $(cat "$folder/cells.f") | grep -c '^module') models listed in $folder/cells.f"
