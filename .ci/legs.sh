#!/bin/bash
# Runs make ci-leg for each level, side by side where the machine holds them,
# and prints each leg's log, time and peak memory.
set -uo pipefail
folder=$1
cores_needed=$2
memory_needed=$3
shift 3
levels=("$@")

mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/*.time "$folder"/*.status "$folder"/memory.txt
cores=$(nproc)
memory=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)
if [ "$cores" -ge "$cores_needed" ] && [ "$memory" -ge "$memory_needed" ]; then
  mode="side by side"
else
  mode="in sequence"
fi
echo "CI: $cores cores and $memory GB available, legs ${levels[*]} $mode"

# MACHINE MEMORY
# Sampled every five seconds, as used memory above the start.
base=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print total - free}' /proc/meminfo)
(
  peak=0
  while :; do
    used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print total - free}' /proc/meminfo)
    if [ $((used - base)) -gt "$peak" ]; then
      peak=$((used - base))
      echo "$peak" > "$folder/memory.txt"
    fi
    sleep 5
  done
) &
sampler=$!

run_leg() {
  local level=$1
  /usr/bin/time -f "%e %M" -o "$folder/$level.time" make ci-leg LEVEL="$level" > "$folder/$level.log" 2>&1
  echo $? > "$folder/$level.status"
}

start=$(date +%s)
if [ "$mode" = "side by side" ]; then
  for level in "${levels[@]}"; do
    run_leg "$level" &
  done
  wait $(jobs -p | grep -v "^$sampler$")
else
  for level in "${levels[@]}"; do
    run_leg "$level"
  done
fi
total=$(( $(date +%s) - start ))
kill "$sampler" 2>/dev/null
wait "$sampler" 2>/dev/null

# SUMMARY
failed=0
for level in "${levels[@]}"; do
  echo "===== leg $level ====="
  cat "$folder/$level.log"
done
for level in "${levels[@]}"; do
  status=$(cat "$folder/$level.status" 2>/dev/null || echo missing)
  read -r seconds rss < <(tail -n 1 "$folder/$level.time" 2>/dev/null) || { seconds=?; rss=0; }
  printf "CI leg %s: exit %s, %s s, largest process %.1f GB\n" "$level" "$status" "$seconds" "$(echo "$rss" | awk '{print $1 / 1048576}')"
  [ "$status" = 0 ] || failed=1
done
printf "CI legs %s: %d min %02d s in all (aim 30 min), machine memory peak %.1f GB\n" "$mode" $((total / 60)) $((total % 60)) \
  "$(awk '{print $1 / 1048576}' "$folder/memory.txt" 2>/dev/null || echo 0)"
exit $failed
