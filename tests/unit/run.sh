#!/bin/bash
# usage: tests/unit/run.sh [lane frontend result top number], with DOA_LANES=2 or 4 for another lane count
# number runs on the RTL of release 1.1 in build/eco1/source (make eco-source), or on that of DOA_RELEASE=1.0
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"

declare -A sources
front="rtl/doa_pkg.sv rtl/doa_ram_256x32.sv rtl/doa_carry_save_tree.sv rtl/doa_prefix_adder.sv rtl/doa_lane.sv rtl/doa_lag_accumulator.sv
  rtl/doa_lag_gather.sv rtl/doa_ingest.sv rtl/doa_covariance.sv tb/models/fakeram7_256x32.sv"
sources[lane]="rtl/doa_pkg.sv rtl/doa_carry_save_tree.sv rtl/doa_prefix_adder.sv rtl/doa_lane.sv tests/unit/lane_tb.sv"
sources[frontend]="$front tests/unit/frontend_tb.sv"
design=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
sources[top]="$design tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
  tests/unit/models/ICGx1_ASAP7_75t_L.sv tests/unit/top_tb.sv"
sources[result]="rtl/doa_pkg.sv rtl/doa_prefix_adder.sv rtl/doa_result.sv tests/unit/result_tb.sv"
release_design=$root/eco/design.json
if [ "${DOA_RELEASE:-1.1}" = 1.0 ]; then
  release_design=$root/design.json
fi
release=$(python3 -c "import json; print(' '.join(json.load(open('$release_design'))['files']))")
sources[number]="$release tb/models/fakeram7_256x32.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
  tests/unit/models/ICGx1_ASAP7_75t_L.sv tests/unit/number_tb.sv"

harnesses=("$@")
if [ ${#harnesses[@]} -eq 0 ]; then
  harnesses=(lane frontend result top)
fi

declare -A detections
for case in workload config_hold malformed extremes sources lag31; do
  detections[$case]=$(python3 "$root/tests/unit/expect.py" $case "$out") || exit 1
done

status=0
for name in "${harnesses[@]}"; do
  files=()
  for file in ${sources[$name]}; do
    files+=("$root/$file")
  done
  if ! verilator --binary ${DOA_LANES:+-DDOA_LANES=$DOA_LANES} --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "${name}_tb" \
      -Mdir "$out/$name" "${files[@]}" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $out/$name.build.log)"
    status=1
    continue
  fi
  runs=("")
  if [ "$name" != lane ] && [ "$name" != number ]; then
    runs=()
    for case in "${!detections[@]}"; do
      runs+=("+case=$case +detections=${detections[$case]}")
    done
  fi
  for plusargs in "${runs[@]}"; do
    log="$out/$name${plusargs:+.${plusargs%% *}}.log"
    log=${log/+case=/}
    (cd "$root" && "$out/$name/V${name}_tb" $plusargs > "$log" 2>&1)
    if grep -q "^PASS" "$log" && ! grep -q "FAIL\|%Error" "$log"; then
      grep "^PASS" "$log"
    else
      echo "FAIL $name $plusargs (see $log)"
      tail -5 "$log"
      status=1
    fi
  done
done
exit $status
