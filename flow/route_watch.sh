#!/usr/bin/env bash
# Memory watch on a detailed route. Usage: flow/route_watch.sh COMMAND...
# The command (the flow's route step) runs in a process group of its own.
# The limit SGM_ROUTE_MEMORY_GB and the log folder are read from the
# router's environment, so they are those of the stage's settings.
set -u

# The route leads a session of its own, so a stop reaches its processes
# and nothing else. It has no terminal then, so an interrupt is passed on.
setsid "$@" &
group=$!
trap 'kill -TERM -- -$group 2>/dev/null; exit 130' INT TERM HUP

stop() {
  local message="route watch: $1; the route is stopped"
  [ -n "$log" ] && echo "$message" >> "$log"
  kill -TERM -- -$group 2>/dev/null
  sleep 10
  kill -KILL -- -$group 2>/dev/null
  wait $group 2>/dev/null
  echo "$message" >&2
  exit 1
}

# Memory of every process in the group, in GB
group_gb() {
  ps -o rss= -s $group | awk '{ kb += $1 } END { printf "%.3f", kb / 1048576 }'
}

log=""
limit=""
checked=0
while kill -0 $group 2>/dev/null; do
  sleep 15

  # Limit and log from the router
  if [ -z "$limit" ]; then
    # The flow starts the router as openroad.bin behind a wrapper.
    for pid in $(pgrep -g $group -x 'openroad(\.bin)?'); do
      environment=$(tr '\0' '\n' < /proc/$pid/environ 2>/dev/null)
      limit=$(sed -n 's/^SGM_ROUTE_MEMORY_GB=//p' <<< "$environment")
      folder=$(sed -n 's/^LOG_DIR=//p' <<< "$environment")
      [ -n "$folder" ] && log=$folder/5_2_route.tmp.log
    done
    [ -z "$limit" ] && continue
    echo "route watch: limit $limit GB, log $log"
  fi

  # Hard limit at any time
  now=$(group_gb)
  if awk -v now="$now" -v limit="$limit" 'BEGIN { exit !(now > limit) }'; then
    stop "the router's processes hold $now GB, over the limit of $limit GB"
  fi

  # Projection at 10% of the first iteration
  # The router works through its first iteration in four batches of
  # windows, and a window keeps its grid and check data until the end of
  # its batch, so memory climbs over the first quarter and little after.
  # On the engine of run r7 the peak was 3.4 times the rise over the first
  # tenth above the start; the watch takes 3.5.
  if [ $checked = 0 ] && [ -f "$log" ] && grep -q "Start 0th optimization iteration" "$log" \
      && sed -n '/Start 0th optimization iteration/,$p' "$log" | grep -q "Completing 10% with"; then
    checked=1
    read -r start tenth < <(awk '
      /memory = [0-9.]+ \(MB\)/ { match($0, /memory = [0-9.]+/); value = substr($0, RSTART + 9, RLENGTH - 9) / 1024 }
      /Start 0th optimization iteration/ { start = value; seen = 1 }
      seen && /Completing 10% with/ { wait_line = 1; next }
      wait_line && /memory = / { printf "%.1f %.1f\n", start, value; exit }' "$log")
    if [ -n "${tenth:-}" ]; then
      projected=$(awk -v start="$start" -v tenth="$tenth" 'BEGIN { printf "%.1f", start + 3.5 * (tenth - start) }')
      echo "route watch: ${start} GB at the start of the first iteration, ${tenth} GB at 10%, about ${projected} GB at its peak"
      if awk -v projected="$projected" -v limit="$limit" 'BEGIN { exit !(projected > limit) }'; then
        stop "at 10% of the first iteration the router holds ${tenth} GB (${start} GB at its start), so it would reach about ${projected} GB, over the limit of $limit GB"
      fi
    else
      checked=0
    fi
  fi

  # Readings of the first iteration, for the run record
  if [ -f "$log" ]; then
    reading=$(sed -n '/Start 0th optimization iteration/,/Start 1st optimization iteration/p' "$log" \
      | grep -c "Completing [0-9]*% with" || true)
    if [ "$reading" != "${readings:-0}" ]; then
      readings=$reading
      echo "route watch: $(date +%H:%M:%S) $now GB held, $reading progress lines in the first iteration"
    fi
  fi
done

wait $group
