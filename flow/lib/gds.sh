#!/usr/bin/env bash
# GDS of a level: the final DEF streamed with the kit's cell layouts, and any block's GDS
set -euo pipefail
level=$1
dir=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeram_256x128.lef"
layouts="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds"
layouts="$layouts $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
for block in "$@"; do
  case $block in
    *.lef) lefs="$lefs $block" ;;
    *.gds) layouts="$layouts $block" ;;
  esac
done

# The technology file names its LEFs relative to the DEF's folder, or the vias are lost.
mkdir -p "$dir/objects"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$dir/objects/klayout.lyt" \
  --lef-files $lefs --reference-dir "$dir" --map-files
rm -f "$dir/6_final.gds"

# The SRAM's layout is a kit placeholder with no shapes.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" -rd in_def="$dir/6_final.def" \
  -rd in_files="$layouts" -rd seal_file= -rd out_file="$dir/6_final.part.gds" \
  -rd tech_file="$dir/objects/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" > "$dir/logs/gds.log" 2>&1 || { tail -20 "$dir/logs/gds.log"; exit 1; }
if grep '^\[ERROR\]' "$dir/logs/gds.log"; then
  exit 1
fi
mv "$dir/6_final.part.gds" "$dir/6_final.gds"
