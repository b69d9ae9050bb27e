#!/bin/sh
# Passes only when a route check's log counts both router reports, detailed routing and the
# routed-layout ECO, each with no violation.
set -u
log=$1

if [ ! -f "$log" ]; then
  echo "router violations: no log $log"
  exit 1
fi

status=0
for report in 5_route_drc.rpt 5_eco_drc.rpt; do
  counts=$(sed -n "s/^route check: \([0-9][0-9]*\) router violations in $report\$/\1/p" "$log")
  if [ -z "$counts" ]; then
    echo "router violations: $log gives no count for $report"
    status=1
    continue
  fi
  for count in $counts; do
    echo "router violations: $count in $report"
    if [ "$count" -ne 0 ]; then
      status=1
    fi
  done
done

if grep -q '^route check: no router report' "$log"; then
  grep '^route check: no router report' "$log"
  status=1
fi
exit $status
