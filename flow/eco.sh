#!/usr/bin/env bash
# Run one timing ECO session (flow/eco.tcl) until its repairs finish.
# A session whose resizer stops with RSZ-0074 (a pin outside the fresh
# global route of its net) exits with status 5. The net named in that
# message is added to ECO_UNWIRE_FILE, and the next session, which starts
# again from the round's input database, takes the wires of every listed
# net off ahead of its global route. At most eight sessions.
set -u
: "${REPORT_DIR:?}"
export ECO_UNWIRE_FILE="$REPORT_DIR/eco_unwire_nets.txt"
rm -f "$ECO_UNWIRE_FILE"
: > "$ECO_UNWIRE_FILE"
session_log="$REPORT_DIR/eco_session.log"
for attempt in 1 2 3 4 5 6 7 8; do
  echo "eco: session $attempt"
  openroad -no_splash -exit -threads "$THREADS" "$(dirname "$0")/eco.tcl" 2>&1 | tee "$session_log"
  status=${PIPESTATUS[0]}
  case "$status" in
    0) exit 0 ;;
    5)
      net=$(sed -n "s/.*\[ERROR RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '\([^']*\)'.*/\1/p" "$session_log" | tail -1)
      if [ -z "$net" ]; then
        echo "eco: ERROR: the session stopped on RSZ-0074 and no net could be read from its message"
        exit 1
      fi
      if grep -qxF "$net" "$ECO_UNWIRE_FILE"; then
        echo "eco: ERROR: RSZ-0074 again on $net, whose wires were already off"
        exit 1
      fi
      echo "$net" >> "$ECO_UNWIRE_FILE"
      echo "eco: RSZ-0074 on $net: its wires come off in the next session" ;;
    *) echo "eco: ERROR: the session stopped with status $status"; exit 1 ;;
  esac
done
echo "eco: ERROR: repairs stopped on RSZ-0074 in eight sessions"
exit 1
