#!/usr/bin/env bash
# Run flow/eco_route.tcl until the changed nets are routed: each run that
# stops on a pin without access point (status 3) has taken that cell's wires
# off, and each run that left markers (status 4, once) has taken the wires
# of the markers' signal nets off; the next run starts a new session on the
# database it wrote. At most six runs.
set -u
export MARKER_ROUND=0
for attempt in 1 2 3 4 5 6; do
  echo "eco_route: attempt $attempt"
  openroad -no_splash -exit -threads "$THREADS" "$(dirname "$0")/eco_route.tcl"
  status=$?
  case "$status" in
    0) exit 0 ;;
    3) ;;
    4) MARKER_ROUND=1 ;;
    *) echo "eco_route: ERROR: detailed route stopped with status $status"; exit 1 ;;
  esac
done
echo "eco_route: ERROR: not routed after six runs"
exit 1
