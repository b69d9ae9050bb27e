#!/usr/bin/env bash
# Flat timing of one stage of every level, in each mode at both corners.
#   scripts/flat_timing.sh STAGE
# STAGE is a saved stage (3_place, 4_cts, 5_1_grt, 5_route, 6_final) or
# newest, the database that each level has written last. STAGE_LEVEL
# overrides it for one level, and the run's folder then names it. The make
# fragment scripts/flat.mk sets the rest.
# FLAT_RESULTS_LEVEL takes one level's databases from another folder, and
# FLAT_OUT_DIR moves the run's folder, so that an ECO's layouts are timed
# beside the released ones without touching their reports.
set -uo pipefail

stage=$1
repo=$(pwd)
levels=(falaise_ntt ntt_stage_pair ntt_entry)
order=(6_final 5_route 5_1_grt 4_cts 3_place 2_floorplan)
run=$stage
for level in "${levels[@]}"; do
  override=STAGE_$level
  if [ -n "${!override:-}" ]; then
    run=$run-${level}_${!override}
  fi
done
out=${FLAT_OUT_DIR:-$repo/build/flat/$run}
mkdir -p "$out"

# LEVELS AND PARASITICS
clocks_built=1
summary=()
stale_levels=()
for level in "${levels[@]}"; do
  override=STAGE_$level
  chosen=${!override:-$stage}
  results_override=FLAT_RESULTS_$level
  results=${!results_override:-$repo/build/$level/results/asap7/$level/base}
  # A later stage older than an earlier one is left from a previous run.
  if [ "$chosen" = newest ]; then
    chosen=
    for candidate in "${order[@]}"; do
      if [ -f "$results/$candidate.odb" ] && { [ -z "$chosen" ] || [ "$results/$candidate.odb" -nt "$results/$chosen.odb" ]; }; then
        chosen=$candidate
      fi
    done
  fi
  database=$results/$chosen.odb
  if [ -z "$chosen" ] || [ ! -f "$database" ]; then
    echo "flat_timing: FAIL: missing database of $level at stage ${chosen:-any}" >&2
    exit 1
  fi
  # A database older than an earlier stage of its level is left from a
  # previous build, and would time a layout that the level no longer has.
  stale=
  for earlier in 2_floorplan 3_place 4_cts 5_1_grt 5_route; do
    [ "$earlier" = "$chosen" ] && break
    if [ -f "$results/$earlier.odb" ] && [ "$results/$earlier.odb" -nt "$database" ]; then
      stale="older than its $earlier"
    fi
  done
  if [ -n "$stale" ]; then
    if [ "${FLAT_ALLOW_STALE:-0}" = 1 ]; then
      stale_levels+=("$level $chosen is $stale")
    else
      echo "flat_timing: FAIL: $database is $stale, so it is left from a previous build (FLAT_ALLOW_STALE=1 times it anyway)" >&2
      exit 1
    fi
  fi

  case $chosen in
    5_route|6_final) parasitics=extracted ;;
    *) parasitics=estimated ;;
  esac
  case $chosen in
    2_floorplan|3_place) clocks_built=0 ;;
  esac

  # Exported again only when the database has changed.
  stamp="$database $(stat -c %Y "$database") $parasitics"
  if [ ! -f "$out/$level.stamp" ] || [ "$(cat "$out/$level.stamp")" != "$stamp" ] \
     || [ ! -f "$out/$level.v" ] || [ ! -f "$out/$level.spef" ]; then
    rm -f "$out/$level.stamp" "$out/$level.v" "$out/$level.spef"
    lefs=FLAT_LEFS_$level
    libs=FLAT_EXPORT_LIBS_$level
    LEFS=${!lefs} LIBS=${!libs} STAGE_DB=$database NETLIST_OUT=$out/$level.v SPEF_OUT=$out/$level.spef \
      PARASITICS=$parasitics RCX_RULES=$FLAT_RCX_RULES \
      $PNR_CMD "$repo/scripts/flat_export.tcl" > "$out/${level}_export.log" 2>&1
    if [ $? -ne 0 ]; then
      echo "flat_timing: FAIL: export of $level failed, see $out/${level}_export.log" >&2
      exit 1
    fi
    if [ "$(stat -c %Y "$database")" != "$(echo "$stamp" | cut -d' ' -f2)" ]; then
      rm -f "$out/$level.v" "$out/$level.spef"
      echo "flat_timing: FAIL: $database changed while it was exported" >&2
      exit 1
    fi
    echo "$stamp" > "$out/$level.stamp"
  fi
  summary+=("$(printf '%-16s %-12s %-10s %s' "$level" "$chosen" "$parasitics" "$(date -u -r "$database" '+%Y-%m-%d %H:%M UTC')")")
done

# SESSIONS
status=0
for view in func:slow func:fast shift:slow shift:fast; do
  mode=${view%:*}
  corner=${view#*:}
  libs=FLAT_${corner^^}_LIBS
  rm -f "$out/${mode}_$corner.txt" "$out/${mode}_$corner.csv" "$out/${mode}_${corner}_latency.csv"
  FLAT_DIR=$out TIMING_MODE=$mode CORNER_NAME=$corner LIBS=${!libs} FLAT_SDC=${FLAT_SDC:-$repo/constraints/falaise_ntt.sdc} \
    FLAT_CLOCKS_BUILT=$clocks_built \
    $PNR_CMD "$repo/scripts/flat_timing.tcl" > "$out/${mode}_$corner.log" 2>&1
  code=$?
  grep '^flat_timing:' "$out/${mode}_$corner.log"
  if [ $code -ne 0 ]; then
    status=1
  fi
  if [ ! -f "$out/${mode}_$corner.csv" ]; then
    echo "flat_timing: FAIL: the $mode $corner session wrote no table, see $out/${mode}_$corner.log" >&2
    status=1
  fi
done

# REPORT
{
  echo "Flat timing of falaise_ntt, run $run"
  echo
  printf '%-16s %-12s %-10s %s\n' level stage parasitics "database written"
  printf '%s\n' "${summary[@]}"
  echo
  if grep -q estimated <<< "${summary[*]}"; then
    echo "Estimated parasitics come from the placement's wire model, so their figures are estimates."
  fi
  echo "Both corners read the same parasitics, because the kit has one set of extraction rules."
  echo "The banks and register files have only a typical view, so every path through them is an estimate."
  if [ $clocks_built -eq 0 ]; then
    echo "A level has no clock tree yet, so every clock is ideal."
  fi
  for line in "${stale_levels[@]}"; do
    echo "Stale database, timed on request: $line."
  done
  for view in func_slow func_fast shift_slow shift_fast; do
    echo
    if [ -f "$out/$view.txt" ]; then
      cat "$out/$view.txt"
    else
      echo "== $view: no table"
    fi
  done
} > "$out/report.txt"
{
  head -1 "$out/func_slow.csv" 2>/dev/null | sed 's/^/run,/'
  for view in func_slow func_fast shift_slow shift_fast; do
    tail -n +2 "$out/$view.csv" 2>/dev/null | sed "s/^/$run,/"
  done
} > "$out/segments.csv"
{
  head -1 "$out/func_slow_latency.csv" 2>/dev/null | sed 's/^/run,/'
  for view in func_slow func_fast shift_slow shift_fast; do
    tail -n +2 "$out/${view}_latency.csv" 2>/dev/null | sed "s/^/$run,/"
  done
} > "$out/latency.csv"

echo "flat_timing: report in $out/report.txt"
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL" >&2
fi
exit $status
