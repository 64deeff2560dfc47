#!/usr/bin/env bash
# Route rounds of the changed nets
set -euo pipefail

here=$(dirname "$0")
: "${LEFS:?}" "${IN_DEF:?}" "${CHANGED_NETS:?}" "${OUT_DEF:?}" "${REROUTED:?}" "${REPORT_DIR:?}" "${THREADS:?}"
rounds=${ROUNDS:-4}
mkdir -p "$REPORT_DIR"
blocks=$REPORT_DIR/metal_blocks.txt
ripped=$REPORT_DIR/metal_ripped.txt
round_nets=$REPORT_DIR/metal_round_nets.txt
rm -f "$blocks" "$OUT_DEF" "$REROUTED"
: > "$ripped"
export BLOCKS=$blocks RIPPED=$ripped

for round in $(seq 1 "$rounds"); do
  echo "metal_route: round $round"
  unrouted=$(dirname "$OUT_DEF")/2_unrouted_$round.def
  routed=$(dirname "$OUT_DEF")/2_route_$round.def
  spliced=$(dirname "$OUT_DEF")/3_splice_$round.def

  # The changed nets, and the held nets that earlier rounds ripped up
  cat "$CHANGED_NETS" > "$round_nets"
  if [ -s "$ripped" ]; then
    cat "$ripped" >> "$round_nets"
  fi
  python3 "$here/rip_nets.py" --in "$IN_DEF" --nets "$ripped" --out "$unrouted"

  # Route with every other net held
  # Status 4: the router left markers against held nets, which the next
  # round rips up.
  status=0
  env IN_DEF="$unrouted" CHANGED_NETS="$round_nets" OUT_DEF="$routed" \
    openroad -no_splash -exit -threads "$THREADS" "$here/route.tcl" || status=$?
  if [ "$status" -eq 4 ]; then
    continue
  fi
  if [ "$status" -ne 0 ]; then
    echo "metal_route: ERROR: the route stopped with status $status"
    exit 1
  fi

  # Splice the rerouted nets' wiring into the patched DEF
  python3 "$here/splice_def.py" --patched "$unrouted" --routed "$routed" --changed "$round_nets" --out "$spliced"

  # Check with every net regular
  # A fault on a rerouted net becomes a routing blockage for the next round.
  status=0
  env IN_DEF="$spliced" CHANGED_NETS="$round_nets" OUT_MARKERS="$REPORT_DIR/metal_check_$round.rpt" \
    openroad -no_splash -exit -threads "$THREADS" "$here/marker_check.tcl" || status=$?
  if [ "$status" -eq 0 ]; then
    cp "$REPORT_DIR/metal_check_$round.rpt" "$REPORT_DIR/metal_check.rpt"
    cp "$round_nets" "$REROUTED"
    mv "$spliced" "$OUT_DEF"
    echo "metal_route: round $round is clean, wrote $OUT_DEF; $(wc -l < "$REROUTED") nets rerouted, $(wc -l < "$ripped") of them ripped up"
    exit 0
  fi
  if [ "$status" -ne 4 ]; then
    echo "metal_route: ERROR: the rule check stopped with status $status"
    exit 1
  fi
done
echo "metal_route: ERROR: faults on the rerouted nets remain after $rounds rounds"
exit 1
