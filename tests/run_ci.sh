#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci: $name: started $(date +%T)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name: PASS"
    passed=$((passed + 1))
  else
    echo "ci: $name: FAIL (log: $out/$name.log)"
    tail -n 20 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# start the function checks of both levels beside the flow
signoff run signoff/unimak_pcs.toml --only lock,design,bench,coverage,mutants --out "$out/pcs_function" -j 6 \
  > "$out/pcs_function.log" 2>&1 &
pcs_function=$!
signoff run signoff/unimak_lane.toml --only lock,design,bench,coverage,mutants --out "$out/lane_function" -j 3 \
  > "$out/lane_function.log" 2>&1 &
lane_function=$!

# compare the committed cases with their generator
step cases python3 model/gen_cases.py --check

# the router reaches every SRAM pin in the floorplan's orientations
step sram_pin_access make --no-print-directory sram-pin-access

# take the partition through placement and hold it to the floorplan and scan targets
step lane_place make --no-print-directory NUM_CORES=4 lane-place
step lane_place_checks make --no-print-directory NUM_CORES=4 lane-place-checks
step lane_floorplan env LEVEL=lane ODB=build/unimak_lane/3_place.odb SETTINGS=flow/unimak_lane/config.mk \
  timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl
step lane_early signoff run signoff/unimak_lane.toml --early build/unimak_lane/3_place.odb --out "$out/lane_early" -j 4

# hold the top's constraints to its limits on its synthesized netlist
step pcs_synth make --no-print-directory NUM_CORES=4 pcs-synth
step pcs_early signoff run signoff/unimak_pcs.toml --early build/unimak_pcs/1_synth.v --out "$out/pcs_early" -j 4

# collect the function checks
for level in pcs lane; do
  pid_name=${level}_function
  echo "ci: ${level}_function: waiting"
  if wait "${!pid_name}"; then
    echo "ci: ${level}_function: PASS"
    passed=$((passed + 1))
  else
    echo "ci: ${level}_function: FAIL (log: $out/${level}_function.log)"
    failed=$((failed + 1))
  fi
  tail -n 12 "$out/${level}_function.log"
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
