#!/usr/bin/env bash
# Detailed route of the power-on clear's changed nets
# Runs release 1.0's flow/eco_route.tcl in new sessions until it leaves no
# marker. Each session that leaves markers writes its result to OUT_DB,
# takes the wires of the markers' signal nets off in IN_DB and exits with
# status 4; one that stops on a pin without access point exits with 3.
# Release 1.0's flow/eco_route.sh allows one marker round only, and on the
# third edit its second round left one marker where the first left three,
# and kept neither. After each marker round the new cells beside the
# markers are legalized again away from them (nudge_markers.tcl), and from
# the second round on the nets around the markers lose their wires too
# (free_markers.tcl). At most six sessions.
set -u
script_dir="$(cd "$(dirname "$0")" && pwd)"
flow_dir="$(cd "$script_dir/../../flow" && pwd)"
for attempt in 1 2 3 4 5 6; do
  echo "por_clear_route: attempt $attempt"
  MARKER_ROUND=0 openroad -no_splash -exit -threads "$THREADS" "$flow_dir/eco_route.tcl"
  status=$?
  case "$status" in
    0) exit 0 ;;
    3) ;;
    4)
      openroad -no_splash -exit -threads "$THREADS" "$script_dir/nudge_markers.tcl"
      nudge=$?
      if [ "$nudge" -ne 0 ] && [ "$nudge" -ne 5 ]; then
        echo "por_clear_route: ERROR: moving the new cells beside the markers failed"
        exit 1
      fi
      if [ "$attempt" -ge 2 ]; then
        openroad -no_splash -exit -threads "$THREADS" "$script_dir/free_markers.tcl" || exit 1
      fi
      ;;
    *) echo "por_clear_route: ERROR: detailed route stopped with status $status"; exit 1 ;;
  esac
done
echo "por_clear_route: ERROR: markers left after six sessions"
rm -f "$OUT_DB"
exit 1
