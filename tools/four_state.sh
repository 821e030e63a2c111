#!/usr/bin/env bash
set -euo pipefail

source_dir=$(realpath "$1")
out_dir=$(realpath -m "$2")
shift 2
orders=("$@")
cell_models=${CELL_MODELS:-bench}
cell_dir=${CELL_DIR:-}
threads=${THREADS:-1}
bench=${BENCH:-tb/tie_reset_x_tb.sv}
bench_top=${BENCH_TOP:-tie_reset_x_tb}
design=${DESIGN:-$source_dir/design.json}

mkdir -p "$out_dir"

# The bench's cell models hold a gated clock low under an unknown enable. The kit's
# models (CELL_MODELS=kit) pass unknown pulses that act as edges, and are read where
# they lie, never copied.
if [[ $cell_models == kit && -z $cell_dir ]]; then
  echo "CELL_DIR must name the kit's Verilog cell models" >&2
  exit 2
fi

python3 - "$source_dir" "$cell_models" "$cell_dir" "$bench" "$design" > "$out_dir/sources.f" <<'PY'
import json
import sys
source_dir, cell_models, cell_dir, bench, design_file = sys.argv[1:6]
design = json.load(open(design_file))
for path in design["files"]:
    print(f"{source_dir}/{path}")
for macro in design["macros"]:
    for path in macro.get("model", []):
        print(f"{source_dir}/{path}")
if cell_models == "kit":
    for group in ("INVBUF_RVT_TT_201020", "AO_RVT_TT_201020", "SEQ_RVT_TT_220101"):
        print(f"-v {cell_dir}/asap7sc7p5t_{group}.v")
else:
    for cell in ("ICGx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "AO22x2_ASAP7_75t_R"):
        print(f"{source_dir}/tb/cells/{cell}.sv")
print(f"{source_dir}/{bench}")
PY

failed=0
for order in "${orders[@]}"; do
  log="$out_dir/$order.log"
  status=0
  poppy sim -f "$out_dir/sources.f" --top "$bench_top" -nospecify --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" --seed 1 +release="$order" > "$log" 2>&1 || status=$?
  result=$(grep -E "^(PASS|FAIL) " "$log" | tail -1 || true)
  if [[ $status -ne 0 || $result != PASS* ]]; then
    failed=1
    grep -E "^(ERROR|unknown:)" "$log" | head -40 || true
    if [[ $status -ne 0 ]]; then
      echo "FAIL reset unknown check ($order release): simulator exit $status, see $log"
    else
      echo "${result:-FAIL reset unknown check ($order release): no result, see $log}"
    fi
  else
    echo "$result"
  fi
done

exit $failed
