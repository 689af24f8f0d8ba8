#!/bin/sh
# ECO routing rounds: route the changed nets with every other net held (eco/held_route.tcl), splice them into the
# round's DEF (eco/splice.py), and check the launching nets' loads (eco/loads.tcl), which may move delay cells and
# start another round; in the keep mode the launching nets' wires are first cut off the scan inputs
# (eco/cut_landings.py), and in the local mode the kept wire is fixed for each round (eco/fix_kept.py) and given
# back as ordinary wiring after the last. Where the router stops on a pin without access (its message "No access
# point for INST/PIN"), the pin is listed and the round is routed again with the held nets around it released.
# PNR_CMD runs a layout session; ECO_ROUNDS_DIR holds the rounds' files; RELEASE_ATTEMPTS bounds the attempts.
set -e
: "${PNR_CMD:?}" "${ECO_ROUNDS_DIR:?}" "${ECO_LOGS:?}"
attempts=${RELEASE_ATTEMPTS:-4}
rm -f "$ECO_ROUNDS_DIR/last_round"
if [ -f "$ECO_ROUNDS_DIR/landings.tsv" ]; then
  python3 eco/cut_landings.py "$ECO_ROUNDS_DIR/eco_1.def" "$ECO_ROUNDS_DIR/landings.tsv" "$ECO_ROUNDS_DIR/eco_1.def"
fi
round=1
while :; do
  shut=$ECO_ROUNDS_DIR/shut_$round.pins
  : > "$shut"
  attempt=1
  while :; do
    echo "eco: routing round $round, attempt $attempt"
    log=$ECO_LOGS/held_route_${round}_$attempt.log
    if [ "$ECO_ROUTING" = local ] && [ "$attempt" = 1 ]; then
      # Local mode: the kept launching nets' 1.0 wire is fixed but where the router must reach the new pins
      python3 eco/fix_kept.py fix "$ECO_ROUNDS_DIR/eco_$round.def" "$ECO_ROUNDS_DIR/landings.tsv" $CELL_LEFS -- \
        "$ECO_ROUNDS_DIR/eco_$round.def"
    fi
    if ECO_ROUND_DEF=$ECO_ROUNDS_DIR/eco_$round.def ECO_ROUND_NETS=$ECO_ROUNDS_DIR/eco_$round.nets \
        ECO_SCRATCH_DEF=$ECO_ROUNDS_DIR/scratch_$round.def ECO_SHUT_PINS=$shut \
        $PNR_CMD eco/held_route.tcl > "$log" 2>&1; then
      grep '^eco:' "$log"
      break
    fi
    grep '^eco:' "$log" || true
    before=$(wc -l < "$shut")
    sed -n 's/.*No access point for \([^ ]*\) .*/\1/p' "$log" | sort -u | cat - "$shut" | sort -u > "$shut.new"
    mv "$shut.new" "$shut"
    after=$(wc -l < "$shut")
    if [ "$after" -le "$before" ] || [ "$attempt" -ge "$attempts" ]; then
      echo "eco: routing round $round failed, see $log"
      exit 1
    fi
    echo "eco: $((after - before)) pins shut in by held metal, to be released"
    attempt=$((attempt + 1))
  done
  python3 eco/splice.py "$ECO_ROUNDS_DIR/eco_$round.def" "$ECO_ROUNDS_DIR/eco_$round.nets" \
    "$ECO_ROUNDS_DIR/scratch_$round.def" "$ECO_ROUNDS_DIR/scratch_$round.released" "$ECO_ROUNDS_DIR/routed_$round.def"
  ECO_ROUND=$round $PNR_CMD eco/loads.tcl > "$ECO_LOGS/loads_$round.log" 2>&1 \
    || { echo "eco: load check of round $round failed, see $ECO_LOGS/loads_$round.log"; exit 1; }
  grep '^eco:' "$ECO_LOGS/loads_$round.log"
  if [ -f "$ECO_ROUNDS_DIR/last_round" ]; then
    if [ "$ECO_ROUTING" = local ]; then
      python3 eco/fix_kept.py release "$ECO_ROUNDS_DIR/routed_$round.def" "$ECO_ROUNDS_DIR/routed_$round.def"
    fi
    break
  fi
  round=$((round + 1))
  if [ -f "$ECO_ROUNDS_DIR/reset_$round.nets" ]; then
    # Keep mode: the launching nets of moved delay cells go back to their cut 1.0 wire
    : > "$ECO_ROUNDS_DIR/reset_$round.none"
    python3 eco/splice.py "$ECO_ROUNDS_DIR/eco_$round.def" "$ECO_ROUNDS_DIR/reset_$round.nets" \
      "$ECO_ROUNDS_DIR/eco_1.def" "$ECO_ROUNDS_DIR/reset_$round.none" "$ECO_ROUNDS_DIR/eco_$round.def"
  fi
done
