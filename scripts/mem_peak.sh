#!/bin/sh
# Peak resident memory of a running process and all its descendants.
# Usage: scripts/mem_peak.sh PID OUT [INTERVAL_S]
# Every INTERVAL_S seconds (default 5) it sums VmRSS over PID and every process below it, and writes a line
# "elapsed_s tree_rss_mb system_used_mb" to OUT.tsv, where system_used is MemTotal - MemAvailable. When PID ends it
# writes OUT with the peak of each column and the time of the tree's peak. It fails if PID is not running at
# the start or if no sample could be read, so a missing figure is never reported as zero.
set -eu
pid=$1
out=$2
interval=${3:-5}
[ -d "/proc/$pid" ] || { echo "mem_peak: process $pid is not running" >&2; exit 1; }
start=$(date +%s)
: > "$out.tsv"
peak_tree=0; peak_sys=0; peak_at=0; samples=0
while [ -d "/proc/$pid" ]; do
  # descendants: walk the parent links of every process once per sample
  tree=$(ps -e -o pid=,ppid=,rss= | awk -v root="$pid" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      total = 0
      for (p in parent) {
        q = p; n = 0
        while (q != "" && q != 0 && q != 1 && q != root && n < 64) { q = parent[q]; n++ }
        if (q == root) total += rss[p]
      }
      printf "%d", total / 1024
    }')
  sys=$(awk '/^MemTotal:/ {t=$2} /^MemAvailable:/ {a=$2} END {printf "%d", (t-a)/1024}' /proc/meminfo)
  now=$(( $(date +%s) - start ))
  echo "$now $tree $sys" >> "$out.tsv"
  samples=$((samples + 1))
  if [ "$tree" -gt "$peak_tree" ]; then peak_tree=$tree; peak_at=$now; fi
  if [ "$sys" -gt "$peak_sys" ]; then peak_sys=$sys; fi
  sleep "$interval"
done
[ "$samples" -gt 0 ] && [ "$peak_tree" -gt 0 ] || { echo "mem_peak: no sample of process $pid was read" >&2; exit 1; }
{
  echo "process_tree_peak_mb $peak_tree"
  echo "process_tree_peak_at_s $peak_at"
  echo "system_used_peak_mb $peak_sys"
  echo "samples $samples"
  echo "interval_s $interval"
  echo "elapsed_s $(( $(date +%s) - start ))"
} > "$out"
cat "$out"
