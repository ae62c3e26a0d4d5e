#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# each check must fail on its bad input with its own FAIL line; a crash
# or another part's failure does not count. Controls repair one part and
# must pass it.
python_check="openroad -python -no_splash -no_init -exit"
tcl_check="openroad -no_init -no_splash -exit -threads 4"
cases=build/checks/cases
mkdir -p $cases
slice=$(python3 checks/stages.py tmu_slice selftest) || { echo "$slice"; exit 1; }
top=$(python3 checks/stages.py tmu selftest) || { echo "$top"; exit 1; }
passed=0
failed=0

# plant CASE SOURCE: a copy of SOURCE with the case's fault, same file name
plant() {
  planted=$cases/$1/$(basename "$2")
  $python_check tests/cases/checks/plant.py "$1" "$2" "$planted" > $cases/$1.plant.log 2>&1
}

plant_alert() {
  planted=$cases/alert_$1/$(basename "$2")
  CHECK_CASE=$1 CHECK_SOURCE=$2 CHECK_OUTPUT=$planted $tcl_check tests/cases/checks/alert_path.tcl \
    > $cases/alert_$1.plant.log 2>&1
}

# a block of the sensor alone, from its LEF as drawn or without its OBS
sensor_alone() {
  planted=$cases/sensor_$1/2_floorplan.odb
  $python_check tests/cases/checks/sensor_alone.py $1 $planted > $cases/sensor_$1.plant.log 2>&1
}

# expect NAME PATTERN COMMAND...: the command's output has a line that
# matches PATTERN, and a FAIL pattern also needs exit status 1
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > $cases/$name.log 2>&1
  local status=$?
  local line
  line=$(grep -E -m1 "$pattern" $cases/$name.log)
  if [ -n "$line" ] && { [[ $pattern == ^PASS* ]] || [ $status -eq 1 ]; }; then
    echo "ok      $name: $line"
    passed=$((passed + 1))
  else
    echo "MISSED  $name: no line '$pattern' with the right exit status ($status); see $cases/$name.log"
    failed=$((failed + 1))
  fi
}

# 1 SLVT share
plant slvt_heavy $slice
expect slvt_heavy '^FAIL slvt_share: tmu_slice .*cells SLVT' $python_check checks/vt_share.py --level tmu_slice $planted

# 2 slice utilisation, far from and near the limit
plant utilisation_low $slice
expect utilisation_low '^FAIL slice_utilisation: .*at RTL freeze' $python_check checks/slice_utilisation.py $planted
plant utilisation_near $slice
expect utilisation_near '^FAIL slice_utilisation: .*at RTL freeze' $python_check checks/slice_utilisation.py $planted

# 3 outline ratio
plant outline_tall $top
expect outline_tall '^FAIL outline_ratio: ' $python_check checks/outline_ratio.py $planted

# 4 channel widths
plant channel_wide $top
expect channel_wide '^FAIL channel_width: tmu north channel' $python_check checks/channel_width.py $planted

# 5 sensor halo and M1 to M3 wires
plant halo_missing $top
expect halo_missing '^FAIL sensor_halo: no hard placement blockage' $python_check checks/sensor_halo.py $planted
plant halo_intruder $top
expect halo_intruder '^FAIL sensor_halo: [1-9][0-9]* row cells overlap' $python_check checks/sensor_halo.py $planted
plant halo_exact $top
expect halo_exact '^PASS sensor_halo: placement blockage' $python_check checks/sensor_halo.py $planted
sensor_alone no_obstructions
expect sensor_no_obstructions '^FAIL sensor_halo: routing blockage .*open on M1, M2, M3' \
  $python_check checks/sensor_halo.py $planted
sensor_alone as_drawn
expect sensor_as_drawn '^PASS sensor_halo: routing blockage' $python_check checks/sensor_halo.py $planted
plant wire_m2 $top
expect wire_m2 '^FAIL sensor_wires: .* 1 of [0-9]+ routed signal nets have M1 to M3 metal' \
  $python_check checks/sensor_wires.py $planted
plant wire_m4 $top
expect wire_m4 '^PASS sensor_wires: .* 0 of [0-9]+ routed' $python_check checks/sensor_wires.py $planted

# 6 sensor supply drop
expect drop_high '^FAIL sensor_drop: u_sensor/VDD on VDD' python3 checks/sensor_drop.py --ir tests/cases/checks/sensor_drop_high
expect drop_low '^PASS sensor_drop: u_sensor/VDD on VDD' python3 checks/sensor_drop.py --ir tests/cases/checks/sensor_drop_low
expect drop_missing '^FAIL sensor_drop: no IR results' python3 checks/sensor_drop.py --ir $cases/no_such_run/ir

# 7 alert path slack
plant_alert far $top
expect alert_far '^FAIL alert_slack: flop A to the tap_ready register: .*setup slack -' \
  env CHECK_DATABASE=$planted $tcl_check checks/alert_slack.tcl
plant_alert cut $top
expect alert_cut '^FAIL alert_slack: .*no path flop A to the tap_ready register' \
  env CHECK_DATABASE=$planted $tcl_check checks/alert_slack.tcl

# 8 floorplan and scan targets
for fault in pin_east:pins macro_turned:'macro orientation' slice_unmirrored:'slice copies' \
  sensor_off_centre:sensor layers_high:'routing layers' scan_plain:scan; do
  plant ${fault%%:*} $top
  expect ${fault%%:*} "^FAIL floorplan_targets: ${fault#*:}:" $python_check checks/floorplan_targets.py $planted
done
plant layers_legal $top
expect layers_legal '^PASS floorplan_targets: routing layers:' $python_check checks/floorplan_targets.py $planted

# 9 hand-off timing model against the flat block's layout, SS: one setup
# arc made 20 ps longer, and the model as written
planted=$cases/model_late_setup/tmu_ss.lib
mkdir -p $(dirname $planted)
python3 tests/cases/checks/model_arc.py build/handoff/tmu_ss.lib $planted > $cases/model_late_setup.plant.log 2>&1
cp build/handoff/tmu_ss_early.lib $(dirname $planted)/
expect model_late_setup '^FAIL handoff_model: SS setup of inputs: .*worst difference -(1[89]|2[0-9])\.[0-9] ps' \
  env CHECK_MODELS=$(dirname $planted) CHECK_OUT=$(dirname $planted) bash checks/model_check.sh SS
expect model_as_written '^PASS handoff_model: SS setup of inputs' \
  env CHECK_OUT=$cases/model_as_written bash checks/model_check.sh SS

# 10 released slice views against the rebuilt slice's: one capacitance
# changed in the released SS view, then the released views as they stand
planted=$cases/views_changed
mkdir -p $planted
cp views/tmu_slice/* $planted/
sed -i '0,/capacitance : [0-9.]*/s//capacitance : 9.999/' $planted/tmu_slice_ss.lib
expect views_changed '^FAIL tmu_slice_ss.lib: line [0-9]+ differs' \
  python3 flow/scripts/release_views.py compare build/tmu_slice/views $planted
expect views_as_released '^PASS tmu_slice_ss.lib: ' \
  python3 flow/scripts/release_views.py compare build/tmu_slice/views views/tmu_slice

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
