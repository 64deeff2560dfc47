#!/usr/bin/env bash
# Run flow/eco_route.tcl until the changed nets are routed: each run that
# stops on a pin without access point (status 3) has taken that cell's wires
# off, and the next starts a new session on the database it wrote. At most
# five runs.
set -u
for attempt in 1 2 3 4 5; do
  echo "eco_route: attempt $attempt"
  openroad -no_splash -exit -threads "$THREADS" "$(dirname "$0")/eco_route.tcl"
  status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ "$status" -ne 3 ]; then
    echo "eco_route: ERROR: detailed route stopped with status $status"
    exit 1
  fi
done
echo "eco_route: ERROR: still a pin without access point after five runs"
exit 1
