#!/usr/bin/env bash
# Full sign-off run
# Usage: scripts/signoff.sh [LEVEL...]  (from make signoff, after the flow has written each level's final
#        database and GDS; LEVEL is a configuration's name under signoff/, pianette_rxfe by default)
set -uo pipefail
cd "$(dirname "$0")/.."

levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(pianette_rxfe)
fi
threads=${THREADS:-8}
openroad_run="openroad -no_init -no_splash -exit"
summary=()
failed=0

# Run one step into its log and record pass, open or fail
# A failing project script is open when tb/pending lists its key, and a failure otherwise.
step() {
  local name=$1
  local key=$2
  shift 2
  echo "signoff: $level $name running, log in $out/$name.log"
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    result=pass
    if grep -q "^SIGNOFF OPEN" "$out/$name.log"; then
      result=open
    fi
  elif grep -q "^$key[[:space:]]" tb/pending 2>/dev/null; then
    result=open
  else
    result=fail
    failed=1
  fi
  echo "signoff: $level $name $result in $(( $(date +%s) - start )) s"
  grep -E "FAIL|PASS|SIGNOFF" "$out/$name.log" | tail -3 | sed 's/^/  /'
  summary+=("$(printf '%-20s %-18s %s' "$level" "$name" "$result")")
}

# Sign off one level: the signoff command on every check, then the project's scripts
# A level other than pianette_rxfe builds into build/LEVEL, and its project scripts' keys in
# tb/pending carry its suffix.
sign_off_level() {
  level=$1
  build=build/$level
  config=signoff/$level.toml
  signoff_out=build/signoff/$level
  out=$build/signoff_scripts
  prefix=${level#pianette_rxfe}
  prefix=${prefix#_}
  prefix=${prefix:+${prefix}_}
  design=design.json
  mkdir -p "$out"

  # Check the inputs
  for file in "$config" "$build/final.odb" "$build/final.gds" "$design"; do
    if [ ! -s "$file" ]; then
      echo "signoff: $file is missing, so $level cannot be judged"
      summary+=("$(printf '%-20s %-18s %s' "$level" inputs fail)")
      failed=1
      return
    fi
  done

  # Run the signoff command on every check, and record its figures
  # SIGNOFF_RELEASE=1 applies the release bars instead, under which an open item fails. A release run
  # compares its figures with the record, so it cannot write one.
  local mode=(--record)
  if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    mode=(--release)
  fi
  step signoff "$level:" signoff run "$config" "${mode[@]}" -j "$threads"

  # Lane spread and core clock tree at each corner, on the parasitics that the signoff run extracted
  # The flow's slow and fast corners are the kit's ss and ff.
  declare -A kit_corner=([slow]=ss_100C_1v60 [fast]=ff_n40C_1v95)
  for corner in slow fast; do
    spef=$signoff_out/parasitics/${kit_corner[$corner]}.spef
    if [ ! -s "$spef" ]; then
      echo "signoff: $spef is missing, so the $corner corner's clock scripts cannot run"
      summary+=("$(printf '%-20s %-18s %s' "$level" "clocks_$corner" fail)")
      failed=1
      continue
    fi
    step lane_spread_$corner ${prefix}lane_spread env LANE_DATABASE="$build/final.odb" LANE_CORNER=$corner \
      LANE_SPEF="$spef" $openroad_run scripts/lane_spread.tcl
    step core_clock_$corner ${prefix}core_clock env CLOCK_DATABASE="$build/final.odb" CLOCK_CORNER=$corner \
      CLOCK_SPEF="$spef" $openroad_run scripts/core_clock.tcl

    # The block's share of the lane phase bound, which the slip rule brings
    step lane_phase_$corner ${prefix}lane_phase env PHASE_DATABASE="$build/final.odb" PHASE_CORNER=$corner \
      PHASE_SPEF="$spef" $openroad_run scripts/lane_phase.tcl

    # A lane reset reaches its synchronizer on core_clk ahead of the write pointer's drop
    step lane_reset_order_$corner ${prefix}lane_reset_order env ORDER_DATABASE="$build/final.odb" ORDER_CORNER=$corner \
      ORDER_SPEF="$spef" $openroad_run scripts/lane_reset_order.tcl
  done

  # SRAM input slew at ss, on the extraction of the slow corner
  spef=$signoff_out/parasitics/${kit_corner[slow]}.spef
  step sram_slew ${prefix}sram_slew env SLEW_DATABASE="$build/final.odb" SLEW_SPEF="$spef" \
    $openroad_run scripts/sram_slew.tcl

  # Floorplan, utilization and chains on the final database
  step floorplan ${prefix}floorplan env CHECK_DATABASE="$build/final.odb" CHECK_STITCHED=1 \
    $openroad_run scripts/check_floorplan.tcl

  # Scan shift through every chain
  step scan_shift ${prefix}scan_shift scripts/scan_shift.sh "$build/final.odb" "$build/scan_shift"

  # Four-state simulation after reset
  step xcheck ${prefix}xcheck scripts/xcheck.sh "$build/xcheck" "$design"

  # Hand-off views from the final database and this run's extraction
  step views ${prefix}views make -j "$threads" views BUILD="$build"
}

# Sign off each level
# A release run writes no record, so its levels run side by side, each into a log of its own. A run
# with --record goes level by level, since each rewrites runs/signoff.csv.
if [ "${SIGNOFF_RELEASE:-0}" = 1 ] && [ ${#levels[@]} -gt 1 ]; then
  pids=()
  for level in "${levels[@]}"; do
    mkdir -p "build/$level"
    rm -f "build/$level/signoff_summary.txt"
    echo "signoff: $level running, log in build/$level/signoff.log"
    (
      sign_off_level "$level"
      printf '%s\n' "${summary[@]}" > "build/$level/signoff_summary.txt"
      exit $failed
    ) > "build/$level/signoff.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!levels[@]}"; do
    level=${levels[$index]}
    wait "${pids[$index]}" || failed=1
    cat "build/$level/signoff.log"
    if [ -s "build/$level/signoff_summary.txt" ]; then
      mapfile -t lines < "build/$level/signoff_summary.txt"
      summary+=("${lines[@]}")
    else
      summary+=("$(printf '%-20s %-18s %s' "$level" summary fail)")
      failed=1
    fi
  done
else
  for level in "${levels[@]}"; do
    sign_off_level "$level"
  done
fi

# Summary
echo
echo "sign-off summary"
printf '  %s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "signoff: FAIL"
  exit 1
fi
echo "signoff: every step passed or is listed as open"
