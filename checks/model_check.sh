#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The block's timing model against the flat block's layout, at each corner
# named. CHECK_MODELS names the folder of tmu_CORNER.lib (build/handoff),
# CHECK_FLAT the flat block's database and extraction without their suffix,
# CHECK_LAYOUT the folder of the layout's tables and CHECK_OUT that of the
# model's. A corner's layout table is kept until its database, extraction
# or scripts change, since its session holds the flat block.
models=${CHECK_MODELS:-build/handoff}
flat=${CHECK_FLAT:-build/tmu_flat/6_final}
out=${CHECK_LAYOUT:-build/checks/handoff_model}
tables=${CHECK_OUT:-$out}
mkdir -p $out $tables
status=0

stale() {
  local table=$1
  [ ! -s $table ] && return 0
  for input in $flat.odb $flat.spef checks/model_ports.tcl checks/model_ports.sdc; do
    [ $input -nt $table ] && return 0
  done
  return 1
}

for corner in "$@"; do
  layout=$out/layout_$corner.txt
  if stale $layout; then
    rm -f $layout
    CHECK_CORNER=$corner CHECK_VIEW=layout CHECK_TABLE=$layout CHECK_DATABASE=$flat.odb CHECK_SPEF=$flat.spef \
      openroad -no_init -no_splash -exit -threads 4 checks/model_ports.tcl > $out/layout_$corner.log 2>&1
    if [ ! -s $layout ]; then
      grep -m1 '^FAIL' $out/layout_$corner.log || echo "FAIL handoff_model: $corner: no layout timing, see $out/layout_$corner.log"
      status=1
      continue
    fi
  fi

  liberty=$models/tmu_${corner,,}.lib
  wrapper=$tables/wrapper_$corner.v
  model=$tables/model_$corner.txt
  rm -f $model
  if ! python3 checks/model_wrapper.py $liberty tmu $wrapper > $tables/model_$corner.log 2>&1; then
    echo "FAIL handoff_model: $corner: no wrapper for $liberty, see $tables/model_$corner.log"
    status=1
    continue
  fi
  CHECK_CORNER=$corner CHECK_VIEW=model CHECK_TABLE=$model CHECK_LIBERTY=$liberty CHECK_WRAPPER=$wrapper \
    CHECK_EARLY_LIBERTY=$models/tmu_${corner,,}_early.lib \
    sta -no_init -no_splash -exit checks/model_ports.tcl >> $tables/model_$corner.log 2>&1
  if [ ! -s $model ]; then
    grep -m1 '^FAIL' $tables/model_$corner.log || echo "FAIL handoff_model: $corner: no model timing, see $tables/model_$corner.log"
    status=1
    continue
  fi
  python3 checks/model_compare.py $layout $model $corner || status=1
done
exit $status
