#!/bin/bash
# Route watch
#
# Usage: route_watch.sh SECONDS LOG COMMAND...
# Runs COMMAND with its output in LOG and stops its process group once LOG
# has not grown for SECONDS, with exit status 124. The router's antenna
# rounds on the top have stalled with one worker in a maze search for over
# 20 minutes, where a normal round prints progress every few minutes.

limit=$1
log=$2
shift 2
: > "$log"
setsid "$@" > "$log" 2>&1 &
pid=$!
echo "route_watch: $* (process $pid), stopped after $limit s without output"
while kill -0 $pid 2> /dev/null; do
  sleep 20
  idle=$(( $(date +%s) - $(stat -c %Y "$log") ))
  if [ $idle -gt $limit ] && kill -0 $pid 2> /dev/null; then
    echo "route_watch: no output for $idle s, stopping process group $pid"
    kill -- -$pid
    wait $pid
    exit 124
  fi
done
wait $pid
status=$?
tail -n 5 "$log"
echo "route_watch: exit status $status"
exit $status
