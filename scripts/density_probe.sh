#!/bin/bash
# Density estimate of a routed database ahead of sign-off: DEF, GDS with the
# cells, seal ring and fill as `make gds` draws them, then scripts/window_density.py.
# usage: scripts/density_probe.sh ODB OUTPUT_FOLDER [JOBS]   (from the repository's top)
set -euo pipefail
odb=$(realpath "$1")
out=$(realpath -m "$2")
jobs=${3:-4}
mkdir -p "$out"
cat > "$out/def.tcl" <<TCL
source flow/common.tcl
read_db $odb
write_def $out/tsi24.def
TCL
openroad -no_init -no_splash -exit -threads 2 "$out/def.tcl" > "$out/def.log" 2>&1
klayout -b -r flow/stream.py -rd def_file="$out/tsi24.def" -rd gds_file="$out/merged.gds" > "$out/stream.log" 2>&1
die=$(awk '/^DIEAREA/ {print $7 / 1000, $8 / 1000; exit}' "$out/tsi24.def")
kit_scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
kit_klayout() {
  PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz "$@"
}
kit_klayout -r "$kit_scripts/sealring.py" -rd width="${die% *}" -rd height="${die#* }" \
  -rd input="$out/merged.gds" -rd output="$out/sealed.gds" > "$out/sealring.log" 2>&1
klayout -b -r flow/fill.py -rd input_file="$out/sealed.gds" -rd output_file="$out/own_fill.gds" > "$out/fill.log" 2>&1
kit_klayout -r "$kit_scripts/filler.py" -rd output_file="$out/kit_fill.gds" -rd no_activ "$out/own_fill.gds" \
  > "$out/kit_fill.log" 2>&1
"$PYTHON_EXE" flow/metal_fill.py "$out/kit_fill.gds" "$out/filled.gds" "$jobs" > "$out/metal_fill.log" 2>&1
"$PYTHON_EXE" scripts/window_density.py "$out/filled.gds" | tee "$out/density.txt"
