#!/bin/bash
# Usage: wait_for_memory.sh GIGABYTES [FILE...]
# Waits until one of the FILEs, if any are given, has been written since this
# wait began (an earlier sign-off run has reached its DRC, or has ended) and at
# least GIGABYTES of memory are available, so that two DRC runs with the kit's
# extra rules never hold their peaks at once. Gives up after WAIT_MINUTES (240).
set -u
need_gb=$1
shift
files=("$@")
timeout_min=${WAIT_MINUTES:-240}
start=$(date +%s)
while true; do
    reached=""
    [ ${#files[@]} -eq 0 ] && reached="no file"
    for file in "${files[@]}"; do
        if [ -e "$file" ] && [ "$(stat -c %Y "$file")" -ge "$start" ]; then
            reached="$file written"
        fi
    done
    available_kb=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
    if [ -z "$available_kb" ]; then
        echo "WAIT FAILED: no MemAvailable in /proc/meminfo"
        exit 1
    fi
    available_gb=$((available_kb / 1048576))
    if [ -n "$reached" ] && [ "$available_gb" -ge "$need_gb" ]; then
        echo "WAIT done after $(( ($(date +%s) - start) / 60 )) min: $reached, $available_gb GB available"
        exit 0
    fi
    if [ $(( $(date +%s) - start )) -ge $((timeout_min * 60)) ]; then
        echo "WAIT FAILED: after $timeout_min min, ${reached:-none of ${files[*]} written}, $available_gb GB available, $need_gb needed"
        exit 1
    fi
    sleep 30
done
