#!/bin/sh
# Queue of sign-off runs for make signoff
#   scripts/signoff_queue.sh start CONFIG   start CONFIG's sign-off in the background as soon as one of SIGNOFF_JOBS
#                                           slots is free, and return at once
#   scripts/signoff_queue.sh wait CONFIG... wait until every CONFIG's run has ended, print each run's verdict line,
#                                           times and peak memory, and fail if any run exited with a non-zero status
# Each run writes build/signoff_logs/CONFIG.log (the sign-off's output), CONFIG.times (queued, started and ended,
# in seconds since the epoch), CONFIG.mem (peak resident memory of the run's processes, from scripts/mem_peak.sh)
# and last CONFIG.rc (its exit status). A slot is a lock file, build/signoff_logs/slot.N, held for the whole run.
# Environment: SIGNOFF_JOBS (slots, default 2), SIGNOFF_FLAGS (passed to the sign-off command),
# SIGNOFF_WAIT_S (time-out of wait, default 21600 s; a run that has not ended by then fails the wait).
set -eu
logs=build/signoff_logs
jobs=${SIGNOFF_JOBS:-2}
action=$1
shift
mkdir -p "$logs"

case "$action" in
start)
  config=$1
  [ -f "signoff/$config.toml" ] || { echo "signoff queue: no signoff/$config.toml" >&2; exit 1; }
  rm -f "$logs/$config.rc" "$logs/$config.mem" "$logs/$config.mem.tsv"
  echo "queued $(date +%s)" > "$logs/$config.times"
  # The run is detached from make's shell, so the build goes on while it waits for a slot and runs.
  setsid sh -c '
    config=$1; logs=$2; jobs=$3; flags=$4
    while :; do
      s=1
      while [ $s -le $jobs ]; do
        set +e
        flock -n -E 75 "$logs/slot.$s" sh -c "
          echo \"started \$(date +%s) slot $s\" >> $logs/$config.times
          signoff run signoff/$config.toml $flags > $logs/$config.log 2>&1 &
          run=\$!
          scripts/mem_peak.sh \$run $logs/$config.mem 10 > /dev/null 2>&1 &
          sampler=\$!
          wait \$run; status=\$?
          echo \"ended \$(date +%s)\" >> $logs/$config.times
          wait \$sampler || echo \"signoff queue: no memory figure for $config\" >> $logs/$config.times
          exit \$status"
        status=$?
        set -e
        if [ $status -ne 75 ]; then echo $status > "$logs/$config.rc"; exit 0; fi
        s=$((s + 1))
      done
      sleep 15
    done' queue "$config" "$logs" "$jobs" "${SIGNOFF_FLAGS:-}" < /dev/null > "$logs/$config.queue.log" 2>&1 &
  echo "signoff queue: $config queued ($jobs slots)"
  ;;
wait)
  limit=${SIGNOFF_WAIT_S:-21600}
  start=$(date +%s)
  while :; do
    missing=0
    for config in "$@"; do [ -f "$logs/$config.rc" ] || missing=$((missing + 1)); done
    [ $missing -eq 0 ] && break
    if [ $(( $(date +%s) - start )) -gt "$limit" ]; then
      echo "signoff queue: $missing runs had not ended after $limit s" >&2
      exit 1
    fi
    sleep 30
  done
  status=0
  for config in "$@"; do
    rc=$(cat "$logs/$config.rc")
    queued=$(awk '$1 == "queued" {print $2}' "$logs/$config.times")
    started=$(awk '$1 == "started" {print $2}' "$logs/$config.times")
    ended=$(awk '$1 == "ended" {print $2}' "$logs/$config.times")
    peak=$(awk '$1 == "process_tree_peak_mb" {print $2}' "$logs/$config.mem" 2>/dev/null || true)
    echo "$config: $(tail -1 "$logs/$config.log")"
    echo "$config: exit $rc, waited $((started - queued)) s, ran $((ended - started)) s, peak ${peak:-unknown} MB"
    [ "$rc" -eq 0 ] || status=1
    [ -n "$peak" ] || { echo "$config: the peak memory was not measured" >&2; status=1; }
  done
  exit $status
  ;;
*)
  echo "usage: scripts/signoff_queue.sh start CONFIG | wait CONFIG..." >&2
  exit 2
  ;;
esac
