#!/usr/bin/env bash
# Hand-off views of one level from its final database.
#   scripts/handoff.sh LEVEL
#   scripts/handoff.sh LEVEL area
# The make fragment scripts/handoff.mk sets the libraries, LEFs and tools.
# The folders default to those of release 1.0. For an ECO'd level,
# HANDOFF_RESULTS holds its final layout, HANDOFF_STAGES the released
# databases of synthesis, floorplan and placement, HANDOFF_VIEWS a
# partition's views and HANDOFF_SIGNOFF its sign-off run in SIGNOFF_RUNS.
set -uo pipefail

level=$1
repo=$(pwd)

in_repo() {
  case $1 in /*) echo "$1" ;; *) echo "$repo/$1" ;; esac
}

results=$(in_repo "${HANDOFF_RESULTS:-build/$level/results/asap7/$level/base}")
stages=$(in_repo "${HANDOFF_STAGES:-$results}")
views=$(in_repo "${HANDOFF_VIEWS:-build/$level/views}")
signoff_name=${HANDOFF_SIGNOFF:-$level}
chip=${HANDOFF_CHIP:-release 1.0}
handoff=$(in_repo "${HANDOFF_OUT:-build/handoff}")
database=$results/6_final.odb
destination=$handoff/$level
out=$destination.partial
logs=$out/logs

fail() {
  echo "handoff: FAIL: $level: $*" >&2
  exit 1
}

when() {
  date -u -r "$1" '+%Y-%m-%d %H:%M:%S UTC'
}

# The first saved stage in a results folder that is newer than its final
# database. An ECO's folder holds released.odb, the database that it started
# from.
newer_stage() {
  local stage
  for stage in released 2_floorplan 3_place 4_cts 5_1_grt 5_route; do
    if [ -f "$1/$stage.odb" ] && [ "$1/$stage.odb" -nt "$1/6_final.odb" ]; then
      echo $stage
      return
    fi
  done
}

# AREA
# One line a saved stage, from synthesis to the final layout.
write_area() {
  local file=$1 stage name cells cell_area macros macro_area core core_area die utilization line
  {
    echo "Area of $level"
    echo
    printf '%-16s %-24s %7s %11s %6s %11s %-18s %9s %-18s %6s\n' database written cells "cells (um2)" macros \
      "macros (um2)" "core (um)" "core (um2)" "die (um)" "util %"
  } > "$file"
  for stage in 1_synth 2_floorplan 3_place 6_final; do
    folder=$stages
    [ $stage = 6_final ] && folder=$results
    [ -f "$folder/$stage.odb" ] || fail "missing $folder/$stage.odb"
    STAGE_DB=$folder/$stage.odb MACRO_HALO_X=$MACRO_HALO_X MACRO_FIELD=$MACRO_FIELD \
      $PNR_CMD "$repo/scripts/handoff_area.tcl" > "$logs/area_$stage.log" 2>&1 \
      || fail "area of $stage failed, see $logs/area_$stage.log"
    line=$(grep '^handoff_area: ' "$logs/area_$stage.log") || fail "no area line in $logs/area_$stage.log"
    read -r _ name _ cells _ cell_area _ macros _ macro_area _ core _ core_area _ die _ utilization <<< "$line"
    printf '%-16s %-24s %7s %11s %6s %11s %-18s %9s %-18s %6s\n' "$name" "$(when "$folder/$stage.odb")" \
      "$cells" "$cell_area" "$macros" "$macro_area" "$core" "$core_area" "$die" "$utilization" >> "$file"
  done
  if [ "$stages" != "$results" ]; then
    echo "1_synth.odb, 2_floorplan.odb and 3_place.odb are the released ones in ${stages#$repo/}." >> "$file"
    if [ -f "$results/released.odb" ]; then
      echo "6_final.odb is the ECO's, in ${results#$repo/}." >> "$file"
    else
      echo "6_final.odb is the released one as the ECO copied it to ${results#$repo/}." >> "$file"
    fi
  fi
  if [ "$stages/1_synth.odb" -nt "$stages/2_floorplan.odb" ]; then
    echo "Synthesis has run since the floorplan, so the layout stands on 1_synth.odb only if that run changed nothing." >> "$file"
  fi
  stage=$(newer_stage "$results")
  if [ -n "$stage" ]; then
    echo "6_final.odb is older than $stage.odb, so it is left from a previous build." >> "$file"
  fi
  stage=$(newer_stage "$stages")
  if [ "$stages" != "$results" ] && [ -n "$stage" ]; then
    echo "The released 6_final.odb is older than $stage.odb beside it, so it was not built from the stages above." >> "$file"
  fi
}

# Only the area record, into the hand-off folder's areas, from the databases as they stand.
if [ "${2:-}" = area ]; then
  logs=$handoff/areas/logs/$level
  mkdir -p "$logs"
  write_area "$handoff/areas/$level.txt"
  cat "$handoff/areas/$level.txt"
  exit 0
fi

# SOURCES
# Every file that the flow writes at the final stage must be as new as the
# final database, and the database as new as every earlier stage.
[ -f "$database" ] || fail "missing $database"
earlier=$(newer_stage "$results")
[ -z "$earlier" ] || fail "6_final.odb is older than $earlier.odb, so it is left from a previous build"
# An ECO starts from a copy of the released final database (released.odb,
# or 6_final.odb itself where the ECO keeps the level's layout), which must
# still be the one in HANDOFF_STAGES, and that as new as every stage beside
# it, so that the area record's earlier stages are those that the ECO'd
# layout grew from.
if [ "$stages" != "$results" ]; then
  start=$results/released.odb
  [ -f "$start" ] || start=$database
  [ -f "$stages/6_final.odb" ] || fail "missing $stages/6_final.odb"
  cmp -s "$start" "$stages/6_final.odb" \
    || fail "${start#$repo/} is not ${stages#$repo/}/6_final.odb, so the ECO did not start from the released layout"
  earlier=$(newer_stage "$stages")
  [ -z "$earlier" ] || fail "the released 6_final.odb is older than $earlier.odb beside it in ${stages#$repo/}"
fi
for file in 6_final.gds 6_final.v 6_final.def; do
  [ -f "$results/$file" ] || fail "missing $results/$file"
  [ "$results/$file" -ot "$database" ] && fail "$file is older than 6_final.odb"
done
for lib in $SLOW_LIBS $FAST_LIBS $TYPICAL_LIBS; do
  [ -f "$lib" ] || fail "missing library $lib"
done
# The project's own views among them (the partitions' for the top) go into
# the manifest.
project_views=()
for file in $LEFS $SLOW_LIBS $FAST_LIBS $TYPICAL_LIBS; do
  case $file in "$repo"/*) project_views+=("$file") ;; esac
done
# The views, constraints and check time the clock gates' arcs as sign-off
# does, without their condition (scripts/clock_gate_libs.py), from run-time
# copies of the kit's views outside the set.
timing_libs() {
  local copies
  copies=$(python3 "$repo/scripts/clock_gate_libs.py" "$handoff/timing_libs" $1) || return 1
  echo $copies
}
SLOW_LIBS=$(timing_libs "$SLOW_LIBS") || fail "the slow views' clock gates could not be prepared"
FAST_LIBS=$(timing_libs "$FAST_LIBS") || fail "the fast views' clock gates could not be prepared"
TYPICAL_LIBS=$(timing_libs "$TYPICAL_LIBS") || fail "the typical views' clock gates could not be prepared"
written=$(stat -c %Y "$database")

# The views are gathered beside the hand-off folder and take its place only
# once every one has been written, so that a failed run leaves no mixed set.
rm -rf "$out"
mkdir -p "$logs"
manifest=$out/manifest.txt
entries=()

record() {
  entries+=("$1|$2")
}

# LAYOUT, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# extraction of the final layout.
cp "$results/6_final.gds" "$out/$level.gds"
record "$level.gds" "$results/6_final.gds"
cp "$results/6_final.v" "$out/$level.v"
record "$level.v" "$results/6_final.v"
# The parasitics are those that the level's sign-off run extracted and timed
# with (the open extractor, with the kit's via resistances), not the
# router's own extraction: on the top the two read setup 4.7 ps apart. The
# run must have read the same final layout, which its report gives by the
# DEF's SHA-256.
signoff_run=$(in_repo "$SIGNOFF_RUNS/$signoff_name")
report=$signoff_run/report.json
[ -f "$report" ] || fail "no sign-off run of $level in $SIGNOFF_RUNS/$signoff_name: run its sign-off first"
def_sum=$(sha256sum "$results/6_final.def" | cut -d' ' -f1)
run_sum=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
  "$report" "${results#$repo/}/6_final.def") || fail "cannot read $report"
[ "$run_sum" = "$def_sum" ] || fail "the sign-off run in $SIGNOFF_RUNS/$signoff_name read another layout than 6_final.def"
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report") \
  || fail "no verdict in $report"
# The final GDS, and the project's views that the level's own views and
# constraints are written against, must be the files that the run read.
python3 - "$report" "$repo" "$results/6_final.gds" "${project_views[@]}" > "$logs/signoff_inputs.txt" 2>&1 <<'EOF' \
  || fail "$(cat "$logs/signoff_inputs.txt")"
import hashlib, json, os, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
misses = []
for path in sys.argv[3:]:
    name = os.path.relpath(path, sys.argv[2])
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if name not in inputs:
        misses.append(f"the sign-off run did not read {name}")
    elif inputs[name] != digest.hexdigest():
        misses.append(f"{name} is not the file that the sign-off run read")
print("; ".join(misses))
sys.exit(1 if misses else 0)
EOF
for corner in slow:SS fast:FF typical:TT; do
  spef=$signoff_run/parasitics/${corner#*:}.spef
  [ -s "$spef" ] || fail "missing $spef"
  cp "$spef" "$out/${level}_${corner%:*}.spef"
  record "${level}_${corner%:*}.spef" "$spef"
done

# ABSTRACT AND TIMING VIEWS
# A partition's views are those that its flow wrote from the final database
# for the top. The top has none of its own, so they are written here in the
# same way, a corner a session.
if [ "$OWN_VIEWS" = 1 ]; then
  grep -v '^[[:space:]]*set_driving_cell' "$repo/constraints/$level.sdc" > "$logs/${level}_views.sdc"
  for corner in slow fast typical; do
    libs=${corner^^}_LIBS
    LEVEL=$level STAGE=final STAGE_DB=$database LEFS=$LEFS LIBS=${!libs} CORNER_NAME=$corner \
      LEVEL_SDC=$logs/${level}_views.sdc RCX_RULES=$RCX_RULES TIMING_MODE=flow OUT_DIR=$out \
      $PNR_CMD "$repo/flow/common/abstract.tcl" > "$logs/views_$corner.log" 2>&1 \
      || fail "the $corner view failed, see $logs/views_$corner.log"
    [ -s "$out/${level}_$corner.lib" ] || fail "no $corner view written, see $logs/views_$corner.log"
    record "${level}_$corner.lib" "$database"
  done
  [ -s "$out/$level.lef" ] || fail "no abstract written, see $logs/views_slow.log"
  record "$level.lef" "$database"
else
  for name in "$level.lef" "${level}_slow.lib" "${level}_fast.lib" "${level}_typical.lib"; do
    [ -f "$views/$name" ] || fail "missing $views/$name"
    [ "$views/$name" -ot "$database" ] && fail "$views/$name is older than 6_final.odb"
    cp "$views/$name" "$out/$name"
    record "$name" "$views/$name"
  done
  # A view may have been written from a copy of the database, which must
  # then still be the same file.
  for corner in slow fast typical; do
    source_db=$(sed -n 's/^read \(.*\.odb\) .*/\1/p' "$views/abstract_$corner.log" | head -1)
    if [ -z "$source_db" ] || ! cmp -s "$source_db" "$database"; then
      fail "the $corner view was not written from 6_final.odb but from ${source_db:-an unnamed database} ($views/abstract_$corner.log)"
    fi
  done
fi

# CONSTRAINTS
# One file a mode and corner: the port budgets count from the register
# nearest the mean clock arrival, which sign-off finds at each corner on its
# own (on the top, three different registers at the slow, fast and typical
# corners), so a single file would put the fast corner's budgets 1 ps off.
for mode in func shift; do
  for corner in slow fast typical; do
    libs=${corner^^}_LIBS
    LIBS=${!libs} LEFS=$LEFS DEF=$results/6_final.def SPEF=$out/${level}_$corner.spef \
      LEVEL_SDC=$repo/constraints/$level.sdc TIMING_MODE=$mode SDC_OUT=$out/${level}_${mode}_$corner.sdc \
      $STA_CMD "$repo/scripts/handoff_sdc.tcl" > "$logs/sdc_${mode}_$corner.log" 2>&1 \
      || fail "the $mode constraints at the $corner corner failed, see $logs/sdc_${mode}_$corner.log"
    record "${level}_${mode}_$corner.sdc" "$repo/constraints/$level.sdc"
  done
done

# AREA
write_area "$out/area.txt"
record area.txt "$database"

if [ "$(stat -c %Y "$database")" != "$written" ]; then
  fail "6_final.odb changed while the views were written"
fi

# MANIFEST
# Every file with its size, its SHA-256 and its source, under the commit and
# the run that made the set.
commit=$(git -C "$repo" rev-parse HEAD 2>/dev/null) || fail "the checkout has no commit"
if ! git -C "$repo" diff --quiet HEAD -- 2>/dev/null; then
  commit="$commit, with uncommitted changes"
fi
{
  echo "Hand-off views of $level"
  echo
  echo "chip    $chip"
  echo "commit  $commit"
  echo "run     ${HANDOFF_RUN:-not named}"
  echo "signoff $SIGNOFF_RUNS/$signoff_name, verdict $verdict"
  for file in "${project_views[@]}"; do
    echo "reads   $(sha256sum "$file" | cut -d' ' -f1) ${file#$repo/}"
  done
  echo
  printf '%-28s %10s %-64s %-24s %s\n' file bytes sha256 "source written" source
  for entry in "${entries[@]}"; do
    name=${entry%%|*}
    source=${entry#*|}
    [ -s "$out/$name" ] || fail "$name is missing or empty"
    printf '%-28s %10s %-64s %-24s %s\n' "$name" "$(stat -c %s "$out/$name")" \
      "$(sha256sum "$out/$name" | cut -d' ' -f1)" "$(when "$source")" "${source#$repo/}"
  done
} > "$manifest"
rm -rf "$destination"
mv "$out" "$destination"
echo "handoff: $level: views in $destination"
