#!/usr/bin/env bash
# keeps the flow's saved stages while their inputs' content is unchanged
#   flow/stages.sh prepare WORK   before a flow run
#   flow/stages.sh save WORK N    after stage N (1 synth to 6 final) has passed
#   flow/stages.sh fresh WORK N   succeeds when stages 1 to N need no run
# ORFS redoes a stage when a source is newer than its result, and a new
# checkout makes every source new. Each stage's inputs are hashed, together
# with the stages before it. Where the hash is unchanged, the saved results are
# touched in stage order, a microsecond apart, so that ORFS keeps them. From the first stage whose
# hash changed, the results are removed so that ORFS runs them again.
set -euo pipefail
cd "$(dirname "$0")/.."

action="$1"
work="$2"
results="$work/results/asap7/refiner/base"
objects="$work/objects/asap7/refiner/base"
logs="$work/logs/asap7/refiner/base"
stamps="$work/stamps"

# Each stage's hash covers the stages before it, so a file is listed at the
# first stage that reads it, directly or through source. Every listed file
# must exist.
stage_inputs() {
  case "$1" in
    1) echo rtl/*.v rtl/macro/*.v constraints/refiner_func.sdc constraints/refiner_flow.sdc /opt/signoff/sdc.tcl \
         flow/config.mk ;;
    2) echo flow/outline.tcl flow/pins.tcl flow/geometry.tcl flow/scan.tcl flow/checks.tcl flow/macros.tcl \
         flow/taps.tcl flow/pdn.tcl flow/check_supplies.tcl flow/layer_rc.tcl constraints/refiner_shift.sdc ;;
    3) echo flow/check_place.tcl flow/stitch.tcl flow/report_place.tcl ;;
    4) echo flow/pre_cts.tcl flow/post_cts.tcl flow/hang_macro_clocks.tcl ;;
    5) ;;
    6) ;;
  esac
  grade_inputs "$1"
}

# the 1.2 GHz grade's own files, on top of the shared ones
grade_inputs() {
  if [ "${GRADE:-1100}" = 1100 ]; then
    return
  fi
  case "$1" in
    1) echo "constraints/refiner_${GRADE}_func.sdc constraints/refiner_${GRADE}_flow.sdc flow/config_${GRADE}.mk" ;;
    2) echo "flow/outline_${GRADE}.tcl constraints/refiner_${GRADE}_shift.sdc" ;;
    3) echo "flow/place_repair_${GRADE}.tcl" ;;
    4) echo "flow/post_cts_${GRADE}.tcl flow/gate_skew.tcl" ;;
  esac
}

check_inputs() {
  local stage file missing=0
  for stage in 1 2 3 4 5 6; do
    for file in $(stage_inputs "$stage"); do
      if [ ! -f "$file" ]; then
        echo "stages: stage $stage input $file does not exist" >&2
        missing=1
      fi
    done
  done
  [ "$missing" -eq 0 ]
}

stage_hash() {
  local stage="$1" previous=""
  if [ "$stage" -gt 1 ]; then previous="$(stage_hash $((stage - 1)))"; fi
  {
    echo "$previous"
    echo "LUMA_BINS=${LUMA_BINS:-} DONT_USE=${DONT_USE:-} SYNTH_DONT_USE=${SYNTH_DONT_USE:-}"
    for file in $(stage_inputs "$stage"); do
      echo "$file"
      cat "$file"
    done
  } | sha256sum | cut -d' ' -f1
}

if ! check_inputs; then
  exit 1
fi

case "$action" in
  prepare)
    mkdir -p "$stamps"
    now=$(date +%s)
    tick=0
    keep=1
    for stage in 1 2 3 4 5 6; do
      stage_hash "$stage" > "$stamps/$stage.next"
      # results and logs in the order they were made, since ORFS takes some
      # stages' logs (6_report.log) as targets
      files=$(ls -d -1 --sort=time --reverse --time-style=full-iso "$results/${stage}_"* "$logs/${stage}_"*.log 2>/dev/null || true)
      if [ "$stage" -eq 1 ] && [ -d "$objects" ]; then
        files="$(find "$objects" -type f -printf '%T@ %p\n' | sort -n | cut -d' ' -f2-; echo $files)"
      fi
      if [ "$keep" -eq 1 ] && [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$(stage_hash "$stage")" ]; then
        for file in $files; do
          tick=$((tick + 1))
          touch -h -d "@${now}.$(printf '%06d' "$tick")" "$file"
        done
      else
        keep=0
        rm -f "$stamps/$stage"
        if [ -n "${files//[[:space:]]/}" ]; then
          echo "stages: stage $stage inputs changed, its results are redone"
          rm -rf $files
        fi
      fi
    done
    ;;
  save)
    # the hash taken by prepare, so that a source edited during the run
    # leaves the stage to be redone
    if [ ! -f "$stamps/$3.next" ]; then
      echo "stages: no hash from prepare for stage $3, nothing saved" >&2
      exit 1
    fi
    mv "$stamps/$3.next" "$stamps/$3"
    ;;
  fresh)
    # stage N and all before it are saved with their present inputs
    for stage in $(seq 1 "$3"); do
      [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$(stage_hash "$stage")" ] || exit 1
    done
    ;;
  *)
    echo "usage: $0 prepare|save|fresh WORK [STAGE]" >&2
    exit 2
    ;;
esac
