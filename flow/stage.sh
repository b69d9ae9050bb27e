#!/usr/bin/env bash
# Runs one stage of one level, unless its key is unchanged. A stage's key is
# a hash of the previous stage's key, the stage's own scripts and inputs,
# and its section of the level's config.mk, so a stage reruns when (and only
# when) the content that it reads has changed.
#   flow/stage.sh LEVEL STAGE
set -euo pipefail

level=$1
stage=$2
repo=$(pwd)
build=$repo/build/$level
config=$repo/flow/$level/config.mk
results=$build/results/asap7/$level/base
keys=$build/keys
mkdir -p "$keys"

orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config"
      WORK_HOME="$build" FLOW_VARIANT=base $PNR_ORFS_ARGS)
if [ -n "${LEVEL_SDC:-}" ]; then
  orfs+=(LEVEL_SDC="$LEVEL_SDC")
fi

# One value of the level's configuration, as the stock flow sees it
setting() {
  "${orfs[@]}" "print-$1" | sed -n "s/^$1: //p"
}

sdc=${LEVEL_SDC:-$repo/constraints/$level.sdc}
export TIMING_MODE=${TIMING_MODE:-$(setting TIMING_MODE)}
orfs+=(DONT_USE_CELLS="$(setting SYNTH_DONT_USE)")

section() {
  awk -v name="$1" '/^# [A-Z][A-Z ]*$/ { on = ($0 == "# " name) } on' "$config"
}

hash_files() {
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stage $stage of $level: missing input $file" >&2
      exit 1
    fi
    echo "${file#$repo/}"
    cat "$file"
  done
}

level_files() {
  for name in "$@"; do
    if [ -f "$repo/flow/$level/$name" ]; then
      echo "$repo/flow/$level/$name"
    fi
  done
}

common=$repo/flow/common
declare -A databases=([floorplan]=2_floorplan [place]=3_place [cts]=4_cts [grt]=5_1_grt [route]=5_route [eco]=5_route [final]=6_final)

# REPORTS AND VIEWS
# These read a saved stage and always run.
if [ "$stage" = report ] || [ "$stage" = abstract ] || [ "$stage" = ir ]; then
  from=$3
  export LEVEL=$level STAGE=$from STAGE_DB=$results/${databases[$from]}.odb
  export LEFS="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
  if [ "$stage" = ir ]; then
    export OUT_DIR=$build/ir/$from LIBS="$(setting TYPICAL_LIB_FILES)" LEVEL_SDC=$sdc RCX_RULES="$(setting RCX_RULES)"
    export IR_MACRO_WATTS="$(setting IR_MACRO_WATTS)" IR_SUPPLY_VOLTS="$(setting TC_VOLTAGE)"
    mkdir -p "$OUT_DIR"
    $PNR_CMD "$common/ir.tcl" 2>&1 | tee "$OUT_DIR/ir.log"
  elif [ "$stage" = report ]; then
    export OUT_DIR=$build/reports LEVEL_SDC=$sdc RCX_RULES="$(setting RCX_RULES)"
    mkdir -p "$OUT_DIR"
    CORNER_NAME=slow LIBS="$(setting SLOW_LIB_FILES)" \
      $PNR_CMD "$common/report.tcl" 2>&1 | tee "$OUT_DIR/${from}_report.log"
    # Hold at the fast corner and the shift mode need the built tree.
    if [ "$from" != floorplan ] && [ "$from" != place ]; then
      for view in fast:func fast:shift slow:shift; do
        corner=${view%:*}
        CORNER_NAME=$corner TIMING_MODE=${view#*:} LIBS="$(setting "${corner^^}_LIB_FILES")" \
          $PNR_CMD "$common/report.tcl" 2>&1 | tee -a "$OUT_DIR/${from}_report.log"
      done
    fi
    python3 "$repo/scripts/slvt_share.py" "$OUT_DIR/$from.v" | tee -a "$OUT_DIR/${from}_report.log"
    DEF=$OUT_DIR/$from.def IMAGE=$OUT_DIR/$from.png QT_QPA_PLATFORM=offscreen \
      $PNR_VIEW_EXE -no_init -exit "$common/image.tcl"
  else
    # The views are written beside the last ones and replace them only where
    # their content differs. The top's stages are keyed by the views' dates,
    # and rewriting equal views had rebuilt the top from synthesis.
    views=$build/views
    export OUT_DIR=$views/new
    mkdir -p "$OUT_DIR"
    # The views' constraints leave out the port drivers, whose delay the
    # timing model would otherwise count into every arc.
    grep -v '^[[:space:]]*set_driving_cell' "$sdc" > "$OUT_DIR/${level}_views.sdc"
    export RCX_RULES="$(setting RCX_RULES)"
    # They are written with scan enable free (the constraints' flow mode), so
    # that one view holds the arcs of both modes: written in the functional
    # mode, with scan enable held at 0, each scan output was a constant and
    # the top's scan outputs had no path in either mode.
    for corner in slow fast typical; do
      CORNER_NAME=$corner TIMING_MODE=flow LEVEL_SDC=$OUT_DIR/${level}_views.sdc \
        LIBS="$(setting "${corner^^}_LIB_FILES")" \
        $PNR_CMD "$common/abstract.tcl" 2>&1 | tee "$OUT_DIR/abstract_$corner.log"
    done
    for file in "$OUT_DIR/$level.lef" "$OUT_DIR/${level}_slow.lib" "$OUT_DIR/${level}_fast.lib" \
                "$OUT_DIR/${level}_typical.lib" "$OUT_DIR/${level}_views.sdc" "$OUT_DIR"/abstract_*.log; do
      if [ ! -s "$file" ]; then
        echo "views of $level: $file was not written" >&2
        exit 1
      fi
      if ! cmp -s "$file" "$views/${file##*/}"; then
        cp "$file" "$views/${file##*/}"
      fi
    done
  fi
  exit 0
fi

# ROUTED LAYOUT CHECK
# Fails on a router violation left by detailed routing or the ECO, or on
# negative slack of the routed layout.
if [ "$stage" = check ]; then
  export LEVEL=$level STAGE=eco STAGE_DB=$results/5_route.odb LEVEL_SDC=$sdc RCX_RULES="$(setting RCX_RULES)"
  export LEFS="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
  reports=$build/reports/asap7/$level/base
  mkdir -p "$build/reports"
  failed=0
  for report in "$reports/5_route_drc.rpt" "$reports/5_eco_drc.rpt"; do
    if [ ! -f "$report" ]; then
      echo "route check: no router report $report" >&2
      exit 1
    fi
    count=$(grep -c '^violation type' "$report" || true)
    echo "route check: $count router violations in ${report##*/}"
    if [ "$count" -gt 0 ]; then
      failed=1
    fi
  done
  for view in slow:func fast:func slow:shift fast:shift; do
    corner=${view%:*}
    mode=${view#*:}
    log=$build/reports/route_check_${corner}_$mode.log
    CORNER_NAME=$corner TIMING_MODE=$mode LIBS="$(setting "${corner^^}_LIB_FILES")" \
      EXTRACT_DIR=$build/reports/extract_check $PNR_CMD "$common/route_check.tcl" > "$log" 2>&1 || failed=1
    grep '^route check' "$log" || failed=1
  done
  if [ "$failed" -ne 0 ]; then
    echo "route check of $level: FAIL" >&2
    exit 1
  fi
  echo "route check of $level: PASS"
  exit 0
fi

case $stage in
  synth)
    previous=
    files=("$repo"/rtl/*.sv "$sdc" "$repo/tools/synth.tcl" "$repo/tools/tools.mk")
    sections=(DESIGN LIBRARIES SYNTHESIS)
    output=$results/1_synth.odb ;;
  floorplan)
    previous=synth
    files=("$sdc" "$common/floorplan.tcl" "$common/scan_swap.tcl" "$common/taps.tcl" "$common/pdn.tcl"
           $(level_files macros.tcl pins.tcl))
    sections=(DESIGN LIBRARIES FLOORPLAN)
    output=$results/2_floorplan.odb ;;
  place)
    previous=floorplan
    files=("$common/global_place_done.tcl" "$common/port_registers.tcl" "$common/scan_stitch.tcl" "$common/place_repair.tcl")
    sections=(PLACEMENT)
    output=$results/3_place.odb ;;
  cts)
    previous=place
    files=("$sdc" "$common/pre_cts.tcl" "$common/post_cts.tcl" "$common/port_hold.tcl" "$common/shift_hold.tcl")
    sections=(CLOCK\ TREE)
    output=$results/4_cts.odb ;;
  grt)
    previous=cts
    files=("$common/pre_grt.tcl" "$common/post_grt.tcl" "$common/shift_hold.tcl")
    sections=(ROUTING)
    output=$results/5_1_grt.odb ;;
  route)
    previous=grt
    files=()
    sections=(ROUTING)
    output=$results/5_route_router.odb ;;
  eco)
    previous=route
    files=("$sdc" "$common/eco.tcl" "$common/extraction.tcl" "$common/open_extract.tcl" "$repo/tools/partition_layout.tcl")
    sections=(ROUTING)
    output=$results/5_route.odb ;;
  final)
    previous=eco
    files=()
    sections=(ROUTING)
    output=$results/6_final.odb ;;
  *)
    echo "unknown stage $stage" >&2
    exit 1 ;;
esac

# Hook scripts that the stage's sections of config.mk name
section_files() {
  for name in "$@"; do
    section "$name"
  done | grep -oE '\$\([A-Z]+_DIR\)/[A-Za-z0-9_./-]+\.(tcl|py|sdc)' | sort -u | while read -r reference; do
    directory=${reference%%)*}
    directory=${directory#\$(}
    case $directory in
      LEVEL_DIR) echo "$repo/flow/$level/${reference#*)/}" ;;
      COMMON_DIR) echo "$common/${reference#*)/}" ;;
      REPO_DIR) echo "$repo/${reference#*)/}" ;;
    esac
  done
}
mapfile -t hooks < <(section_files "${sections[@]}")

key=$(
  {
    echo "$stage"
    if [ -n "$previous" ]; then
      cat "$keys/$previous.key"
    fi
    hash_files "${files[@]}" "${hooks[@]}"
    for name in "${sections[@]}"; do
      section "$name"
    done
    echo "$SYNTH_VERSION $PNR_VERSION $(setting TIMING_MODE)"
  } | sha256sum | cut -c1-64
)

# Synthesis is keyed by its inputs, and the later stages by the netlist that
# it wrote, so an RTL change that leaves the netlist as it was reruns
# synthesis alone.
key_file=$keys/$stage.key
if [ "$stage" = synth ]; then
  key_file=$keys/synth.inputs
fi
if [ -f "$key_file" ] && [ -f "$output" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "$level $stage: up to date ($key)"
  exit 0
fi
rm -f "$key_file"

case $stage in
  synth)
    mkdir -p "$build/synth" "$results"
    libs=$(setting SLOW_LIB_FILES)
    lefs="$(setting TECH_LEF) $(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
    SYNTH_TOP=$level SYNTH_OUT_DIR=$build/synth SYNTH_SDC=$sdc \
      SYNTH_FILES="$repo/rtl/ntt_pkg.sv $(ls "$repo"/rtl/*.sv | grep -v '/ntt_pkg.sv$' | tr '\n' ' ')" \
      SYNTH_INCLUDE_DIRS="$repo/rtl" SYNTH_LIBS="$libs" SYNTH_LEFS="$lefs" \
      SYNTH_DONT_USE="$(setting SYNTH_DONT_USE)" SYNTH_FIGURES="$(setting SYNTH_FIGURES)" \
      bash -c "$SYNTH_CMD" 2>&1 | tee "$build/synth/synth.log"
    "${orfs[@]}" do-yosys do-1_synth ;;
  floorplan)
    "${orfs[@]}" do-floorplan ;;
  place)
    "${orfs[@]}" do-place ;;
  cts)
    "${orfs[@]}" do-cts ;;
  grt)
    "${orfs[@]}" do-grt ;;
  route)
    "${orfs[@]}" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    cp "$results/5_route.odb" "$output" ;;
  eco)
    "${orfs[@]}" run RUN_SCRIPT="$common/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco ;;
  final)
    "${orfs[@]}" do-finish do-gds ;;
esac

# Every stage but synthesis leaves its layout as DEF beside its database.
if [ "$stage" != synth ] && [ "$stage" != final ]; then
  STAGE_DB=$output STAGE_DEF=${output%.odb}.def $PNR_CMD "$common/write_def.tcl"
fi

if [ "$stage" = synth ]; then
  {
    echo synth
    hash_files "$build/synth/synth.v" "$sdc"
    for name in "${sections[@]}"; do
      section "$name"
    done
  } | sha256sum | cut -c1-64 > "$keys/synth.key"
fi
echo "$key" > "$key_file"
echo "$level $stage: done ($key)"
