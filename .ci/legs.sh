#!/bin/bash
# Runs make ci-leg for each level, side by side where the machine holds them,
# and prints a summary first (time, peak memory and disk, and the end of each
# failed leg's log), then each leg's whole log.
set -uo pipefail
folder=$1
cores_needed=$2
memory_needed=$3
disk_needed=$4
shift 4
levels=("$@")

mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/*.time "$folder"/*.status "$folder"/memory.txt "$folder"/disk.txt

# DISK
# Both legs together wrote 14 GB under build/ (CI run 69). With less free space
# the tools stop part-way with unrelated messages, so CI stops here instead.
disk=$(df -P -k "$folder" | awk 'NR == 2 {print int($4 / 1048576)}')
if [ -z "$disk" ] || [ "$disk" -lt "$disk_needed" ]; then
  echo "CI: ${disk:-unknown} GB free under $folder, $disk_needed GB needed: stopped before the legs" >&2
  exit 1
fi
cores=$(nproc)
memory=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)
if [ "$cores" -ge "$cores_needed" ] && [ "$memory" -ge "$memory_needed" ]; then
  mode="side by side"
else
  mode="in sequence"
fi
echo "CI: $cores cores, $memory GB memory and $disk GB disk available, legs ${levels[*]} $mode"

# MACHINE MEMORY
# Sampled every five seconds, as used memory above the start.
# Disk is sampled alike, as free space below the start.
base=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print total - free}' /proc/meminfo)
disk_base=$(df -P -k "$folder" | awk 'NR == 2 {print $4}')
(
  peak=0
  disk_peak=0
  while :; do
    used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print total - free}' /proc/meminfo)
    if [ $((used - base)) -gt "$peak" ]; then
      peak=$((used - base))
      echo "$peak" > "$folder/memory.txt"
    fi
    free=$(df -P -k "$folder" | awk 'NR == 2 {print $4}')
    if [ $((disk_base - free)) -gt "$disk_peak" ]; then
      disk_peak=$((disk_base - free))
      echo "$disk_peak" > "$folder/disk.txt"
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
# The summary and the end of each failed leg's log come first, so that a
# reader of the first lines sees the cause; the whole logs follow.
failed=0
for level in "${levels[@]}"; do
  status=$(cat "$folder/$level.status" 2>/dev/null || echo missing)
  read -r seconds rss < <(tail -n 1 "$folder/$level.time" 2>/dev/null) || { seconds=?; rss=0; }
  printf "CI leg %s: exit %s, %s s, largest process %.1f GB\n" "$level" "$status" "$seconds" "$(echo "$rss" | awk '{print $1 / 1048576}')"
  [ "$status" = 0 ] || failed=1
done
printf "CI legs %s: %d min %02d s in all (aim 30 min), machine memory peak %.1f GB, disk peak %.1f GB\n" "$mode" $((total / 60)) $((total % 60)) \
  "$(awk '{print $1 / 1048576}' "$folder/memory.txt" 2>/dev/null || echo 0)" \
  "$(awk '{print $1 / 1048576}' "$folder/disk.txt" 2>/dev/null || echo 0)"
for level in "${levels[@]}"; do
  status=$(cat "$folder/$level.status" 2>/dev/null || echo missing)
  if [ "$status" != 0 ]; then
    echo "===== end of failed leg $level ====="
    tail -n 40 "$folder/$level.log"
  fi
done
for level in "${levels[@]}"; do
  echo "===== leg $level ====="
  cat "$folder/$level.log"
done
exit $failed
