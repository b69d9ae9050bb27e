#!/usr/bin/env bash
# One step of the range-check ECO, unless its key is unchanged. A step's key
# is a hash of the previous step's key and the content of what it reads.
#   eco/range_check/run.sh STEP
# STEP: src, synth, cones, entry, views, top. The make include beside this
# script passes the tool commands (SYNTH_CMD, PNR_CMD, PNR_ORFS_ARGS) and
# SIGNOFF_RUNS, the folder of the released levels' sign-off runs.
set -euo pipefail

step=$1
repo=$(pwd)
eco=$repo/eco/range_check
build=$repo/build/eco/range_check
src=$build/src
keys=$build/keys
entry=$build/ntt_entry
top=$build/falaise_ntt
released=$repo/build/ntt_entry/results/asap7/ntt_entry/base
released_top=$repo/build/falaise_ntt/results/asap7/falaise_ntt/base
entry_results=$entry/results/asap7/ntt_entry/range_check
top_results=$top/results/asap7/falaise_ntt/range_check
mkdir -p "$keys"

orfs() {
  local level=$1 work=$2
  shift 2
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/$level/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT=range_check $PNR_ORFS_ARGS "$@"
}

setting() {
  orfs "$1" "$repo/build/$1" "print-$2" | sed -n "s/^$2: //p"
}

hash_files() {
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "eco range_check $step: missing input $file" >&2
      exit 1
    fi
    echo "${file#$repo/}"
    cat "$file"
  done
}

# Runs the rest of the step only when its key has changed
check_key() {
  key=$( { echo "$step"; cat "$@"; } | sha256sum | cut -c1-64)
  if [ -f "$keys/$step.key" ] && [ "$(cat "$keys/$step.key")" = "$key" ]; then
    echo "eco range_check $step: up to date ($key)"
    exit 0
  fi
  rm -f "$keys/$step.key"
}

done_key() {
  echo "$key" > "$keys/$step.key"
  echo "eco range_check $step: done ($key)"
}

case $step in

  # PATCHED COPY
  # The released sources with the patch applied, written afresh, and copied
  # over the last copy only where a file's content differs.
  src)
    rm -rf "$build/src.new"
    mkdir -p "$build/src.new" "$src"
    cp -r rtl tb model tests designs "$build/src.new/"
    patch -s -d "$build/src.new" -p1 < "$eco/range_check.patch"
    (cd "$build/src.new" && find . -type f) | while read -r file; do
      if ! cmp -s "$build/src.new/$file" "$src/$file"; then
        mkdir -p "$(dirname "$src/$file")"
        cp "$build/src.new/$file" "$src/$file"
      fi
    done
    (cd "$src" && find . -type f) | while read -r file; do
      if [ ! -f "$build/src.new/$file" ]; then
        rm "$src/$file"
      fi
    done
    rm -rf "$build/src.new"
    echo "eco range_check src: $src" ;;

  # SYNTHESIS OF THE PATCHED ENTRY
  # Delay is priced higher than in the released synthesis (derate 0.4 for
  # 0.05), since the copied cones are placed among locked cells and cannot
  # be restructured much: with the released figures the range compare came
  # out 14 gates deep and missed the clock by 450 ps after placement.
  synth)
    check_key <(hash_files "$src"/rtl/*.sv "$repo/constraints/ntt_entry.sdc" "$repo/tools/synth.tcl" \
                  "$repo/tools/tools.mk")
    mkdir -p "$entry/synth"
    SYNTH_TOP=ntt_entry SYNTH_OUT_DIR=$entry/synth SYNTH_SDC=$repo/constraints/ntt_entry.sdc \
      SYNTH_FILES="$src/rtl/ntt_pkg.sv $(ls "$src"/rtl/*.sv | grep -v '/ntt_pkg.sv$' | tr '\n' ' ')" \
      SYNTH_INCLUDE_DIRS="$src/rtl" SYNTH_LIBS="$(setting ntt_entry SLOW_LIB_FILES)" \
      SYNTH_LEFS="$(setting ntt_entry TECH_LEF) $(setting ntt_entry SC_LEF) $(setting ntt_entry ADDITIONAL_LEFS)" \
      SYNTH_DONT_USE="$(setting ntt_entry SYNTH_DONT_USE)" SYNTH_FIGURES="leak_price 0.3 derate 0.4" \
      bash -c "$SYNTH_CMD" > "$entry/synth/synth.log" 2>&1 || { tail -20 "$entry/synth/synth.log"; exit 1; }
    grep 'FLOW-040' "$entry/synth/synth.log" || true
    done_key ;;

  # THE PATCHED ENTRY AT THE TOP
  # The top's own synthesis of the patched sources, with the partitions as
  # black boxes, for the top's equivalence check.
  top-synth)
    check_key <(hash_files "$src"/rtl/*.sv "$repo/constraints/falaise_ntt.sdc" "$repo/tools/synth.tcl" \
                  "$repo/tools/tools.mk")
    mkdir -p "$top/synth"
    SYNTH_TOP=falaise_ntt SYNTH_OUT_DIR=$top/synth SYNTH_SDC=$repo/constraints/falaise_ntt.sdc \
      SYNTH_FILES="$src/rtl/ntt_pkg.sv $(ls "$src"/rtl/*.sv | grep -v '/ntt_pkg.sv$' | tr '\n' ' ')" \
      SYNTH_INCLUDE_DIRS="$src/rtl" SYNTH_LIBS="$(setting falaise_ntt SLOW_LIB_FILES)" \
      SYNTH_LEFS="$(setting falaise_ntt TECH_LEF) $(setting falaise_ntt SC_LEF) $(setting falaise_ntt ADDITIONAL_LEFS)" \
      SYNTH_DONT_USE="$(setting falaise_ntt SYNTH_DONT_USE)" SYNTH_FIGURES="$(setting falaise_ntt SYNTH_FIGURES)" \
      SYNTH_BLACKBOXES="ntt_stage_pair ntt_entry" \
      bash -c "$SYNTH_CMD" > "$top/synth/synth.log" 2>&1 || { tail -20 "$top/synth/synth.log"; exit 1; }
    done_key ;;

  # CHANGED REGISTERS AND THEIR CONES
  cones)
    check_key <(cat "$keys/synth.key"; hash_files "$repo/build/ntt_entry/synth/synth.v" "$released/6_final.v" \
                  "$repo/scripts/eco_cones.py")
    python3 "$repo/scripts/eco_cones.py" --base "$repo/build/ntt_entry/synth/synth.v" \
      --patched "$entry/synth/synth.v" --database "$released/6_final.v" \
      --lib $(setting ntt_entry SLOW_LIB_FILES) --tcl "$entry/cones.tcl" --report "$entry/cones.txt"
    done_key ;;

  # ECO ON THE RELEASED LAYOUT
  # Sign-off's parasitics of the released entry, from the run whose report
  # names the released DEF, then the ECO script, and the stock flow's final
  # report and GDS merge on its database.
  entry)
    runs=${SIGNOFF_RUNS:-build/signoff/make}
    report=$repo/$runs/ntt_entry/report.json
    released_def=$(sha256sum "$released/6_final.def" | cut -c1-64)
    if ! python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); sys.exit(0 if sys.argv[2] in r["inputs"].values() else 1)' \
         "$report" "$released_def"; then
      echo "eco range_check entry: $report is not a sign-off run of the released layout" >&2
      exit 1
    fi
    spef=$repo/$runs/ntt_entry/parasitics
    check_key <(cat "$keys/cones.key"; hash_files "$released/6_final.odb" "$released/6_final.sdc" \
                  "$spef/SS.spef" "$spef/FF.spef" "$eco/entry_eco.tcl" "$repo/constraints/ntt_entry.sdc" \
                  "$repo/flow/ntt_entry/config.mk")
    rm -rf "$entry_results" "$entry/logs" "$entry/reports" "$entry/objects" "$entry/eco"
    mkdir -p "$entry_results" "$entry/eco"
    cp "$released/6_final.odb" "$entry_results/released.odb"
    cp "$released/6_final.sdc" "$entry_results/released.sdc"
    ECO_CONES=$entry/cones.tcl ECO_REPORT_DIR=$entry/eco ECO_SPEF_SLOW=$spef/SS.spef ECO_SPEF_FAST=$spef/FF.spef \
      ECO_ISOLATION_SLACK=30 ECO_ISOLATION_REACH=20 ECO_ISOLATION_LOADS=1 ECO_ISOLATION_BUFFER=BUFx2_ASAP7_75t_R \
      ECO_COMPLEMENT_INVERTER=INVx1_ASAP7_75t_R ECO_PORT_MARGIN=3 ECO_SLEW_LIMIT=290 ECO_DROUTE_END_ITER=64 \
      FLOW_COMMON_DIR=$repo/flow/common \
      orfs ntt_entry "$entry" DONT_USE_CELLS="$(setting ntt_entry SYNTH_DONT_USE)" \
      run RUN_SCRIPT="$eco/entry_eco.tcl" RUN_LOG_NAME_STEM=5_5_range_check
    cp "$entry_results/released.sdc" "$entry_results/5_route.sdc"
    orfs ntt_entry "$entry" DONT_USE_CELLS="$(setting ntt_entry SYNTH_DONT_USE)" do-finish do-gds
    done_key ;;

  # VIEWS OF THE ECO'D ENTRY
  # As the released ones, one corner a session, from the same constraints.
  views)
    check_key <(cat "$keys/entry.key"; hash_files "$repo/flow/common/abstract.tcl" "$repo/constraints/ntt_entry.sdc")
    out=$entry/views
    mkdir -p "$out"
    grep -v '^[[:space:]]*set_driving_cell' "$repo/constraints/ntt_entry.sdc" > "$out/ntt_entry_views.sdc"
    for corner in slow fast typical; do
      LEVEL=ntt_entry STAGE=final STAGE_DB=$entry_results/6_final.odb OUT_DIR=$out CORNER_NAME=$corner \
        TIMING_MODE=flow LEVEL_SDC=$out/ntt_entry_views.sdc RCX_RULES="$(setting ntt_entry RCX_RULES)" \
        LEFS="$(setting ntt_entry TECH_LEF) $(setting ntt_entry SC_LEF) $(setting ntt_entry ADDITIONAL_LEFS)" \
        LIBS="$(setting ntt_entry "${corner^^}_LIB_FILES")" \
        $PNR_CMD "$repo/flow/common/abstract.tcl" > "$out/abstract_$corner.log" 2>&1
    done
    for file in ntt_entry.lef ntt_entry_slow.lib ntt_entry_fast.lib ntt_entry_typical.lib; do
      if [ ! -s "$out/$file" ]; then
        echo "eco range_check views: $out/$file was not written" >&2
        exit 1
      fi
    done
    done_key ;;

  # TOP OF THE ECO'D CHIP
  # The released top's layout, unchanged, merged with the stage pair's
  # released GDS and the ECO'd entry's.
  top)
    check_key <(cat "$keys/entry.key"; hash_files "$released_top/6_final.odb" "$released_top/6_final.def" \
                  "$released_top/6_final.v" "$repo/build/ntt_stage_pair/results/asap7/ntt_stage_pair/base/6_final.gds" \
                  "$entry_results/6_final.gds")
    rm -rf "$top_results" "$top/logs" "$top/objects" "$top/reports"
    mkdir -p "$top_results" "$top/logs/asap7/falaise_ntt/range_check"
    for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc; do
      cp "$released_top/$file" "$top_results/$file"
    done
    orfs falaise_ntt "$top" \
      ADDITIONAL_GDS="$repo/build/ntt_stage_pair/results/asap7/ntt_stage_pair/base/6_final.gds $entry_results/6_final.gds" \
      do-gds
    done_key ;;

  *)
    echo "unknown step $step" >&2
    exit 1 ;;
esac
