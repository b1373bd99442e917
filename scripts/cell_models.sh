#!/usr/bin/env bash
# Simulation models of the kit's LVT and SLVT cells and RVT registers, from their Liberty functions
#
# Usage: scripts/cell_models.sh FOLDER writes FOLDER/cells.v. read_liberty leaves out the clock gate,
# whose model is sim/ICGx1_ASAP7_75t_L.sv.
set -uo pipefail

folder=${1:?usage: cell_models.sh FOLDER}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$folder/lib" || exit 1

reads=""
for flavour in LVT SLVT; do
  for group in AO_${flavour}_SS_nldm_211120 INVBUF_${flavour}_SS_nldm_220122 OA_${flavour}_SS_nldm_211120 \
               SIMPLE_${flavour}_SS_nldm_211120; do
    if [ ! -s "$folder/lib/$group.lib" ]; then
      gzip -dc "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$folder/lib/$group.lib.part" || exit 1
      mv "$folder/lib/$group.lib.part" "$folder/lib/$group.lib"
    fi
    reads="$reads read_liberty -ignore_miss_func -ignore_miss_data_latch $folder/lib/$group.lib;"
  done
  reads="$reads read_liberty -ignore_miss_func -ignore_miss_data_latch $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib;"
done
# RVT registers, which the ECO stage may use to mend hold
reads="$reads read_liberty -ignore_miss_func -ignore_miss_data_latch $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib;"

rm -f "$folder/cells.v"
TMPDIR=/tmp yosys -q -l "$folder/cells.log" -p "$reads write_verilog -noattr $folder/cells.v" > /dev/null || {
  echo "FAIL: cell models from Liberty (see $folder/cells.log)"
  exit 1
}
