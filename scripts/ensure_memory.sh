#!/usr/bin/env bash
# Memory for the top's sign-off
set -euo pipefail

# The top's whole sign-off needs more than 47 GB for about ten minutes, when
# its RTL check's read (17.6 GB) meets the mutant model (15.5 GB) beside the
# partition's run and the audit. Runs 26 and 33 went through with 47 GB of
# memory and 40 GB of swap, so the two together must hold about 80 GB.
needed_gb=${1:-80}
swap_file=${SWAP_FILE:-/var/cache/signoff.swap}

memory_kb=$(awk '/^MemTotal:/ {print $2}' /proc/meminfo)
swap_kb=$(awk '/^SwapTotal:/ {print $2}' /proc/meminfo)
total_gb=$(( (memory_kb + swap_kb) / 1048576 ))
echo "memory: $(( memory_kb / 1048576 )) GB and $(( swap_kb / 1048576 )) GB of swap, $needed_gb GB needed"
if [ "$total_gb" -ge "$needed_gb" ]; then
  exit 0
fi

# Add a swap file for the shortfall
missing_gb=$(( needed_gb - total_gb + 1 ))
if [ "$(id -u)" -ne 0 ]; then
  echo "memory: $missing_gb GB short, and only root can add swap; run 'make memory' as root" >&2
  exit 1
fi
if swapon --show=NAME --noheadings | grep -qx "$swap_file"; then
  echo "memory: $swap_file is in use already and still $missing_gb GB short" >&2
  exit 1
fi
free_gb=$(df --output=avail -BG "$(dirname "$swap_file")" | tail -1 | tr -dc 0-9)
if [ "$free_gb" -lt $(( missing_gb + 20 )) ]; then
  echo "memory: $(dirname "$swap_file") has $free_gb GB free, too little for $missing_gb GB of swap and the build" >&2
  exit 1
fi
echo "memory: adding $missing_gb GB of swap in $swap_file"
rm -f "$swap_file"
fallocate -l "${missing_gb}G" "$swap_file"
chmod 600 "$swap_file"
mkswap "$swap_file" > /dev/null
swapon "$swap_file"
swapon --show
