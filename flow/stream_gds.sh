#!/bin/sh
# Streams BUILD/6_final.def to BUILD/6_final.gds with the kit's cell layouts
set -eu

build=$1
asap7=$FLOW_HOME/platforms/asap7
folder=$(realpath "$build")
log=$build/logs/6_stream.log

# Technology file
# KLayout reads the LEFs named in it relative to the DEF's folder, and the generator resolves links,
# so the DEF is passed by its resolved path too.
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" --template "$asap7/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --reference-dir "$build" --lef-files \
  "$asap7/lef/asap7_tech_1x_201209.lef" "$asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
  "$asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" "$asap7/lef/fakeram_256x64.lef" \
  "$asap7/lef/fakeram_256x128.lef"

# Redundant short wire ends, which KLayout's reader would join and lose (see flow/def_short_ends.py)
${PYTHON_EXE:-python3} "$(dirname "$0")/def_short_ends.py" "$folder/6_final.def" "$folder/6_stream.def"

# Stream
# The SRAMs have no layout in the kit and stay empty cells.
rm -f "$build/6_final.gds"
status=0
GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=lce -rd in_def="$folder/6_stream.def" \
  -rd in_files="$asap7/gds/asap7sc7p5t_28_L_220121a.gds $asap7/gds/asap7sc7p5t_28_SL_220121a.gds $asap7/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file= -rd layer_map= -rd tech_file="$build/klayout.lyt" -rd out_file="$build/6_final.gds" \
  -r "$FLOW_HOME/util/def2stream.py" >"$log" 2>&1 || status=$?
cat "$log"

# A LEF that is not found shows only as warnings, and the signal vias are then missing from the
# stream. Every warning but the DEF's finer units, the empty SRAM cells, the macro keep-outs
# (routing blockages, which have no layer in the stream) stops the stage. KLayout's joining of a
# wire's short end segment into the path before it stops it too, since the joined wire loses metal.
if [ $status -ne 0 ] || grep -v -e "DEF UNITS does not match reader DBU" -e "Matches GDS_ALLOW_EMPTY" -e "purpose .BLK. - layer is ignored" "$log" | grep -q -i "warning\|error"; then
  rm -f "$build/6_final.gds"
  echo "Error: streaming gave errors or warnings (see $log)"
  exit 1
fi
